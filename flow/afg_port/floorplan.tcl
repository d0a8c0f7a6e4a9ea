# afg_port floorplan: die, macro columns, pins, taps
source flow/afg_port/setup.tcl

read_kit_lefs
read_kit_liberty SS
read_verilog build/afg_port/synth.v
link_design afg_port
read_sdc $main_sdc

set block [ord::get_db_block]

# core size
# The macro columns fix the height: four top-k macros (187.2 um) with the intake band under them and the
# export band over them. The width is fixed at 125.28 um, about 54% of standard cells and macros over the core,
# because the top's supply straps repeat every 6.864 um, a twentieth of the partition pitch with its 12 um
# channel. A width rounded up from 54% alone can take one more 0.432 um step, and the top's VSS joins then miss
# the straps of the eastern partitions.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_height 0.27
set site_width 0.054
set core_height [expr {834 * $row_height}]
set core_width 125.28
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "synthesized cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um, %.1f%% utilization" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
if {$utilization > 0.55} {
    error "synthesized utilization [format %.1f [expr {100 * $utilization}]]% over 55% in the fixed outline"
}

# The die edge is the core edge on the west and east, so the outer macros are flush with it.
set margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $core_width [expr {$core_height + 2 * $margin}]] \
    -core_area [list 0 $margin $core_width [expr {$core_height + $margin}]]
make_kit_tracks

# macro columns
# Every fakeram pin is on the macro's west edge, so each macro turns its pin edge to the logic channel of its
# engine: the west column is mirrored, the east column is not, and the centre column alternates.
set engines {u_engine_length u_engine_srcport u_engine_dstport u_engine_ttl}

proc engine_macro {engine memory} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${engine}.${memory}.*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro under $engine.$memory, found [llength $found]"
    }
    return [lindex $found 0]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

set hist_height 84.0
set hist_width 16.72
set topk_height 46.8
set topk_width 33.25
# Stacked macros stand two rows apart. Abutted, the wire into the pin at a macro's corner broke M4 spacing to
# the obstruction of the macro next to it.
set macro_gap 0.54

set side_bottom [expr {$margin + [snap [expr {($core_height - 2 * $hist_height - $macro_gap) / 2}] $row_height]}]
set centre_bottom [expr {$margin + [snap [expr {($core_height - 4 * $topk_height - 3 * $macro_gap) / 2}] $row_height]}]
set centre_left [snap [expr {($core_width - $topk_width) / 2}] $site_width]
set east_left [expr {$core_width - $hist_width}]

place_macro -macro_name [engine_macro u_engine_length u_hist_ram] \
    -location [list 0 $side_bottom] -orientation MY
place_macro -macro_name [engine_macro u_engine_srcport u_hist_ram] \
    -location [list 0 [expr {$side_bottom + $hist_height + $macro_gap}]] -orientation MY
place_macro -macro_name [engine_macro u_engine_dstport u_hist_ram] \
    -location [list $east_left $side_bottom] -orientation R0
place_macro -macro_name [engine_macro u_engine_ttl u_hist_ram] \
    -location [list $east_left [expr {$side_bottom + $hist_height + $macro_gap}]] -orientation R0

set position $centre_bottom
foreach {engine orientation} {u_engine_length R0 u_engine_dstport MY u_engine_srcport R0 u_engine_ttl MY} {
    place_macro -macro_name [engine_macro $engine u_topk_ram] -location [list $centre_left $position] \
        -orientation $orientation
    set position [expr {$position + $topk_height + $macro_gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# pins
# Descriptor bits sit at the south centre in bit order, as at the top's pins under the partition, so the
# strip buffers above each top pin drive straight up.
set pin_step 0.432
set track_offset 0.012
set descriptor_pins [concat desc_valid [bus_bits desc_data 72]]
set start [expr {$track_offset + [snap [expr {($core_width - [llength $descriptor_pins] * $pin_step) / 2}] 0.048]}]
place_pin_row $descriptor_pins south $start $pin_step

set clock_x [expr {$track_offset + [snap [expr {$core_width / 2}] 0.048]}]
place_pin_row core_clk north $clock_x $pin_step

set test_pins [concat scan_en test_mode [bus_bits scan_in 4] [bus_bits scan_out 4] \
    mbist_start mbist_done mbist_fail init_done port_rst]
place_pin_row $test_pins north [expr {$clock_x - (1 + [llength $test_pins]) * $pin_step}] $pin_step

set export_pins [concat epoch_end exp_req [bus_bits exp_slot 6] [bus_bits exp_field 2] exp_valid exp_last \
    [bus_bits exp_data 64]]
place_pin_row $export_pins north [expr {$clock_x + 2 * $pin_step}] $pin_step

# taps and macro keep-outs
# Rows stop 2 um short of every macro. The outer macros touch the core edge, so no row is left beside them
# too short to hold a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

report_cells
save_stage afg_port floorplan
