# afg_top hand-off views: timing model of one mode and corner a session, with the LEF and the mode's SDC
source flow/afg_top/setup.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting MODE func]
set corner [setting CORNER SS]
set out [setting VIEWS_OUT build/views]
set top_odb [setting VIEWS_TOP_ODB build/afg_top/final.odb]
set top_spef [string map [list CORNER $corner] [setting VIEWS_TOP_SPEF build/signoff/afg_top/parasitics/CORNER.spef]]
set level_lefs [setting VIEWS_PORT_LEF build/afg_port/afg_port.lef]
if {$mode ni {func shift} || $corner ni {SS TT FF}} {
    error "MODE must be func or shift and CORNER one of SS TT FF, not $mode and $corner"
}
# The shift model reads the partition's shift views, as the top's sign-off does in its shift corners.
set level_libs [setting VIEWS_PORT_LIB [dict get {func build/afg_port/afg_port_CORNER.lib
    shift build/afg_port/afg_port_shift_CORNER.lib} $mode]]
file mkdir $out/lib $out/lef $out/sdc

read_kit_lefs
read_kit_liberty $corner
read_db $top_odb
read_spef $top_spef

# write_timing_model adds the clock driver's delay to every arc, so the model is written without a driving
# cell on the clock ports. The data inputs keep theirs, so each input arc holds the driver that the SDC
# assumes. The SDC handed off keeps the clock drivers, so they are set again before it is written.
rename set_driving_cell kit_set_driving_cell
set clock_drivers {}
proc set_driving_cell {args} {
    set options [lrange $args 0 end-1]
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] in {core_clk host_clk}} {
            lappend ::clock_drivers [concat $options [list [get_ports [get_full_name $port]]]]
        } else {
            lappend ports $port
        }
    }
    if {[llength $ports]} {
        kit_set_driving_cell {*}$options $ports
    }
}
set ::clock_tree_built 1
read_sdc constraints/afg_top.$mode.sdc
rename set_driving_cell {}
rename kit_set_driving_cell set_driving_cell

# OpenSTA passes no rising edge through a clock gate whose enable or test enable is held at 1, so in shift the
# partitions would be unclocked and their chains missing from the model. Such pins are made don't-care.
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
puts "views: [llength $held] clock gate enables held at 1 made don't-care"

# timing model
write_timing_model -library_name afg_top_${mode}_$corner -cell_name afg_top $out/lib/afg_top_${mode}_$corner.lib

# SDC with the clock drivers restored, and the reference registers by name
# The don't-care enables above are a workaround of this timer, so they are left out of the SDC.
if {$corner eq "SS"} {
    foreach arguments $clock_drivers {
        set_driving_cell {*}$arguments
    }
    set sdc $out/sdc/afg_top.$mode.sdc
    write_sdc -no_timestamp $sdc
    set stream [open $sdc]
    set lines [split [read $stream] "\n"]
    close $stream
    set lines [lsearch -all -inline -not -glob $lines "set_logic_dc *"]
    set stream [open $sdc w]
    puts -nonewline $stream [join $lines "\n"]
    close $stream
}

# abstract
# The grid makes a supply pin wherever a rail or strap meets the die edge, down to M1. Those below M8 are
# dropped in this session only, so the abstract offers supply on M8 and M9 and blocks every layer below.
if {$mode eq "func" && $corner eq "SS"} {
    foreach net $supply_nets {
        set bterm [[ord::get_db_block] findBTerm $net]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] < 8} {
                    odb::dbBox_destroy $box
                }
            }
        }
    }
    write_abstract_lef -bloat_occupied_layers $out/lef/afg_top.lef
}
