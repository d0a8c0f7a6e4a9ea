# afg_top: the clock's last trims on the routed database. flow/lib/eco.tcl sources this script (ECO_CLOCK) with
# the route's extraction read and before its repair, so that the repair times the new arrivals. The nets that it
# makes carry no parasitics until the ECO routes and extracts them again; the buffers stand beside their loads,
# which keeps that error to a few picoseconds.
#
# Why on the routed database: the clock stage balances the branches on placement estimates, which put every
# clock wire on M5. Routed, the trunk lies on M6 and M7 and its taps came 46 ps earlier than estimated in T13
# (293 against 340 ps at the tap over port 7, slow corner), while the centre branch, which hangs on the root
# through its delay chain and holds 5,068 of the 5,400 registers, came 26 ps later. The partition branches thus
# stand 30 to 70 ps before the centre once routed, and with them the sequencer's isolation flops, which are the
# registers on port paths (their clamps reach scan_out) that sign-off holds within 40 ps of the mean.

set eco_clock_buffer BUFx4_ASAP7_75t_SL

proc eco_clock_arrival {name} {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times core_clk slow]} {
        return ""
    }
    return [expr {1e12 * [dict get $times core_clk slow]}]
}

# insert_buffer adds a number to the name that it is given and returns the timing instance
proc eco_clock_new_net {instance} {
    set inst [sta::sta_to_db_inst $instance]
    if {$inst eq "NULL" || $inst eq ""} {
        error "eco: a clock buffer was not made"
    }
    [[$inst findITerm Y] getNet] setSigType CLOCK
    return [$inst getName]
}

# registers on core_clk, by clock net
proc eco_clock_sinks {} {
    global block
    set sinks {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        dict lappend sinks [[$clock_pin getNet] getName] $clock_pin
    }
    return $sinks
}

# 1. Clock-pin slew
# Sign-off holds the slew at register clock pins to 60 ps at TT. T13 read 66.9 ps on 8 pins: a leaf of branch 6
# runs from its driver over partition 6 (x 887 um) 67 um west to copy 6's isolation flop and four slice registers,
# and a leaf of branch 7 reaches 71 um west to copy 7's isolation flop and 64 um east to four slice registers.
# TT reads about 5% under the slow corner on these leaves (66.9 against 70.3 ps), so each leaf's pins over 55 ps
# at the slow corner are grouped within 40 um, and each group takes a buffer at its centre.
set slew_limit 55.0
set group_span 40.0
set split 0
dict for {net_name clock_pins} [eco_clock_sinks] {
    set late {}
    foreach iterm $clock_pins {
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} {
            error "eco: no timing pin for [$iterm getName]"
        }
        if {[get_property $pin slew_max] > $slew_limit} {
            lappend late $iterm
        }
    }
    if {![llength $late]} {
        continue
    }
    # single-linkage groups by location
    set groups {}
    foreach iterm $late {
        lassign [[$iterm getInst] getLocation] x y
        set joined {}
        set rest {}
        foreach group $groups {
            set near 0
            foreach member $group {
                lassign [[$member getInst] getLocation] mx my
                if {[ord::dbu_to_microns [expr {abs($mx - $x) + abs($my - $y)}]] <= $group_span} {
                    set near 1
                    break
                }
            }
            if {$near} {
                set joined [concat $joined $group]
            } else {
                lappend rest $group
            }
        }
        lappend joined $iterm
        set groups [concat $rest [list $joined]]
    }
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        set pins {}
        set worst 0.0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            set pin [sta::find_pin [$iterm getName]]
            lappend pins $pin
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        set count [llength $group]
        set x [ord::dbu_to_microns [expr {$sum_x / $count}]]
        set y [ord::dbu_to_microns [expr {$sum_y / $count}]]
        set name clk_eco_slew_$split
        set name [eco_clock_new_net [insert_buffer -buffer_cell $eco_clock_buffer -load_pins $pins \
            -location [list $x $y] -buffer_name $name]]
        incr split
        puts [format "eco: clock net %s, %d pins up to %.1f ps at the slow corner, buffer %s at (%.1f, %.1f) um" \
            $net_name $count $worst $name $x $y]
    }
}
puts "eco: $split clock buffers for clock-pin slew"

# 2. Port registers
# Each isolation flop more than 10 ps before the mean clock arrival of the core registers at the slow corner
# (the arrival that sign-off compares, read with its own procedure from the constraints) takes delay buffers at
# its clock pin, one at a time, until it stands within 10 ps. Each buffer delays the flop's launch into its
# clamps, whose paths had 55 ps or more at SS in T13, and the repair below times that.
# A flop more than 10 ps after the mean moves to the clock net of the nearest register within 20 um that is
# clocked within 10 ps of the mean. The placer puts an isolation flop by its loads, up to 140 um from its own
# partition's branch, and the clock stage's long-wire buffers then reach it late: in T19 copy 5's flop stood over
# partition 4, behind two such buffers, at +45.5 ps on the routed database (T17 +35.7 ps at sign-off, against
# 40). The new pin stands beside a load of its new net, so the repair times it within a few picoseconds. A
# buffer that then drives nothing is removed with its net.
set eco_clock_neighbour_span 20.0
proc eco_clock_on_time_neighbour {inst mean} {
    global block eco_clock_neighbour_span
    lassign [$inst getLocation] x y
    set best ""
    set best_distance $eco_clock_neighbour_span
    foreach other [$block getInsts] {
        set clock_pin [$other findITerm CLK]
        if {$clock_pin eq "NULL" || [[$other getMaster] isBlock] || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        if {[$other getName] eq [$inst getName] || [string match ICG* [[$other getMaster] getName]]} {
            continue
        }
        lassign [$other getLocation] ox oy
        set distance [ord::dbu_to_microns [expr {abs($ox - $x) + abs($oy - $y)}]]
        if {$distance >= $best_distance} {
            continue
        }
        set arrival [eco_clock_arrival [$clock_pin getName]]
        if {$arrival eq "" || abs($arrival - $mean) > 10.0} {
            continue
        }
        set best $clock_pin
        set best_distance $distance
    }
    return [list $best $best_distance]
}

proc eco_clock_drop_idle_buffer {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return ""
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return ""
    }
    set name [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    return $name
}
sta::worst_slack_cmd max
set sum 0.0
set count 0
dict for {net_name clock_pins} [eco_clock_sinks] {
    foreach iterm $clock_pins {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set arrival [eco_clock_arrival [$iterm getName]]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
}
if {$count < 1000} {
    error "eco: only $count registers on core_clk"
}
set mean [expr {$sum / $count}]
puts [format "eco: mean clock arrival %.1f ps over %d registers at the slow corner" $mean $count]

set flops 0
set delays 0
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_pwr_seq\.g_copy\[([0-7])\]\.u_iso_open$} $plain -> copy]} {
        continue
    }
    incr flops
    set clock_name [[$inst findITerm CLK] getName]
    set offset [expr {[eco_clock_arrival $clock_name] - $mean}]
    set start $offset
    lassign [$inst getLocation] x y
    if {$offset > 10.0} {
        lassign [eco_clock_on_time_neighbour $inst $mean] target distance
        if {$target eq ""} {
            puts [format "eco: copy %d's isolation flop %+.1f ps from the mean, no register on time within %.0f um" \
                $copy $offset $eco_clock_neighbour_span]
        } else {
            set clock_iterm [$inst findITerm CLK]
            set old_net [$clock_iterm getNet]
            set old_name [$old_net getName]
            $clock_iterm disconnect
            $clock_iterm connect [$target getNet]
            set dropped [eco_clock_drop_idle_buffer $old_net]
            sta::worst_slack_cmd max
            set offset [expr {[eco_clock_arrival $clock_name] - $mean}]
            set note [format "moved from %s to %s, the clock net of %s %.1f um away" \
                $old_name [[$target getNet] getName] [[$target getInst] getName] $distance]
            if {$dropped ne ""} {
                append note ", buffer $dropped removed"
            }
            puts [format "eco: copy %d's isolation flop %+.1f ps from the mean, %s, now %+.1f ps" \
                $copy $start $note $offset]
        }
    }
    set added 0
    while {$offset < -10.0 && $added < 4} {
        set name clk_eco_copy${copy}_$added
        eco_clock_new_net [insert_buffer -buffer_cell $eco_clock_buffer -load_pins [list [sta::find_pin $clock_name]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name]
        incr added
        incr delays
        sta::worst_slack_cmd max
        set offset [expr {[eco_clock_arrival $clock_name] - $mean}]
    }
    puts [format "eco: copy %d's isolation flop %+.1f ps from the mean, %d delay buffers, now %+.1f ps" \
        $copy $start $added $offset]
    if {$offset < -10.0} {
        puts "eco: copy $copy's isolation flop stays more than 10 ps before the mean"
    }
}
if {$flops != 8} {
    error "eco: found $flops isolation flops of the sequencer, not 8"
}
puts "eco: $delays delay buffers at the isolation flops"
