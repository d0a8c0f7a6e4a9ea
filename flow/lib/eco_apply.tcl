# Flavour swaps of an ECO, made on the routed (SOURCE=route) or rerouted (SOURCE=eco) database so that every
# wire stays
set level $::env(LEVEL)
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
source flow/$level/setup.tcl
read_kit_lefs
read_db [stage_file $level $::env(SOURCE)]

set block [ord::get_db_block]
set db [ord::get_db]
set channel [open build/$level/${eco_stage}_swaps.txt]
set count 0
foreach line [split [read $channel] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $channel
puts "eco: $count flavour swaps made"

save_stage $level $eco_stage
