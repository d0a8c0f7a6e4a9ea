# afg_top scan shift mode (ps, fF)

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name host_clk -period 10000 [get_ports host_clk]
set_clock_uncertainty -setup 60 [get_clocks host_clk]
set_clock_uncertainty -hold 8 [get_clocks host_clk]

# The tester holds scan_en high for the whole shift, so only scan paths are timed here.
set_case_analysis 1 [get_ports scan_en]
# Shift runs with test_mode high, which opens the clamps and forces the partition clock gates on.
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The partition's views carry an early twin of each clock-to-output arc, set to the partition's earliest path
# under these derates, so the views take them as the top's own cells do.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {desc*}]
set_load 10 [get_ports {cfg_t* sig_t*}]
set_load 10 [get_ports {pwr_ack mbist_done mbist_fail scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set host_edge [at_mean_arrival host_clk]

# descriptors from the parser, south edge
set descriptor_inputs [get_ports {desc*_valid desc*_data[*]}]
set_input_delay {*}$core_edge -max 320 $descriptor_inputs
set_input_delay {*}$core_edge -min 0 $descriptor_inputs

# configuration stream, south edge
set_input_delay {*}$host_edge -max 1000 [get_ports {cfg_tvalid cfg_tdata[*] cfg_tkeep[*] cfg_tlast}]
set_input_delay {*}$host_edge -min 0 [get_ports {cfg_tvalid cfg_tdata[*] cfg_tkeep[*] cfg_tlast}]
set_output_delay {*}$host_edge -max 1000 [get_ports cfg_tready]
set_output_delay {*}$host_edge -min 0 [get_ports cfg_tready]

# signature stream, south edge
set_input_delay {*}$host_edge -max 1000 [get_ports sig_tready]
set_input_delay {*}$host_edge -min 0 [get_ports sig_tready]
set_output_delay {*}$host_edge -max 1000 [get_ports {sig_tvalid sig_tdata[*] sig_tkeep[*] sig_tlast}]
set_output_delay {*}$host_edge -min 0 [get_ports {sig_tvalid sig_tdata[*] sig_tkeep[*] sig_tlast}]

# power handshake, south edge
# The asynchronous ports get a zero delay only so that the timer has an arrival or a requirement at them;
# the bounds below replace the clocked check. They take the clock without a reference pin, because the bound
# runs from the pin itself and the reference register's latency is no part of it.
set_input_delay -clock core_clk 0 [get_ports pwr_req]
set_output_delay -clock core_clk 0 [get_ports pwr_ack]
# pwr_req is asynchronous and enters a synchronizer: bound its wire to one core cycle instead of a clocked budget.
set_max_delay 800 -ignore_clock_latency -from [get_ports pwr_req]
# The synchronizer's first stage may go metastable by design, so the input has no hold check.
set_false_path -hold -from [get_ports pwr_req]
# pwr_ack leaves a core register for the power manager, which samples it asynchronously.
set_max_delay 800 -ignore_clock_latency -to [get_ports pwr_ack]
# The power manager synchronizes pwr_ack, so it has no hold requirement.
set_false_path -hold -to [get_ports pwr_ack]

# resets, north centre
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock host_clk 0 [get_ports host_rst_n]
# Both resets are asynchronous and enter their own domain's synchronizer: bound the wire to one core cycle.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
# The reset synchronizers' first stages may go metastable by design, so the resets have no hold check.
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]

# test, north centre
set_input_delay {*}$core_edge -max 200 [get_ports mbist_start]
set_input_delay {*}$core_edge -min 0 [get_ports mbist_start]
set_output_delay {*}$core_edge -max 200 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_edge -min 0 [get_ports {mbist_done mbist_fail}]

# scan chains, north centre
# The tester drives and samples the chains at 100 MHz and takes 4 ns of each cycle on either side.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 4000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 4000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

set_input_delay {*}$host_edge -max 4000 [get_ports {scan_in[35]}]
set_input_delay {*}$host_edge -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$host_edge -max 4000 [get_ports {scan_out[35]}]
set_output_delay {*}$host_edge -min 0 [get_ports {scan_out[35]}]

# clock-domain crossings
# The crossings are Gray-pointer FIFOs and two-flop synchronizers. Each path is bounded to one core cycle,
# so a pointer's bits reach the other side within one cycle of either clock.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
# Synchronizer first stages sample asynchronously, so the crossing core to host has no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
# Bounded like the other direction: one core cycle, host to core.
set_max_delay 800 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
# Synchronizer first stages sample asynchronously, so the crossing host to core has no hold check.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
