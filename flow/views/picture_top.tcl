# afg_top layout picture: the shapes to draw, as a table
source flow/afg_top/setup.tcl
read_kit_lefs
read_db $::env(ODB)
set block [ord::get_db_block]

set table [open $::env(PICTURE_CSV) w]
puts $table "kind,name,x0,y0,x1,y1"
proc row {kind name x0 y0 x1 y1} {
    puts $::table [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $name [ord::dbu_to_microns $x0] \
        [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}
proc box_row {kind name box} {
    row $kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

box_row die [$block getName] [$block getDieArea]

# partitions and their macros
# The top sees the partition as an abstract, so the macros are taken from the partition's own database.
set port_db [odb::dbDatabase_create]
odb::read_db $port_db $::env(PORT_ODB)
set port_block [[$port_db getChip] getBlock]
if {[$port_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
    error "partition and top databases differ in units"
}
set macros {}
foreach inst [$port_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "afg_port"} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        error "[$inst getName] is placed [$inst getOrient], the macros are drawn for R0 only"
    }
    box_row partition [$inst getName] [$inst getBBox]
    lassign [$inst getLocation] x y
    foreach macro $macros {
        lassign $macro master x0 y0 x1 y1
        row macro $master [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    }
}

# top cells by unit
# Synthesis flattened the top and numbered most of its gates, so a cell without a unit in its name takes the
# unit of the nearest named cell through the netlist. Clock nets and nets of more than 16 pins are not followed,
# because they would hand one unit to everything they reach.
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set is_cell($inst) 1
    lappend cells $inst
    if {[regexp {^([^.]+)\.} [string map {\\ ""} [$inst getName]] -> unit]} {
        set unit_of($inst) $unit
    }
}
set frontier [array names unit_of]
while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[info exists is_cell($neighbour)] && ![info exists unit_of($neighbour)]} {
                    set unit_of($neighbour) $unit_of($inst)
                    lappend next $neighbour
                }
            }
        }
    }
    set frontier $next
}
foreach inst $cells {
    box_row cell [expr {[info exists unit_of($inst)] ? $unit_of($inst) : ""}] [$inst getBBox]
}

# clock trunk and branch heads
# Routed nets are drawn as wire centre lines, otherwise each buffer gets a line from its driver.
set clock_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^clk_(trunk|branch)} [$inst getName]]} {
        continue
    }
    box_row clock_buffer [$inst getName] [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            dict set clock_nets [$net getName] $net
        } elseif {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            set from [expr {$driver ne "NULL" ? [$driver getBBox] : [[lindex [$net getBTerms] 0] getBBox]}]
            row clock_line [$net getName] {*}[centre $from] {*}[centre [$inst getBBox]]
        }
    }
}
dict for {name net} $clock_nets {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne {} && $last ne $point} {
                row clock_wire $name {*}$last {*}$point
            }
            set last $point
        }
    }
}

close $table
puts "picture: [llength $cells] cells, [dict size $clock_nets] routed clock nets written to $::env(PICTURE_CSV)"
