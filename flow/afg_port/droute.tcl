# afg_port detailed route
source flow/afg_port/backend.tcl
read_kit_lefs
read_db [stage_file afg_port groute]

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -droute_end_iter 64 -output_drc build/afg_port/droute_drc.rpt -verbose 1

save_stage afg_port route
