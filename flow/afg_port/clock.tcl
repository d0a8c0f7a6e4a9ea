# afg_port clock tree and timing repair at both corners
source flow/afg_port/backend.tcl
open_stage_corners afg_port scan
read_sdc $flow_sdc

set_kit_rc
# The kit estimates clock wires at 51 ohm/um, but the tree is routed mostly on M5 with 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# macros off the tree
# The tree builder would give the fakerams a tree of their own, clocked well ahead of the registers. Their
# clock pins are taken off the net here and hung on the register tree afterwards.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
        lappend macros $inst
    }
}

# clock pin buffer
# The top times the partition through its Liberty views, which hold the clock net inside as a lumped load at the
# pin. With the tree's root buffer at the centre of the sinks, 16 ps of wire ran from the pin to it (P12), and
# the top's clock gate saw that wire as a resistive network in the flat analysis and as a lumped 15.3 fF in the
# views: 8.9 ps apart at FF, and the view's arc added 4.3 ps (T13, runs/top_closure.rst, section "Flat timing and
# the views on T13"). A buffer at the pin leaves one input as the pin's load, which both analyses time alike. It
# is held FIRM while the tree is built, since the tree builder moves each net's driver to the centre of its sinks.
set clock_port [$block findBTerm core_clk]
set port_box [$clock_port getBBox]
set row_height 0.27
set pin_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
# The tree builder skips a net whose driver is one of its own buffers, so the pin buffer is a BUFx12f.
set pin_buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL \
    -net [get_nets [[$clock_port getNet] getName]] -location [list $pin_x [expr {$core_top - 2 * $row_height}]] \
    -buffer_name clk_pin]]
[[$pin_buffer findITerm Y] getNet] setSigType CLOCK
$pin_buffer setPlacementStatus FIRM
set tree_net [[$pin_buffer findITerm Y] getNet]
puts "clock: [$pin_buffer getName] at the pin, x [format %.2f $pin_x] um, drives [$tree_net getName]"

clock_tree_synthesis -clk_nets [$tree_net getName] -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL
$pin_buffer setPlacementStatus PLACED
if {[llength [[[$block findBTerm core_clk] getNet] getITerms]] != 1} {
    error "the clock port drives more than its pin buffer"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# leaf buffers
proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![string match BUFx12_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend leaf_buffers $inst
            break
        }
    }
}

# macros onto the tree
# Each fakeram needs 50 ps of hold at every input. It gets a buffer of its own beside its clock pin, fed from
# the input net of the tree level that drives the leaf buffers nearest to it. The macro is then clocked one
# buffer ahead of the registers around it, so most register-to-macro paths meet hold without delay cells. The
# read-modify-write paths, from a macro back to itself, see the same clock at both ends.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

foreach macro $macros {
    set clock_pin [$macro findITerm clk]
    lassign [box_centre [$clock_pin getBBox]] pin_x pin_y
    set nearest {}
    set best_distance 1e18
    foreach buffer $leaf_buffers {
        lassign [box_centre [$buffer getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $buffer
        }
    }
    set branch [net_driver [[$nearest findITerm A] getNet]]
    set tap_net [[$branch findITerm A] getNet]
    $clock_pin connect $tap_net
    set buffer_name [string map {. _} [$macro getName]]_clkbuf
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [get_pins [$macro getName]/clk] \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] -buffer_name $buffer_name
    puts "clock: [$macro getName] by $buffer_name on [$tap_net getName], beside [$nearest getName]"
}

# leaf buffers to their sinks
# The H-tree leaves some leaf buffers at its branch points, up to 55 um from registers at the core's edge,
# whose clock pins then saw 130 ps of slew. Each leaf buffer is moved to the centre of its registers, and
# the stronger branch above it drives the longer wire.
foreach buffer $leaf_buffers {
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    set master [$buffer getMaster]
    $buffer setLocation [expr {$sum_x / $sinks - [$master getWidth] / 2}] \
        [expr {$sum_y / $sinks - [$master getHeight] / 2}]
}
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_clock_latency
report_corners

# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# timing repair at both corners
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_cells
report_design_area
report_clock_skew
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -scenes slow -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -scenes fast -format full_clock_expanded

save_stage afg_port cts
