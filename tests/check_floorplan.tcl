# Floorplan and scan targets of the placed partition: utilization, keep-outs, pin sides, macro orientation,
# chain ports and routing layers. Run: ODB=build/afg_port/place.odb openroad -exit tests/check_floorplan.tcl
# An optional BREAK script is sourced after the database is read (tests/cases/ holds the bad inputs).
source flow/afg_port/setup.tcl
read_kit_lefs
read_db $::env(ODB)
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
    source $::env(BREAK)
}

set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FLOORPLAN FAIL: $message"
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set die [$block getDieArea]

# utilization
# The core is sized for 54% from the synthesized area; placement adds buffers and taps.
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
    }
}
set utilization [expr {100.0 * $used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 52.0 || $utilization > 60.0} {
    fail [format "utilization %.1f%% outside 52%% to 60%%" $utilization]
}

# macro columns and orientation
# Every fakeram pin is on its west edge, so R0 faces west and MY faces east. The west histograms face the
# west channel from the west edge, the east ones the east channel from the east edge, and each top-k macro
# faces the channel of its engine's histogram.
set expected {
    u_engine_length  {u_hist_ram west MY u_topk_ram centre R0}
    u_engine_srcport {u_hist_ram west MY u_topk_ram centre R0}
    u_engine_dstport {u_hist_ram east R0 u_topk_ram centre MY}
    u_engine_ttl     {u_hist_ram east R0 u_topk_ram centre MY}
}
if {[llength $macros] != 8} {
    fail "[llength $macros] macros, expected 8"
}
set core_centre [expr {($core_x0 + $core_x1) / 2}]
foreach inst $macros {
    if {![regexp {^(u_engine_[a-z]+)\.(u_[a-z]+_ram)\.} [$inst getName] -> engine memory]} {
        fail "macro [$inst getName] is not inside an engine wrapper"
        continue
    }
    set place [dict get $expected $engine]
    set index [lsearch $place $memory]
    set column [lindex $place [expr {$index + 1}]]
    set orientation [lindex $place [expr {$index + 2}]]
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    if {[$inst getOrient] ne $orientation} {
        fail "[$inst getName] is [$inst getOrient], expected $orientation"
    }
    switch $column {
        west {
            if {abs($x0 - $core_x0) > 0.01} { fail "[$inst getName] is not flush with the west edge" }
        }
        east {
            if {abs($x1 - $core_x1) > 0.01} { fail "[$inst getName] is not flush with the east edge" }
        }
        centre {
            if {abs(($x0 + $x1) / 2 - $core_centre) > 2.0} { fail "[$inst getName] is not in the centre column" }
        }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "[$inst getName] placement status is [$inst getPlacementStatus], expected fixed"
    }
}

# keep-outs
# Rows stop 2 um short of every macro, so no standard cell may come nearer.
set keepout 2.0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[microns [$box xMin]] - $keepout + 0.001}]
    set x1 [expr {[microns [$box xMax]] + $keepout - 0.001}]
    set y0 [expr {[microns [$box yMin]] - $keepout + 0.001}]
    set y1 [expr {[microns [$box yMax]] + $keepout - 0.001}]
    set inside {}
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[microns [$cell xMax]] > $x0 && [microns [$cell xMin]] < $x1 &&
            [microns [$cell yMax]] > $y0 && [microns [$cell yMin]] < $y1} {
            lappend inside [$inst getName]
        }
    }
    if {[llength $inside] > 0} {
        fail "[llength $inside] cells lie in the keep-out of [$macro getName], first [lindex $inside 0]"
    }
}

# pin sides and order
set descriptor_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "port $name has no pin"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set y [expr {([microns [$shape yMin]] + [microns [$shape yMax]]) / 2}]
    set x [expr {([microns [$shape xMin]] + [microns [$shape xMax]]) / 2}]
    set layer [[$shape getTechLayer] getName]
    if {[regexp {^M([0-9])$} $layer -> number] && $number > 6} {
        fail "port $name is on $layer, above M6"
    }
    set south [expr {abs($y - [microns [$die yMin]]) < 1.0}]
    set north [expr {abs($y - [microns [$die yMax]]) < 1.0}]
    if {[string match desc_* $name]} {
        if {!$south} { fail "descriptor port $name is not on the south edge" }
        if {$name eq "desc_valid"} {
            dict set descriptor_x -1 $x
        } elseif {[regexp {^desc_data\[([0-9]+)\]$} $name -> bit]} {
            dict set descriptor_x $bit $x
        }
    } elseif {!$north} {
        fail "port $name is not on the north edge"
    }
    if {$name eq "core_clk" && abs($x - ($core_x0 + $core_x1) / 2) > 5.0} {
        fail "core_clk is not at the north centre"
    }
}
set previous -1e9
for {set bit -1} {$bit < 72} {incr bit} {
    if {![dict exists $descriptor_x $bit]} {
        fail "descriptor bit $bit has no pin"
        continue
    }
    if {[dict get $descriptor_x $bit] <= $previous} {
        fail "descriptor bit $bit is out of order"
    }
    set previous [dict get $descriptor_x $bit]
}

# scan chains
# Four chains: four chain inputs and outputs. Chain contents are checked by the shift simulation.
foreach bus {scan_in scan_out} {
    set width 0
    foreach bterm [$block getBTerms] {
        if {[string match "$bus\\\[*" [$bterm getName]]} {
            incr width
        }
    }
    if {$width != 4} {
        fail "$bus has $width bits, expected 4 chains"
    }
}

# routing layers
# Signals and supply stay on M6 and below; the flow's layer setting must say the same.
if {![regexp {^M2-M6$} $signal_layers]} {
    fail "signal layers are $signal_layers, expected M2-M6"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [regexp {^M([0-9])$} [$layer getName] -> number] && $number > 6} {
                fail "supply net [$net getName] has a shape on [$layer getName]"
                break
            }
        }
    }
}

if {$failures > 0} {
    puts "FLOORPLAN FAIL: $failures problems"
    exit 1
}
puts "FLOORPLAN PASS"
