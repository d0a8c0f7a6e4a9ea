# afg_top: the second ECO's look at the sequencer's isolation flops, on the first ECO's rerouted and extracted
# database. flow/lib/eco.tcl sources this script (ECO_CLOCK) before its repair.
#
# Why: the first ECO's trims (flow/afg_top/eco_clock.tcl) time their new clock nets without parasitics. Once
# routed and extracted in T19, the flops that they delayed stood 14 to 27 ps later than the trims had read: copy 7,
# trimmed to +10.2 ps with a slew buffer and three delay buffers, read +36.8 ps from the mean clock arrival of the
# core registers at the slow corner, against sign-off's 40 ps. Here each flop more than 10 ps after the mean loses
# the trims' own delay buffers at its clock pin, the last first, until it stands within 10 ps; its pin then joins
# the buffer's input net, which is routed, and the buffer goes with its output net. A flop that no trim buffer
# drives stays as it is. The repair that follows times the new arrivals, and the ECO reroutes what they changed.

proc eco_late_arrival {name} {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times core_clk slow]} {
        return ""
    }
    return [expr {1e12 * [dict get $times core_clk slow]}]
}

# the mean clock arrival of the registers on core_clk at the slow corner, clock gates and partitions aside, as
# the first ECO reads it
sta::worst_slack_cmd max
set sum 0.0
set count 0
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set arrival [eco_late_arrival [$clock_pin getName]]
    if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
    }
}
if {$count < 1000} {
    error "eco: only $count registers on core_clk"
}
set mean [expr {$sum / $count}]
puts [format "eco: mean clock arrival %.1f ps over %d registers at the slow corner" $mean $count]

set flops 0
set removed 0
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_pwr_seq\.g_copy\[([0-7])\]\.u_iso_open$} $plain -> copy]} {
        continue
    }
    incr flops
    set clock_iterm [$inst findITerm CLK]
    set clock_name [$clock_iterm getName]
    set start [expr {[eco_late_arrival $clock_name] - $mean}]
    set offset $start
    set taken {}
    while {$offset > 10.0} {
        set net [$clock_iterm getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match "clk_eco_copy${copy}_*" [$driver getName]]} {
            break
        }
        # only a buffer that drives this flop alone
        if {[llength [$net getITerms]] != 2} {
            break
        }
        set input_net [[$driver findITerm A] getNet]
        if {$input_net eq "NULL"} {
            error "eco: trim buffer [$driver getName] has no input net"
        }
        lappend taken [$driver getName]
        $clock_iterm disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        $clock_iterm connect $input_net
        incr removed
        sta::worst_slack_cmd max
        set offset [expr {[eco_late_arrival $clock_name] - $mean}]
    }
    if {[llength $taken]} {
        puts [format "eco: copy %d's isolation flop %+.1f ps from the mean, delay buffers %s removed, now %+.1f ps" \
            $copy $start [join $taken ", "] $offset]
    } else {
        puts [format "eco: copy %d's isolation flop %+.1f ps from the mean, left" $copy $start]
    }
}
if {$flops != 8} {
    error "eco: found $flops isolation flops of the sequencer, not 8"
}
puts "eco: $removed delay buffers removed at the isolation flops"
