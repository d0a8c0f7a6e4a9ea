# afg_top hold buffers and worst hold paths by class, one mode at FF a session
source flow/afg_top/setup.tcl

proc fail {reason} {
    puts "hold_classes FAIL: $reason"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc input_file {name default} {
    set path [setting $name $default]
    if {![file readable $path] || [file size $path] == 0} {
        fail "$name: $path is missing or empty"
    }
    return $path
}

set start [clock seconds]
set mode [setting HOLD_MODE func]
if {$mode ni {func shift}} {
    fail "HOLD_MODE $mode is neither func nor shift"
}
set out [setting HOLD_OUT build/reports/hold_classes_$mode.txt]
set odb [input_file HOLD_ODB build/afg_top/final.odb]
set spef [input_file HOLD_SPEF build/afg_top/final.spef]
set views [setting HOLD_VIEWS build/afg_port]
set sdc [input_file HOLD_SDC constraints/afg_top.$mode.sdc]

# The mode's own partition view where there is one, else the functional view, which the top's sign-off reads.
set level_lefs [input_file HOLD_VIEW_LEF $views/afg_port.lef]
set view $views/afg_port_${mode}_FF.lib
if {![file exists $view]} {
    set view $views/afg_port_FF.lib
}
set level_libs [input_file HOLD_VIEW_LIB $view]

read_kit_lefs
read_kit_liberty FF
read_db $odb
set block [ord::get_db_block]

# hold buffers
# Repair names its buffers hold<n>. Delay cells (HB*) are counted with them, since repair may take them too.
set buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
        lappend buffers $inst
    }
}
if {[llength $buffers] == 0} {
    fail "$odb holds no hold buffer"
}

if {[catch {read_spef $spef} message]} {
    fail "$spef can't be read: $message"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose enable or test enable is held at 1, which would leave
# the partitions unclocked in shift, so such pins are made don't-care (as for the hand-off views).
set held {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    foreach name {ENA SE} {
        set pin [get_pins [get_full_name $gate]/$name]
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            lappend held $pin
        }
    }
}
if {[llength $held]} {
    set_logic_dc $held
}
puts "hold_classes: $mode at FF read in [expr {[clock seconds] - $start}] s"

# netlist walks
# Repair puts some hold buffers ahead of gates (about 250 at AND2 and AO21 inputs in T10), so the walks go on
# through logic. A cone stops at registers, clock gates, partitions and ports, and at this many nets, so that
# the scan enable and reset trees stay cheap.
set cone_limit 400

proc is_combinational {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$inst findITerm CLK] eq "NULL"}]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Capturing pins ahead of a net: {port NAME} or {pin INSTANCE PIN}
proc capture_pins {net} {
    set seen {}
    set pins {}
    set queue [list $net]
    while {[llength $queue] && [dict size $seen] < $::cone_limit} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend pins [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_combinational $inst]} {
                lappend queue {*}[output_nets $inst]
            } else {
                lappend pins [list pin [$inst getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    return [lsort -unique $pins]
}

# Launching pins behind a net, in the same form; tie cells launch nothing
proc launch_pins {net} {
    set seen {}
    set pins {}
    set queue [list $net]
    while {[llength $queue] && [dict size $seen] < $::cone_limit} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend pins [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_combinational $inst]} {
                lappend queue {*}[input_nets $inst]
            } else {
                lappend pins [list pin [$inst getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    return [lsort -unique $pins]
}

# Clock branch of a top register: c or 0 to 7 below a branch head, tap on a trunk net, host on host_clk's tree
set branch_of_net {}
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    set path {}
    set branch other
    while {$net ne "NULL"} {
        if {[dict exists $::branch_of_net $net]} {
            set branch [dict get $::branch_of_net $net]
            break
        }
        lappend path $net
        set name [$net getName]
        if {[regexp {^clk_branch(.+)_clk$} $name -> branch]} {
            break
        }
        if {[string match clk_trunk* $name]} {
            set branch tap
            break
        }
        if {[llength [$net getBTerms]]} {
            set branch [expr {[$net getName] eq "host_clk" ? "host" : "port"}]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    foreach visited $path {
        dict set ::branch_of_net $visited $branch
    }
    return $branch
}

# {kind detail}: register (branch), partition (scan_out or data), port, gate (clock gate enable) or macro
set kinds {}
proc end_kind {pin} {
    if {![dict exists $::kinds $pin]} {
        dict set ::kinds $pin [pin_kind $pin]
    }
    return [dict get $::kinds $pin]
}

proc pin_kind {pin} {
    if {[lindex $pin 0] eq "port"} {
        return [list port [lindex $pin 1]]
    }
    lassign $pin - name terminal
    set inst [$::block findInst $name]
    set master [$inst getMaster]
    if {[$master getName] eq "afg_port"} {
        return [list partition [expr {[string match scan_out* $terminal] ? "scan_out" : "data"}]]
    }
    if {[$master isBlock]} {
        return [list macro [$master getName]]
    }
    if {[string match ICG* [$master getName]]} {
        return [list gate $terminal]
    }
    return [list register [clock_branch $inst]]
}

# Class of one launch and capture pin
proc pair_class {launch capture} {
    lassign [end_kind $launch] from from_detail
    lassign [end_kind $capture] to to_detail
    set scan_in [expr {$to eq "register" && [lindex $capture 2] eq "SI"}]
    set data_in [expr {$to eq "register" && [lindex $capture 2] in {D SI}}]
    if {$from eq "register" && $scan_in} {
        return [expr {$from_detail eq $to_detail ? "a" : "b"}]
    }
    if {$from eq "partition" && $from_detail eq "scan_out" && $data_in} {
        return c
    }
    if {$from eq "partition" && $data_in} {
        return d
    }
    if {$from eq "register" && $to eq "partition"} {
        return e
    }
    if {$from eq "register" && $data_in} {
        return f
    }
    set from_name [dict get {register "top register" partition partition port "input port" gate "clock gate"
        macro macro} $from]
    set to_name [dict get {register "top register" partition "partition input" port "output port"
        gate "clock gate" macro macro} $to]
    if {$to in {register gate}} {
        append to_name " [lindex $capture 2]"
    }
    return "g $from_name to $to_name"
}

set descriptions {
    a "scan link within one branch"
    b "scan link between branches or tap"
    c "partition scan_out into top register"
    d "partition output into top register"
    e "top register into partition input"
    f "top register to top register"
    g "other"
}

# A buffer joins a class when every launch and capture pair of its cones agrees, else class g as mixed.
set counts {}
set others {}
set class_of {}
foreach inst $buffers {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set classes {}
    foreach launch [launch_pins $input] {
        foreach capture [capture_pins $output] {
            dict set classes [pair_class $launch $capture] 1
        }
    }
    set found [dict keys $classes]
    set letters [lsort -unique [lmap class $found {lindex $class 0}]]
    if {[llength $found] == 1} {
        set class [lindex $found 0]
    } elseif {[llength $found] == 0} {
        set class "g unconnected"
    } else {
        set class "g mixed [join $letters {, }]"
    }
    dict set class_of [$inst getName] [lindex $class 0]
    dict incr counts [lindex $class 0]
    if {[lindex $class 0] eq "g"} {
        dict incr others [lrange $class 1 end]
    }
}

# worst hold slack through each class's buffers in this mode (pin properties are in ps)
set worst {}
set timed {}
foreach inst $buffers {
    set slack [get_property [get_pins [$inst getName]/Y] slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
    }
    set class [dict get $class_of [$inst getName]]
    dict incr timed $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
    }
}

# worst hold paths
proc point_pin {point} {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
        return [list port [get_full_name $pin]]
    }
    return [list pin [[sta::sta_to_db_inst [$pin instance]] getName] [$pin port_name]]
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Early clock arrival at the clock pin of the instance that launches from this pin, in ps; none from a port
proc launch_latency {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set instance [$pin instance]
    set terminal [expr {[[$instance cell] name] eq "afg_port" ? "core_clk" : "CLK"}]
    set clock_pin [sta::find_pin [get_full_name $instance]/$terminal]
    set path [sta::vertex_worst_arrival_path [lindex [$clock_pin vertices] 0] min]
    return [ps [$path arrival]]
}

set paths [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path_end [lrange $paths 0 19] {
    set points [get_property $path_end points]
    set first [lindex $points 0]
    set launch [point_pin $first]
    set capture [point_pin [lindex $points end]]
    set class [lindex [pair_class $launch $capture] 0]
    lappend rows [list [ps [$path_end slack]] $class [launch_latency [get_property $first pin]] \
        [ps [$path_end target_clk_delay]] [get_full_name [get_property $first pin]] \
        [get_full_name [get_property [lindex $points end] pin]]]
}

# report
set channel [open $out w]
puts $channel "afg_top hold classes, mode $mode, corner FF"
puts $channel "database $odb"
puts $channel "parasitics $spef"
puts $channel "partition view $view"
puts $channel ""
puts $channel "buffers on a path with a hold check in this mode, and their worst hold slack"
puts $channel [format "%-5s %-38s %8s %8s %12s" class description buffers checked "slack (ps)"]
set total 0
foreach {class description} $descriptions {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    set slack [expr {[dict exists $worst $class] ? [format %.1f [dict get $worst $class]] : "-"}]
    set timed_count [expr {[dict exists $timed $class] ? [dict get $timed $class] : 0}]
    puts $channel [format "%-5s %-38s %8d %8d %12s" $class $description $count $timed_count $slack]
    incr total $count
}
puts $channel [format "%-5s %-38s %8d" "" total $total]
puts $channel ""
puts $channel "class g by launch and capture"
dict for {kind count} $others {
    puts $channel [format "  %-60s %6d" $kind $count]
}
puts $channel ""
puts $channel "worst 20 hold paths"
puts $channel "clock latency at the launching and capturing clock pin (a partition's tree inside is in its view)"
puts $channel [format "%10s %-5s %14s %14s  %s" "slack (ps)" class "launch clock" "capture clock" \
    "launch pin -> capture pin"]
foreach row $rows {
    lassign $row slack class launch_latency capture_latency from to
    if {$launch_latency ne ""} {
        set launch_latency [format %.1f $launch_latency]
    } else {
        set launch_latency "-"
    }
    puts $channel [format "%10.1f %-5s %14s %14.1f  %s -> %s" $slack $class $launch_latency $capture_latency \
        $from $to]
}
close $channel

set channel [open $out]
puts [read $channel]
close $channel
puts "hold_classes: [llength $buffers] buffers, $out written in [expr {[clock seconds] - $start}] s"
