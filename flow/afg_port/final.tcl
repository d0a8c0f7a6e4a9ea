# afg_port fill and final database, DEF, netlist and parasitics
source flow/afg_port/backend.tcl
read_kit_lefs
read_db [stage_file afg_port route]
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

save_stage afg_port final
write_def build/afg_port/final.def
write_verilog build/afg_port/final.v

# Extraction drops the router's patches, so it follows the database and the DEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef build/afg_port/final.spef
