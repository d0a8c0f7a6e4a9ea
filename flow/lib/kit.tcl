# ASAP7 views and stage helpers shared by both levels

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set flavours {LVT RVT SLVT}

# views of hardened blocks that a level adds; CORNER in a Liberty path is the corner read
set level_lefs {}
set level_libs {}

proc read_kit_lefs {} {
    global kit_dir
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach tag {L R SL} {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_64x256} {
        read_lef $kit_dir/lef/$macro.lef
    }
    foreach lef $::level_lefs {
        read_lef $lef
    }
}

# Cell Liberty first, so the session takes its units (ps, fF).
proc read_kit_liberty {corner} {
    global kit_dir flavours
    set lib_dir $kit_dir/lib/NLDM
    source $kit_dir/liberty_suppressions.tcl
    foreach vt $flavours {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram7_64x256.lib
    foreach lib $::level_libs {
        read_liberty [string map [list CORNER $corner] $lib]
    }
}

proc set_kit_rc {} {
    global kit_dir
    source $kit_dir/setRC.tcl
}

proc make_kit_tracks {} {
    global kit_dir
    source $kit_dir/openRoad/make_tracks.tcl
}

# Pins in the given order along one edge, one track pitch multiple apart, starting at x (south, north) or y.
proc place_pin_row {names edge start step} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set position $start
    foreach name $names {
        switch $edge {
            south { set location [list $position [ord::dbu_to_microns [$die yMin]]] }
            north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
        }
        place_pin -pin_name $name -layer M5 -location $location -pin_size {0.024 0.384} -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    return $position
}

# Bus bits as port names, least significant first
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc stage_file {level stage} {
    return build/$level/$stage.odb
}

proc open_stage {level stage} {
    read_kit_lefs
    read_kit_liberty SS
    read_db [stage_file $level $stage]
}

proc save_stage {level stage} {
    write_db [stage_file $level $stage]
}

# Cell count, area and flavour mix of the standard cells; utilization counts cells, taps and macros
proc report_cells {} {
    set block [ord::get_db_block]
    set count 0
    set area 0.0
    set macro_area 0.0
    set taps 0
    set tap_area 0.0
    array set by_flavour {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $cell_area}]
            continue
        }
        if {[string match TAPCELL* [$master getName]]} {
            incr taps
            set tap_area [expr {$tap_area + $cell_area}]
            continue
        }
        incr count
        set area [expr {$area + $cell_area}]
        if {[regexp {_75t_(SL|L|R)$} [$master getName] -> tag]} {
            incr by_flavour($tag)
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    puts [format "cells %d (taps %d apart), cell area %.1f um2, macro area %.1f um2" $count $taps $area $macro_area]
    puts [format "flavours: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $by_flavour(L) $by_flavour(R) $by_flavour(SL) \
        [expr {100.0 * $by_flavour(SL) / max($count, 1)}]]
    puts [format "core %.2f x %.2f um, utilization %.1f%%" [ord::dbu_to_microns [$core dx]] \
        [ord::dbu_to_microns [$core dy]] [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}]]
}
