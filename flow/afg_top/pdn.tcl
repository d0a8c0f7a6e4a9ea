# afg_top power grid: VDD_AO for the top logic, VDD_SW over the partitions, VSS common
source flow/afg_top/setup.tcl
open_stage afg_top floorplan

# The partitions' rule comes first, because global_connect keeps the first rule that matches a pin.
add_global_connection -net VDD_SW -inst_pattern {^u_port[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AO -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_AO -ground VSS -secondary_power VDD_SW

# Above M6 each region carries only the rails it draws: VDD_SW and VSS over the partitions, VDD_AO and VSS
# over the strips and channels. M7 and M9 straps stand 6.864 um apart, a twentieth of the partition pitch, so
# every partition and every channel sees the same pattern and the VSS straps of both grids line up.
set strap_pitch 6.864
set partition_x {}
foreach port {0 1} {
    lappend partition_x [lindex [[[ord::get_db_block] findInst u_port$port] getLocation] 0]
}
set partition_pitch [ord::dbu_to_microns [expr {[lindex $partition_x 1] - [lindex $partition_x 0]}]]
if {abs($partition_pitch / $strap_pitch - round($partition_pitch / $strap_pitch)) > 1e-6} {
    error "partition pitch $partition_pitch um is not a multiple of the strap pitch $strap_pitch um"
}

# top logic
# M8 and M9 straps are as wide as the deck allows (2 um at most, 1 um apart). Over the partitions the
# partition grid replaces M7 to M9, so the top's straps remain in the strips and channels, each channel
# holding a VDD_AO and a VSS strap on M7 and M9 and pieces of both on M8. The south strip has one M8 strap
# of each rail along the die, fed from every channel, for its descriptor buffers.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD_AO VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD_AO VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.888 -pitch $strap_pitch -offset 6.0 -nets {VDD_AO VSS}
add_pdn_stripe -grid top -layer M8 -width 1.2 -spacing 1.0 -pitch $strap_pitch -offset 0.6 -number_of_straps 1 \
    -nets {VDD_AO VSS}
add_pdn_stripe -grid top -layer M8 -width 1.96 -spacing 1.0 -pitch $strap_pitch -offset 7.054 -nets {VDD_AO VSS}
add_pdn_stripe -grid top -layer M9 -width 1.96 -spacing 1.472 -pitch $strap_pitch -offset 4.284 -nets {VDD_AO VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the rule asks 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Default V8 arrays break the kit's wire rules.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Each partition's M6 supply straps take vias from the M7 VDD_SW and VSS straps that cross them. The straps
# start with VSS at the partition's edge so that they continue the top's straps, VSS on VSS and VDD_SW in line
# with VDD_AO.
define_pdn_grid -name partitions -macro -cells afg_port -voltage_domains CORE -grid_over_boundary \
    -starts_with GROUND
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 2.888 -pitch $strap_pitch -offset 2.58 \
    -nets {VSS VDD_SW}
add_pdn_stripe -grid partitions -layer M8 -width 1.96 -spacing 1.472 -pitch $strap_pitch -offset 1.5 \
    -nets {VSS VDD_SW}
add_pdn_stripe -grid partitions -layer M9 -width 1.96 -spacing 1.472 -pitch $strap_pitch -offset 2.58 \
    -nets {VSS VDD_SW}
# Default V6 arrays stand 34 nm apart where the rule asks 45.
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

pdngen

set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
proc m9_straps {net_name} {
    set straps {}
    foreach wire [[$::block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $::m9} {
                lappend straps $box
            }
        }
    }
    return $straps
}

# VDD_SW joins
# Each partition's VDD_SW straps would otherwise form an island. Every third partition M8 VDD_SW strap is
# continued across the channel to the same strap of the next partition, and the top's channel M8 straps and
# their vias are taken out where they would stand closer than 1 um to it.
set m8 [[ord::get_db_tech] findLayer M8]
set clearance [ord::microns_to_dbu 1.0]
set overlap [ord::microns_to_dbu 1.0]
set partitions [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "afg_port"} { continue }
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]

proc via_layers {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set vdd_sw_wire [lindex [[$block findNet VDD_SW] getSWires] 0]
set sw_straps {}
foreach wire [[$block findNet VDD_SW] getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m8} {
            lappend sw_straps $box
        }
    }
}
set sw_joins 0
set removed 0
for {set index 1} {$index < [llength $partitions]} {incr index} {
    lassign [lindex $partitions [expr {$index - 1}]] left_x0 left_y0 left_x1 left_y1
    lassign [lindex $partitions $index] right_x0 right_y0 right_x1 right_y1
    set left_straps {}
    foreach box $sw_straps {
        if {[$box xMin] >= $left_x0 && [$box xMax] <= $left_x1 && [$box yMin] >= $left_y0 && [$box yMax] <= $left_y1} {
            lappend left_straps $box
        }
    }
    set left_straps [lsort -integer -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $left_straps]
    set count 0
    foreach inner $left_straps {
        if {[incr count] % 3 != 2} {
            continue
        }
        set right ""
        foreach box $sw_straps {
            if {[$box yMin] == [$inner yMin] && [$box yMax] == [$inner yMax] && [$box xMin] >= $right_x0 && [$box xMax] <= $right_x1} {
                set right $box
            }
        }
        if {$right eq ""} {
            error "no VDD_SW strap of the next partition at y [ord::dbu_to_microns [$inner yMin]]"
        }
        set y0 [expr {[$inner yMin] - $clearance}]
        set y1 [expr {[$inner yMax] + $clearance}]
        foreach net_name {VDD_AO VSS} {
            foreach wire [[$block findNet $net_name] getSWires] {
                foreach box [$wire getWires] {
                    if {[$box xMax] <= $left_x1 || [$box xMin] >= $right_x0 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
                        continue
                    }
                    if {[$box isVia]} {
                        if {"M8" ni [via_layers $box]} {
                            continue
                        }
                    } elseif {[$box getTechLayer] ne $m8} {
                        continue
                    } elseif {[$box xMin] < $left_x1 - $overlap || [$box xMax] > $right_x0 + $overlap} {
                        error "$net_name M8 strap at y [ord::dbu_to_microns [$box yMin]] runs past the channel"
                    }
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
        odb::dbSBox_create $vdd_sw_wire $m8 [expr {[$inner xMax] - $overlap}] [$inner yMin] \
            [expr {[$right xMin] + $overlap}] [$inner yMax] STRIPE
        incr sw_joins
    }
}
puts "VDD_SW joins on M8: $sw_joins, top shapes removed: $removed"

# VSS joins
# pdngen keeps each grid's straps clear of the other's area, so the VSS straps of a partition would meet the
# top's only through the partition. Each partition VSS strap on M9 is continued to the top's VSS strap in line
# with it in the north and south strips.
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "afg_port"} {
        lappend partition_boxes [$inst getBBox]
    }
}
set vss_straps [m9_straps VSS]
set vss_wire [lindex [[$block findNet VSS] getSWires] 0]
set joins 0
foreach partition $partition_boxes {
    foreach inner $vss_straps {
        if {[$inner xMin] < [$partition xMin] || [$inner xMax] > [$partition xMax] || [$inner yMin] < [$partition yMin]} {
            continue
        }
        foreach outer $vss_straps {
            if {[$outer xMin] != [$inner xMin] || [$outer xMax] != [$inner xMax] || $outer eq $inner} {
                continue
            }
            if {[$outer yMin] >= [$partition yMax]} {
                odb::dbSBox_create $vss_wire $m9 [$inner xMin] [$inner yMin] [$inner xMax] [$outer yMax] STRIPE
                incr joins
            } elseif {[$outer yMax] <= [$partition yMin]} {
                odb::dbSBox_create $vss_wire $m9 [$inner xMin] [$outer yMin] [$inner xMax] [$inner yMax] STRIPE
                incr joins
            }
        }
    }
}
puts "VSS joins on M9: $joins"

# VDD_SW pins
# The partition grid makes no pins, so the VDD_SW straps on M9 become the net's pins here.
set vdd_sw [$block findNet VDD_SW]
set port [$block findBTerm VDD_SW]
if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $vdd_sw VDD_SW]
}
$port setSigType POWER
$port setIoType INOUT
set pin [odb::dbBPin_create $port]
foreach box [m9_straps VDD_SW] {
    odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
$pin setPlacementStatus FIRM

foreach net $supply_nets {
    check_power_grid -net $net
}

save_stage afg_top pdn
