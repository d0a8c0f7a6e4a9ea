# Fill and final database, DEF, netlist and parasitics of one level
set level $::env(LEVEL)
source flow/$level/backend.tcl
read_kit_lefs
# a level's last ECO stage (final_source in its backend.tcl; eco by default)
if {![info exists final_source]} {
    set final_source eco
}
read_db [stage_file $level $final_source]
report_cells

# Fill goes in after routing: the kit's fillers hold only the supply rails. Each gap takes the flavour of
# its neighbours' implant.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
foreach net $supply_nets {
    check_power_grid -net $net
}

save_stage $level final
write_def build/$level/final.def
write_verilog build/$level/final.v

# Extraction drops the router's patches, so it follows the database and the DEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef build/$level/final.spef
