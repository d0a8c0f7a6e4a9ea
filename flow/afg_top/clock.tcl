# afg_top clock trees and timing repair at both corners
source flow/afg_top/backend.tcl
open_stage_corners afg_top scan
read_sdc $flow_sdc

set_kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set clock_cell BUFx12_ASAP7_75t_SL
set clock_master [$db findMaster $clock_cell]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

# partition clock pins
# Each partition takes its clock at the centre of its north edge, through the top's clock gate for it.
set pin_x {}
set gate {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "afg_port"} {
        continue
    }
    regexp {^u_port([0-7])$} [$inst getName] -> port
    set pin [$inst findITerm core_clk]
    set box [$pin getBBox]
    dict set pin_x $port [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set partition_top [microns [[$inst getBBox] yMax]]
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set gate $port [$iterm getInst]
        }
    }
    if {![dict exists $gate $port] || [[[dict get $gate $port] getMaster] getName] ne "ICGx2_ASAP7_75t_R"} {
        error "u_port$port/core_clk is not driven by a clock gate"
    }
}

# H-tree
# The trunk runs along the north strip 12 um over the partitions. Its taps stand over the eight partition
# clock pins, which are 137.28 um apart, so a binary tree with repeaters every 68.64 um gives every tap the
# same wire (480.48 um) and the same eight buffers from the root.
set row_height 0.27
set trunk_y [expr {ceil(($partition_top + 12.0) / $row_height) * $row_height}]
set segment [expr {([dict get $pin_x 1] - [dict get $pin_x 0]) / 2}]
set root_x [expr {([dict get $pin_x 3] + [dict get $pin_x 4]) / 2}]

proc clock_buffer {name x y input} {
    global block clock_master
    set inst [odb::dbInst_create $block $clock_master $name]
    $inst setLocation [dbu [expr {$x - [microns [$clock_master getWidth]] / 2}]] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

set trunk_buffers 0
set taps {}
proc trunk_node {name x input span} {
    global trunk_y segment taps trunk_buffers
    set output [clock_buffer $name $x $trunk_y $input]
    incr trunk_buffers
    if {$span < 0.75 * $segment} {
        dict set taps $x $output
        return
    }
    set steps [expr {round($span / $segment)}]
    foreach {side tag} {-1 w 1 e} {
        set net $output
        for {set step 1} {$step < $steps} {incr step} {
            set net [clock_buffer ${name}${tag}_rep$step [expr {$x + $side * $step * $segment}] $trunk_y $net]
            incr trunk_buffers
        }
        trunk_node ${name}${tag} [expr {$x + $side * $span}] $net [expr {$span / 2}]
    }
}

# sinks off the port net
set clock_net [[$block findBTerm core_clk] getNet]
set registers {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "ICGx2_ASAP7_75t_R"} {
        lappend registers $inst
    }
    $iterm disconnect
}

trunk_node clk_trunk $root_x $clock_net [expr {4 * $segment}]
puts [format "clock: trunk at y %.2f um, root x %.2f um, %d buffers, %d taps" $trunk_y $root_x $trunk_buffers \
    [dict size $taps]]

# gates and register branches
# Each tap drives its partition's clock gate, placed over the partition's clock pin, and the head of a branch
# for the top registers nearest to it. The branch heads are balanced against the partitions below.
set tap_of {}
dict for {port x} $pin_x {
    set tap_net ""
    dict for {tap_x net} $taps {
        if {abs($tap_x - $x) < 1.0} {
            set tap_net $net
        }
    }
    if {$tap_net eq ""} {
        error "no tap over u_port$port"
    }
    dict set tap_of $port $tap_net
    set cell [dict get $gate $port]
    $cell setLocation [dbu [expr {$x - [microns [[$cell getMaster] getWidth]] / 2}]] \
        [dbu [expr {$partition_top + 2 * $row_height}]]
    [$cell findITerm CLK] connect $tap_net
}

# Branches
# A register that talks to one partition only, its slice and its sequencer bits, joins that partition's branch,
# so that the path shares the trunk down to the partition's tap. The registers over the middle four partitions,
# the merge and share logic, form one branch on the root, so that the many paths among them meet one tree. The
# rest join the branch of the nearest tap.
set centre_west [expr {[dict get $pin_x 2] + $segment}]
set centre_east [expr {[dict get $pin_x 5] - $segment}]

proc driving_register {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        }
        if {[llength [[$driver getMaster] getMTerms]] > 4} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

set partner {}
foreach inst [$block getInsts] {
    if {![regexp {^u_port([0-7])$} [$inst getName] -> port]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "core_clk"} {
            continue
        }
        set register [driving_register [$iterm getNet]]
        if {$register ne ""} {
            dict lappend partner [$register getName] $port
        }
    }
}
# The sequencer's copies for a partition (u_pwr_seq.g_copy[i]) join that partition's branch, whose head hangs from
# the partition's tap behind the branch's balancing delay chain (section balance below). The database escapes the
# brackets of generated names (u_pwr_seq.g_copy\[5\].u_iso_open), so names are matched without the escapes. The
# slices' registers are not matched by name, since placement does not keep them over their partitions and a branch
# would then run that far: those that drive one partition's pins join its branch (above), the rest by location.
foreach register $registers {
    set plain [string map {\\ {}} [$register getName]]
    if {[regexp {^u_pwr_seq\.g_copy\[([0-7])\]\.} $plain -> port]} {
        dict lappend partner [$register getName] $port
    }
}

# Each clock gate's enable comes from the sequencer's clock flop for its partition, which stands beside the gate
# and joins the partition's branch. Clocked from the tap instead (T11), it was 287 ps early against its own D
# input, which comes across the strip from the sequencer's state (-375 ps at the first repair in T12's first
# try). From the branch, the enable leaves about 600 ps after the gate's clock edge and has the rest of the
# cycle to cross a few microns.
dict for {port cell} $gate {
    set driver [driving_register [[$cell findITerm ENA] getNet]]
    if {$driver eq "" || ![regexp {g_copy\\?\[([0-7])\\?\]\.u_clock_on$} [$driver getName] -> copy] || $copy != $port} {
        error "u_port$port's clock gate is not enabled by the sequencer's copy $port"
    }
}

set branch_sinks {}
foreach register $registers {
    set name [$register getName]
    set ports {}
    if {[dict exists $partner $name]} {
        set ports [lsort -unique [dict get $partner $name]]
    }
    lassign [$register getLocation] x y
    set x [microns $x]
    if {[llength $ports] == 1} {
        set branch $ports
    } elseif {$x > $centre_west && $x < $centre_east} {
        set branch c
    } else {
        set branch 0
        dict for {port tap_x} $pin_x {
            if {abs($tap_x - $x) < abs([dict get $pin_x $branch] - $x)} {
                set branch $port
            }
        }
    }
    dict lappend branch_sinks $branch [$register getName]
}
dict for {branch names} $branch_sinks {
    if {$branch eq "c"} {
        set head [clock_buffer clk_branchc $root_x [expr {$trunk_y + $row_height}] $clock_net]
    } else {
        set head [clock_buffer clk_branch$branch [dict get $pin_x $branch] [expr {$trunk_y + $row_height}] \
            [dict get $tap_of $branch]]
    }
    foreach name $names {
        [[$block findInst $name] findITerm CLK] connect $head
    }
    puts "clock: branch $branch, [llength $names] registers"
}

# register trees
set branch_nets {}
dict for {branch names} $branch_sinks {
    lappend branch_nets clk_branch${branch}_clk
}
lappend branch_nets [[[$block findBTerm host_clk] getNet] getName]
# The centre branch's registers stand in the channels and strips, which are 12 to 40 um wide. With the default
# clustering, T4's leaf nets there spanned up to 160 um and broke the clock-pin slew limit at TT (173 ps against
# 60 on 117 pins), so leaves are clustered within 30 um. Clock wires longer than 75 um get repeaters; the trunk's
# segments are 68.64 um, so its design stays.
# The tree builder treats the driver of each net that it is given as a clock gate: it moves the driver to the
# centre of its sinks and, where a long Steiner edge sets a group of sinks apart, clones the driver for that
# group on the driver's own input ("clock gate cloning" in TritonCTS). It leaves fixed drivers alone. In T11 it
# moved clk_branchc 109 um down the channel and the heads of branches 0, 1 and 7 up to 228 um along the strip, and
# cloned the heads of branches 6 and 7 for one far isolation flop each; the clones hung on the tap ahead of the
# delay chains below and clocked those flops 184 ps before the mean (sign-off port skew). The heads are held FIRM
# while the trees are built, so that every branch hangs below its delay chain from the place that the trunk
# gives it.
set heads {}
dict for {branch names} $branch_sinks {
    set head [$block findInst clk_branch$branch]
    $head setPlacementStatus FIRM
    lappend heads $head
}
clock_tree_synthesis -clk_nets $branch_nets -root_buf $clock_cell -buf_list $clock_cell \
    -sink_clustering_enable -sink_clustering_max_diameter 30 -sink_clustering_size 16
foreach head $heads {
    $head setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[string match {clone_[0-9]*_clk_branch*} [$inst getName]]} {
        error "the tree builder cloned a branch head: [$inst getName]"
    }
}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
repair_clock_nets -max_wire_length 75
estimate_parasitics -placement

# balance
# The partitions' registers see their clock pin's arrival plus the tree inside (the mean written with the
# views). A chain of delay buffers ahead of each branch head brings the top's registers to the same mean at the
# slow corner, since the partitions' port budgets take the top registers to be clocked with their own.
set channel [open build/afg_port/afg_port_SS.latency]
set partition_latency [string trim [read $channel]]
close $channel
set delay_cell BUFx4_ASAP7_75t_SL
set stage_delay 20.0

proc branch_mean {branch} {
    global branch_sinks
    set sum 0.0
    set count 0
    foreach name [dict get $branch_sinks $branch] {
        set vertex [lindex [[sta::find_pin $name/CLK] vertices] 0]
        set times [::clock_arrival::at_vertex $vertex rise]
        set sum [expr {$sum + [dict get $times core_clk slow]}]
        incr count
    }
    return [expr {1e12 * $sum / $count}]
}

proc pin_arrival {port} {
    set vertex [lindex [[sta::find_pin u_port$port/core_clk] vertices] 0]
    return [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] core_clk slow]}]
}

for {set round 1} {$round <= 3} {incr round} {
    sta::worst_slack_cmd max
    set inserted 0
    dict for {branch names} $branch_sinks {
        if {$branch eq "c"} {
            set target [expr {([pin_arrival 3] + [pin_arrival 4]) / 2 + $partition_latency}]
        } else {
            set target [expr {[pin_arrival $branch] + $partition_latency}]
        }
        set mean [branch_mean $branch]
        set count [expr {round(($target - $mean) / $stage_delay)}]
        puts [format "clock: round %d, branch %s, registers %.1f ps, partition %.1f ps, %d delay buffers" $round \
            $branch $mean $target $count]
        set head [$block findInst clk_branch$branch]
        lassign [$head getLocation] x y
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins clk_branch$branch/A] \
                -location [list [microns $x] [microns $y]] -buffer_name clk_delay${branch}_${round}_$step
            incr inserted
        }
    }
    if {$inserted == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

# The sequencer's copies against the mean of the top's core registers at the slow corner, placement estimates
proc core_arrival {name} {
    set vertex [lindex [[sta::find_pin $name/CLK] vertices] 0]
    return [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] core_clk slow]}]
}
set sum 0.0
set count 0
dict for {branch names} $branch_sinks {
    foreach name $names {
        set sum [expr {$sum + [core_arrival $name]}]
        incr count
    }
}
set core_mean [expr {$sum / $count}]
foreach register $registers {
    set name [$register getName]
    if {[string match {u_pwr_seq.g_copy*} [string map {\\ {}} $name]]} {
        puts [format "clock: %s at %.1f ps, %+.1f ps from the mean of %d registers" $name [core_arrival $name] \
            [expr {[core_arrival $name] - $core_mean}] $count]
    }
}

report_clock_skew
report_clock_latency
report_corners

# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_corners
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded

# timing repair at both corners
# Long nets in the channels route on M3 (34 ohm/um): in T4 four 130 um nets of the malformed-packet counter
# took 60 to 186 ps each once extracted, far over the placement estimate, so signal wires get a repeater every
# 80 um (in a trial on T4's scan database: 1,485 buffers, and setup went from -40.6 to +2.4 ps here). Hold
# between the branches read 31.6 ps worse extracted than at global route in T4, on paths into the centre
# branch's deep tree at FF, so the hold margin here is 15 ps and the ECO takes the rest.
repair_design -max_wire_length 80
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15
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

save_stage afg_top cts
