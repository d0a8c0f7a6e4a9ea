# afg_top scan: flop swap, three core chains and one host chain stitched by location, scan enable tree
source flow/afg_top/backend.tcl
open_stage afg_top place
read_sdc $flow_sdc

set block [ord::get_db_block]
set db [ord::get_db]

# malformed-packet counter
# The counter's registers feed the signature FIFO's storage, whose bits the placer spreads down the channel
# between ports 3 and 4, and it pulled bits 20 to 29 130 um south of the rest (T6, T10). The increment then
# crossed the channel twice and missed setup by 9.6 to 35 ps after routing. The registers and the gates that only
# they read are brought to the registers' median, and the FIFO's load wires, a plain register-to-register hop,
# take the distance instead.
set counter {}
foreach inst [$block getInsts] {
    if {[string match {malformed\\\[*\\\]_reg} [$inst getName]]} {
        dict set counter [$inst getName] $inst
    }
}
set counter_registers [dict size $counter]
if {$counter_registers != 32} {
    error "found $counter_registers registers of the malformed-packet counter, not 32"
}
set xs {}
set ys {}
dict for {name inst} $counter {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
set centre_x [lindex [lsort -integer $xs] 16]
set centre_y [lindex [lsort -integer $ys] 16]

set grown 1
while {$grown} {
    set grown 0
    dict for {name inst} $counter {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver ""
            foreach candidate [[$iterm getNet] getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "" || [dict exists $counter [$driver getName]] || [$driver findITerm CLK] ne "NULL"
                || [[$driver getMaster] isBlock]} {
                continue
            }
            set owned 1
            foreach output [$driver getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                if {[llength [[$output getNet] getBTerms]]} {
                    set owned 0
                }
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal] && ![dict exists $counter [[$load getInst] getName]]} {
                        set owned 0
                    }
                }
            }
            if {$owned} {
                dict set counter [$driver getName] $driver
                set grown 1
            }
        }
    }
}

set moved 0
dict for {name inst} $counter {
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) > [ord::microns_to_dbu 15.0]} {
        $inst setLocation $centre_x $centre_y
        incr moved
    }
}
puts [format "scan: counter of %d registers and %d gates, %d moved to (%.1f, %.1f) um" $counter_registers \
    [expr {[dict size $counter] - $counter_registers}] $moved [ord::dbu_to_microns $centre_x] \
    [ord::dbu_to_microns $centre_y]]

# sequencer copies
# The power sequencer keeps one clock, reset and isolation flop for each partition so that each copy can sit
# near what it drives (afg_pwr_seq). The global placer leaves them beside the sequencer's logic: in T11 the
# isolation flop of copy 6 stood 150 um west of its partition's clock pin, copy 7's 130 um, and copy 1's at the
# end of a leaf wire that took two repeaters. Their clocks then came 184 ps early and 120 ps late against the mean
# of the registers on port paths (sign-off port skew, T11). The clock and reset flops go beside the partition's
# clock pin, two rows above its north edge, where the clock gate and the port_rst pin are. The isolation flop goes
# to the centre of its partition's clamps, which stand with the slice's registers: put over the partition as well
# (T12), copy 7's fanout to the clamps up to 500 um away missed setup by 35.6 ps at global route. Legalisation
# below finds them sites, and their D inputs come from the sequencer's state on register-to-register hops.
set pin_x {}
set partition_top {}
foreach inst [$block getInsts] {
    if {[regexp {^u_port([0-7])$} [$inst getName] -> port]} {
        set box [[$inst findITerm core_clk] getBBox]
        dict set pin_x $port [expr {([$box xMin] + [$box xMax]) / 2}]
        dict set partition_top $port [[$inst getBBox] yMax]
    }
}
if {[dict size $pin_x] != 8} {
    error "found [dict size $pin_x] partitions, not 8"
}

set clamp_sum {}
foreach inst [$block getInsts] {
    if {[regexp {^u_clamp([0-7])\.} [$inst getName] -> port]} {
        lassign [$inst getLocation] x y
        if {![dict exists $clamp_sum $port]} {
            dict set clamp_sum $port {0 0 0}
        }
        lassign [dict get $clamp_sum $port] count sum_x sum_y
        dict set clamp_sum $port [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
}
if {[dict size $clamp_sum] != 8} {
    error "found the clamps of [dict size $clamp_sum] partitions, not 8"
}

set copies 0
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_pwr_seq\.g_copy\[([0-7])\]\.u_(clock_on|reset_on|iso_open)$} $plain -> port flop]} {
        continue
    }
    if {$flop eq "iso_open"} {
        lassign [dict get $clamp_sum $port] count sum_x sum_y
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        puts [format "scan: %s at the centre of %d clamps, (%.1f, %.1f) um" $plain $count \
            [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    } else {
        set offset [dict get {clock_on 3.0 reset_on 5.0} $flop]
        $inst setLocation [expr {[dict get $pin_x $port] + [ord::microns_to_dbu $offset]}] \
            [expr {[dict get $partition_top $port] + [ord::microns_to_dbu 0.54]}]
    }
    incr copies
}
if {$copies != 24} {
    error "found $copies flops of the sequencer's copies, not 24"
}
puts "scan: $copies flops of the sequencer's copies placed"

# flop swap
# As in the partition, each DFFHQN becomes its SDFH twin with the same name, place and nets. SDFH has only
# QN, so each chain inverts from one flop to the next.
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
        continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        error "[$inst getName] is $master_name, which has no scan twin"
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        error "no SDFHx${drive} for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    $inst rename "${name}_unscanned"
    set flop [odb::dbInst_create $block $scan_master $name]
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    lappend flops $flop
}
global_connect
puts "scan: [llength $flops] flops swapped to SDFH"

# What drives a net from behind its buffers and inverters: {port NAME}, {pin ITERM} or nothing
proc net_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return [list pin $driver]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}

# clock domains
# The clock nets hold no tree yet, at most port buffers, so every register traces back to a clock port.
set domain {}
foreach flop $flops {
    lassign [net_source [[$flop findITerm CLK] getNet]] kind clock
    if {$kind ne "port" || $clock ni {core_clk host_clk}} {
        error "[$flop getName] is clocked neither by core_clk nor by host_clk"
    }
    dict set domain [$flop getName] $clock
}

# synchronizer first stages
# A chain must not end on one, because its output would then reach scan_out, and a first stage may feed
# nothing but its second stage. A first stage takes D, through buffers and inverters only, from an
# asynchronous input or from a register of the other domain.
set first_stages {}
foreach flop $flops {
    lassign [net_source [[$flop findITerm D] getNet]] kind source
    if {$kind eq "port" && $source in {pwr_req core_rst_n host_rst_n}} {
        lappend first_stages [$flop getName]
    } elseif {$kind eq "pin" && [dict exists $domain [[$source getInst] getName]]} {
        if {[dict get $domain [[$source getInst] getName]] ne [dict get $domain [$flop getName]]} {
            lappend first_stages [$flop getName]
        }
    }
}
puts "scan: [llength $first_stages] synchronizer first stages"

# chain order
# Core registers are cut into three parts of equal count from west to east, for chains 32 to 34, and the host
# registers make chain 35. Each chain starts and ends at its pins in the north centre. It first runs down and
# back up through its registers below the north strip, which stand mostly in the channel under the pins. On
# each side of the pins it then runs outwards through every other column of the strip and back through the
# rest, down and up in turn, so that it ends going up the column next to the pins.
proc flop_centre {flop} {
    set box [$flop getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc column_run {entries downward} {
    set direction [expr {$downward ? "-decreasing" : "-increasing"}]
    return [lmap entry [lsort -real -index 0 $direction $entries] {lindex $entry 1}]
}

proc band_order {flops southward} {
    set band_height 2.16
    set keyed {}
    foreach flop $flops {
        lassign [flop_centre $flop] x y
        set band [expr {int(floor($y / $band_height))}]
        if {$southward} {
            set band [expr {-$band}]
        }
        lappend keyed [list $band [expr {($band % 2) ? -$x : $x}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc loop_order {flops pivot strip_bottom} {
    set strip {}
    set below {}
    foreach flop $flops {
        if {[lindex [flop_centre $flop] 1] >= $strip_bottom} {
            lappend strip $flop
        } else {
            lappend below [list [lindex [flop_centre $flop] 0] $flop]
        }
    }

    # down the west half of the channel flops and up the east half
    set below [lmap entry [lsort -real -index 0 $below] {lindex $entry 1}]
    set half [expr {[llength $below] / 2}]
    set result [concat [band_order [lrange $below 0 [expr {$half - 1}]] 1] \
        [band_order [lrange $below $half end] 0]]

    # the north strip, one loop on each side of the pins
    set column_width 2.16
    foreach side {west east} {
        set columns {}
        foreach flop $strip {
            lassign [flop_centre $flop] x y
            if {($x < $pivot) == ($side eq "west")} {
                dict lappend columns [expr {int(floor(abs($x - $pivot) / $column_width))}] [list $y $flop]
            }
        }
        set outward {}
        set back {}
        foreach {even odd} [lsort -integer [dict keys $columns]] {
            lappend outward $even
            if {$odd ne ""} {
                lappend back $odd
            }
        }
        set back [lreverse $back]
        set position 0
        foreach index $outward {
            lappend result {*}[column_run [dict get $columns $index] [expr {$position % 2 == 0}]]
            incr position
        }
        set position [llength $back]
        foreach index $back {
            incr position -1
            lappend result {*}[column_run [dict get $columns $index] [expr {$position % 2 == 1}]]
        }
    }
    return $result
}

set strip_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "afg_port"} {
        set strip_bottom [expr {max($strip_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
    }
}

set core_by_x {}
set host_flops {}
foreach flop $flops {
    if {[dict get $domain [$flop getName]] eq "host_clk"} {
        lappend host_flops $flop
    } else {
        lappend core_by_x [list [lindex [flop_centre $flop] 0] $flop]
    }
}
set core_by_x [lsort -real -index 0 $core_by_x]

set core_chains 3
set total [llength $core_by_x]
set start 0
set chain_flops {}
for {set part 0} {$part < $core_chains} {incr part} {
    set size [expr {$total / $core_chains + ($part < $total % $core_chains ? 1 : 0)}]
    set members {}
    foreach entry [lrange $core_by_x $start [expr {$start + $size - 1}]] {
        lappend members [lindex $entry 1]
    }
    set start [expr {$start + $size}]
    dict set chain_flops [expr {32 + $part}] $members
}
dict set chain_flops 35 $host_flops

set chains {}
dict for {chain members} $chain_flops {
    if {[llength $members] == 0} {
        error "chain $chain has no registers"
    }
    set pivot [expr {([lindex [pin_centre "scan_in\[$chain\]"] 0] \
        + [lindex [pin_centre "scan_out\[$chain\]"] 0]) / 2}]
    set order [loop_order $members $pivot $strip_bottom]

    # When the order ends on first stages, the last register before them moves to the end.
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && [[lindex $order $index] getName] in $first_stages} {
        incr index -1
    }
    if {$index < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    dict set chains $chain $order
}

# stitching
# Each scan_out port keeps its output buffer, which synthesis had fed from the tie-low cell, and takes the
# last flop instead.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_cells {}
dict for {chain order} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        error "scan_in\[$chain\] has no net"
    }
    set length 0.0
    set previous_place [pin_centre "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        [$flop findITerm SE] connect $scan_enable
        set previous [[$flop findITerm QN] getNet]
        set place [flop_centre $flop]
        set length [expr {$length + abs([lindex $place 0] - [lindex $previous_place 0]) \
            + abs([lindex $place 1] - [lindex $previous_place 1])}]
        set previous_place $place
    }
    set place [pin_centre "scan_out\[$chain\]"]
    set length [expr {$length + abs([lindex $place 0] - [lindex $previous_place 0]) \
        + abs([lindex $place 1] - [lindex $previous_place 1])}]

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_buffer {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_buffer [$iterm getInst]
        }
    }
    if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer_input [$out_buffer findITerm A]
    set tie {}
    foreach iterm [[$buffer_input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        }
    }
    if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]]} {
        error "the buffer of scan_out\[$chain\], [$out_buffer getName], is not fed by a tie-low cell"
    }
    if {$tie ni $tie_cells} {
        lappend tie_cells $tie
    }
    $buffer_input disconnect
    $buffer_input connect $previous

    set domain_name [dict get $domain [[lindex $order 0] getName]]
    puts [format "scan: chain %d (%s), %d flops, %.0f um from pin to pin, %s to %s" $chain $domain_name \
        [llength $order] $length [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# A tie cell that fed only the scan outputs now drives nothing.
foreach tie $tie_cells {
    set tie_net [[$tie findITerm L] getNet]
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        puts "scan: [$tie getName] drives nothing now and is removed"
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

# port buffers
# buffer_ports ran before the scan inputs had loads, and it skips inputs under case analysis, so these get
# their buffers here, before repair_design builds the enable trees.
foreach port {scan_en test_mode scan_in[32] scan_in[33] scan_in[34] scan_in[35]} {
    set name [string map {[ _ ] {}} $port]
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${name}_port_buffer \
        -net_name ${name}_buffered
}

# electrical repair and legalisation
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_cells
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage afg_top scan
