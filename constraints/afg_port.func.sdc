# afg_port functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan and test are off in functional mode: shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional mode and only opens clamps and clock gates in the top.
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The fakeram views are typical only, so their cells carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# drivers and loads
# Every input is driven by a top-level buffer or register, every output loads one clamp gate and a short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# descriptors, south edge
# The top's pin has 320 ps from the parser. A strip buffer and 6 um of wire add about 25 ps, and we keep 35 ps
# more for derates and skew between the top's and the partition's trees: 380 ps at the partition pin.
set descriptor_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_edge -max 380 $descriptor_inputs
set_input_delay {*}$core_edge -min 0 $descriptor_inputs

# epoch and export requests, reset and test start, north edge
# Each comes from a top register directly above the partition: clock to output, one buffer and 30 um of wire,
# and the skew between the levels take about 150 ps, so we give the top 200 ps. The rest of the cycle is kept
# inside, where port_rst fans out to every synchronous reset.
set request_inputs [get_ports {epoch_end exp_req exp_slot[*] exp_field[*] port_rst mbist_start}]
set_input_delay {*}$core_edge -max 200 $request_inputs
set_input_delay {*}$core_edge -min 0 $request_inputs

# export bus, north edge
# Registered here and again directly above the partition, behind the clamp. The cycle is split in halves,
# and the top's half covers the clamp gate, the wire into the north strip, setup and the skew between the levels.
set export_outputs [get_ports {exp_valid exp_last exp_data[*]}]
set_output_delay {*}$core_edge -max 400 $export_outputs
set_output_delay {*}$core_edge -min 0 $export_outputs

# status, north edge, registered above the partition like the export bus
set status_outputs [get_ports {init_done mbist_done mbist_fail}]
set_output_delay {*}$core_edge -max 400 $status_outputs
set_output_delay {*}$core_edge -min 0 $status_outputs

# scan chains, north edge
# The chains run straight from the top's pins at the north centre, up to 600 um away: halves again.
set_input_delay {*}$core_edge -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
