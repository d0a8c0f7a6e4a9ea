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

# export band branch
# Sign-off holds the registers on port paths within 40 ps of the mean clock arrival at the slow corner. The tree
# reaches the export band over the macros through leaf wires of 40 to 55 um, which read about 20 ps longer routed
# than estimated here, and P17's export output registers stood 44.8 ps after the mean at sign-off. The port
# registers of that band therefore hang on a branch of their own from the clock pin's buffer, which stands at the
# same edge: a head at their centre, leaves of 12 registers along x, and delay buffers beside the pin buffer that
# bring the branch's mean to within 10 ps before the tree's. Its wires are short, so it reads alike routed, while
# the rest of the tree arrives about 10 ps later routed than estimated.
proc slow_arrival {pin_name} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times core_clk slow]} {
        return ""
    }
    return [expr {1e12 * [dict get $times core_clk slow]}]
}

set port_registers {}
set north_inputs [get_ports {epoch_end exp_req exp_slot[*] exp_field[*] port_rst mbist_start}]
foreach path_end [find_timing_paths -from $north_inputs \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_registers [sta::sta_to_db_inst [[get_property $path_end endpoint] instance]] 1
}
foreach path_end [find_timing_paths -to [get_ports {exp_valid exp_last exp_data[*] init_done mbist_done mbist_fail}] \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_registers [sta::sta_to_db_inst [[get_property $path_end startpoint] instance]] 1
}
set macro_top 0
foreach macro $macros {
    set macro_top [expr {max($macro_top, [[$macro getBBox] yMax])}]
}
set port_registers [lmap inst [dict keys $port_registers] {
    if {$inst eq "NULL" || [lindex [$inst getLocation] 1] < $macro_top} {
        continue
    }
    set inst
}]
if {[llength $port_registers] < 50} {
    error "clock: only [llength $port_registers] port registers in the export band"
}

set sum_x 0
set sum_y 0
foreach inst $port_registers {
    lassign [box_centre [$inst getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set port_x [ord::dbu_to_microns [expr {$sum_x / [llength $port_registers]}]]
set port_y [ord::dbu_to_microns [expr {$sum_y / [llength $port_registers]}]]
set port_head [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clk_port]
$port_head setLocation [ord::microns_to_dbu $port_x] [ord::microns_to_dbu $port_y]
$port_head setPlacementStatus PLACED
set port_net [odb::dbNet_create $block clk_port_net]
$port_net setSigType CLOCK
[$port_head findITerm A] connect $tree_net
[$port_head findITerm Y] connect $port_net
foreach inst $port_registers {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $port_net
}

# leaves left without registers
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match BUFx12_ASAP7_75t_SL [[$inst getMaster] getName]] || $inst eq $port_head} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [$output getITermCount] > 1} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        set again 1
    }
}
puts [format "clock: %d port registers of the export band on clk_port at (%.1f, %.1f) um, %d idle buffers removed" \
    [llength $port_registers] $port_x $port_y $removed]

set ordered [lsort -real -command {apply {{a b} {
    expr {[lindex [[lindex $a 0] getLocation] 0] - [lindex [[lindex $b 0] getLocation] 0]}
}}} [lmap inst $port_registers {list $inst}]]
set leaf_index 0
for {set first 0} {$first < [llength $ordered]} {incr first 12} {
    set group [lmap item [lrange $ordered $first [expr {$first + 11}]] {lindex $item 0}]
    set sum_x 0
    set sum_y 0
    foreach inst $group {
        lassign [box_centre [$inst getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clk_port_leaf$leaf_index]
    $leaf setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block clk_port_leaf${leaf_index}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $port_net
    [$leaf findITerm Y] connect $leaf_net
    foreach inst $group {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $leaf_net
    }
    incr leaf_index
}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# port branch balance
set delay_cell BUFx4_ASAP7_75t_SL
lassign [$pin_buffer getLocation] chain_x chain_y
set chain_x [ord::dbu_to_microns $chain_x]
set chain_y [expr {[ord::dbu_to_microns $chain_y] - 2 * $row_height}]
for {set stage 0} {$stage < 16} {incr stage} {
    sta::worst_slack_cmd max
    set tree_sum 0.0
    set tree_count 0
    set port_sum 0.0
    set port_count 0
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set arrival [slow_arrival [$clock_pin getName]]
        if {$arrival eq ""} {
            continue
        }
        if {[lsearch -exact $port_registers $inst] >= 0} {
            set port_sum [expr {$port_sum + $arrival}]
            incr port_count
        } else {
            set tree_sum [expr {$tree_sum + $arrival}]
            incr tree_count
        }
    }
    if {$port_count != [llength $port_registers] || $tree_count < 1000} {
        error "clock: arrivals of $port_count branch and $tree_count tree registers"
    }
    set tree_mean [expr {$tree_sum / $tree_count}]
    set port_mean [expr {$port_sum / $port_count}]
    puts [format "clock: port branch mean %.1f ps, tree mean %.1f ps at the slow corner, %d delay buffers" \
        $port_mean $tree_mean $stage]
    if {$port_mean >= $tree_mean - 10.0} {
        break
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [list [sta::find_pin [$port_head getName]/A]] \
        -location [list $chain_x $chain_y] -buffer_name clk_port_delay
    estimate_parasitics -placement
}
if {$port_mean < $tree_mean - 10.0} {
    error "clock: the export band branch stays more than 10 ps before the tree"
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
