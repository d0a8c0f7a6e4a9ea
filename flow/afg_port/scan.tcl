# afg_port scan: flop swap, four chains stitched by location, scan enable tree
source flow/afg_port/backend.tcl
open_stage afg_port place
read_sdc $flow_sdc

set block [ord::get_db_block]
set db [ord::get_db]

# flop swap
# Synthesis maps every register to DFFHQN, whose SDFH twin has the same QN and D pins, so a register keeps its
# name, its place and its nets. SDFH has only QN, so each chain inverts from one flop to the next.
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFHQx4* $master_name]} {
        error "[$inst getName] is $master_name, which has no scan twin"
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        continue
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

# chain order
# Flops are cut into four strips of equal count from west to east. Each chain runs down the west half of its
# strip and back up the east half, so it starts and ends near the scan pins at the north edge. Within a half
# the flops are taken in bands of eight rows, alternating in x.
proc flop_centre {flop} {
    set box [$flop getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc serpentine {flops downward} {
    set band_height 2.16
    set keyed {}
    foreach flop $flops {
        lassign [flop_centre $flop] x y
        set band [expr {int(floor($y / $band_height))}]
        if {$downward} {
            set band [expr {-$band}]
        }
        set x_key [expr {($band % 2) ? -$x : $x}]
        lappend keyed [list $band $x_key $flop]
    }
    set ordered {}
    foreach entry [lsort -real -index 1 $keyed] {
        lappend ordered $entry
    }
    set result {}
    foreach entry [lsort -integer -index 0 $ordered] {
        lappend result [lindex $entry 2]
    }
    return $result
}

set chain_count 4
set by_x {}
foreach flop $flops {
    lappend by_x [list [lindex [flop_centre $flop] 0] $flop]
}
set by_x [lsort -real -index 0 $by_x]

set total [llength $by_x]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set strip [lrange $by_x $start [expr {$start + $size - 1}]]
    set start [expr {$start + $size}]
    set half [expr {$size / 2}]
    set west {}
    foreach entry [lrange $strip 0 [expr {$half - 1}]] {
        lappend west [lindex $entry 1]
    }
    set east {}
    foreach entry [lrange $strip $half end] {
        lappend east [lindex $entry 1]
    }
    lappend chains [concat [serpentine $west 1] [serpentine $east 0]]
}

# stitching
# Each scan_out port keeps its output buffer, which synthesis had tied low, and takes the last flop instead.
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0.0
    set previous_place {}
    foreach flop [lindex $chains $chain] {
        [$flop findITerm SI] connect $previous
        [$flop findITerm SE] connect $scan_enable
        set previous [[$flop findITerm QN] getNet]
        set place [flop_centre $flop]
        if {$previous_place ne ""} {
            set length [expr {$length + abs([lindex $place 0] - [lindex $previous_place 0]) \
                + abs([lindex $place 1] - [lindex $previous_place 1])}]
        }
        set previous_place $place
    }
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
    $buffer_input disconnect
    $buffer_input connect $previous
    set last [lindex $chains $chain end]
    puts [format "scan: chain %d, %d flops, %.0f um between flops, %s to %s" $chain \
        [llength [lindex $chains $chain]] $length [[lindex $chains $chain 0] getName] [$last getName]]
}

# port buffers
# buffer_ports ran before the scan inputs had loads, and it skips inputs under case analysis, so these get
# their buffers here, before repair_design builds the enable trees.
foreach port [concat scan_en test_mode [bus_bits scan_in $chain_count]] {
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

save_stage afg_port scan
