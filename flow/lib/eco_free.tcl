# Wires off the nets of a cell whose pin the ECO's detailed route found without an access point
set level $::env(LEVEL)
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
source flow/$level/backend.tcl
read_kit_lefs
read_db [stage_file $level ${eco_stage}_groute]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set inst [$block findInst $::env(INSTANCE)]
if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $::env(INSTANCE)]]
}
if {$inst eq "NULL"} {
    error "eco: no cell $::env(INSTANCE)"
}

global_route -start_incremental
foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: [$net getName] of [$inst getName] to reroute"
    }
}
global_route -end_incremental -allow_congestion

save_stage $level ${eco_stage}_groute
