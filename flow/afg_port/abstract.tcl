# afg_port views for the top: abstract LEF and one Liberty corner per session
source flow/afg_port/setup.tcl
set corner $::env(CORNER)

read_kit_lefs
read_kit_liberty $corner
read_db [stage_file afg_port final]

# write_timing_model adds the clock port's driving cell to every arc, so the views are written without it.
rename set_driving_cell kit_set_driving_cell
proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ne "core_clk"} {
            lappend ports $port
        }
    }
    kit_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_spef build/afg_port/final.spef
read_sdc $main_sdc

# mean register clock latency, which the top's tree balances its own registers against
set channel [open build/afg_port/afg_port_$corner.latency w]
puts $channel [format %.2f [mean_clock_arrival core_clk]]
close $channel

write_timing_model -library_name afg_port_$corner -cell_name afg_port build/afg_port/afg_port_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers build/afg_port/afg_port.lef
}
