# Timing ECO of one level on its routed database: repair on extracted parasitics, then reroute what moved.
# ROUND=repair (the default) reads the routed database; ROUND=swap reads the rerouted ECO database and makes
# setup swaps within each cell's footprint only, since the reroute changes the wires that the repair timed.
set level $::env(LEVEL)
set round [expr {[info exists ::env(ROUND)] ? $::env(ROUND) : "repair"}]
set source_stage [dict get {repair route swap eco} $round]
source flow/$level/backend.tcl
open_stage_corners $level $source_stage
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# The routed database's parasitics come from a session of their own (flow/lib/extract.tcl), since extraction
# drops the router's patches from the database that it reads. The kit has one set of extraction rules, read
# into both corners.
foreach corner {slow fast} {
    read_spef -corner $corner build/$level/$source_stage.spef
}
report_corners

# connectivity before
# A net is rerouted when a pin joins or leaves it, or when a cell on it moves or changes size. A swap between
# the kit's flavours keeps the layout of every pin, so it needs no new wire.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
    return $name
}

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] [$inst getLocation]]
    }
    return [lsort $pins]
}

set before {}
set routed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set before [$net getName] [net_signature $net]
    if {[$net getWire] ne "NULL"} {
        dict set routed [$net getName] 1
    }
}

# repair
# Setup is repaired by resizing and flavour swaps only, without new buffers, so that few wires change. Slew and
# hold are repaired only where they miss. Cells that were there before are locked while new and resized ones
# are legalised.
set late_nets {}
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [footprint [$inst getMaster]] [[$inst getMaster] getName]]
}
global_route -start_incremental
# ECO_SLEW_MARGIN (percent) repairs slew that lies within that much of the limit, since sign-off's extraction
# reads some wires longer than the flow's. ECO_SETUP_BUFFERS=1 lets setup repair add buffers, for a level whose
# last misses are long wires rather than slow cells; the new buffers are legalised and routed like hold buffers.
# ECO_SETUP_MARGIN (ps, default 3) allows for the reroute, which changes the wires that the repair timed.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 3}]
# ECO_HOLD_MARGIN (ps, default 0) allows for the reroute of the new hold buffers, whose nets the repair times on
# estimates only.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set setup_moves {-match_cell_footprint -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal}
if {[info exists ::env(ECO_SETUP_BUFFERS)] && $::env(ECO_SETUP_BUFFERS) eq "1"} {
    set setup_moves {-skip_gate_cloning -skip_pin_swap -skip_buffer_removal}
}
if {$round eq "repair"} {
    puts "eco: slew margin $slew_margin%, setup margin $setup_margin ps, hold margin $hold_margin ps, setup moves $setup_moves"
    # a level's own clock trims, ahead of the repair so that it times the new arrivals (ECO_CLOCK, a script)
    if {[info exists ::env(ECO_CLOCK)]} {
        source $::env(ECO_CLOCK)
    }
    repair_design -slew_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_moves
    repair_timing -hold -hold_margin $hold_margin

    # slew at load pins
    # The resizer judges slew at the driver, so a routed net with a long detour can pass it and still reach a
    # load over the limit: T10's net6970 had 38 ps at its BUFx10 and 331 ps at its farthest AO21 input at FF,
    # over 33 fF of wire in a box of 30 by 35 um. Buffering such loads here crashed insert_buffer, so these nets
    # are routed again instead.
    set slew_limit [expr {320.0 * (1.0 - $slew_margin / 100.0)}]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [$iterm getName]]
            if {[$iterm isInputSignal] && [llength $pin] && [get_property $pin slew_max] > $slew_limit} {
                dict set late_nets [$net getName] 1
                break
            }
        }
    }
    puts "eco: [dict size $late_nets] nets with a load over [format %.0f $slew_limit] ps, to be routed again"
} else {
    # -match_cell_footprint still sizes cells up, across footprints, so the swap round names its only move.
    # -sequence does not stop pin swaps, which change a net's pins and which the check below does not see:
    # on the top's T5 run the round reported +0.54 ps from one pin swap that was never made.
    repair_timing -setup -setup_margin 3 -repair_tns 100 -sequence vt_swap -skip_pin_swap
}

# Flavour swaps alone need no routing. The resizer drops the wires of a swapped cell's nets all the same, so
# the swaps are written out and made on the routed database in a new session (flow/lib/eco_apply.tcl).
set swaps {}
set other 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        incr other
        continue
    }
    incr kept
    if {[lindex [dict get $placed $name] 0] ne [footprint [$inst getMaster]]} {
        incr other
    } elseif {[lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} {
        lappend swaps [list $name [[$inst getMaster] getName]]
    }
}
incr other [expr {[dict size $placed] - $kept}]
puts "eco: round $round, [llength $swaps] flavour swaps, $other other changes"
if {$other != 0 && $round eq "swap"} {
    error "eco: the swap round changed $other cells other than by flavour"
}
if {$other == 0 && ![dict size $late_nets]} {
    set channel [open build/$level/eco_swaps.txt w]
    foreach swap $swaps {
        puts $channel $swap
    }
    close $channel
    report_corners
    exit
}

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [footprint [$inst getMaster]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set same [expr {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]
        && ![dict exists $late_nets $name]}]
    # Repair moves that are tried and taken back leave a net as it was but without its wire.
    if {$same && ([$net getWire] ne "NULL" || ![dict exists $routed $name])} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets to reroute"
global_route -end_incremental -allow_congestion -congestion_report_file build/$level/eco_congestion.rpt

# The detailed route runs in sessions of its own (flow/lib/eco_route.sh), since a second detailed_route in one
# session starts from a broken state.
save_stage $level eco_groute
