# Detailed route of one level
set level $::env(LEVEL)
source flow/$level/backend.tcl
read_kit_lefs
read_db [stage_file $level groute]

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -droute_end_iter 64 -output_drc build/$level/droute_drc.rpt -verbose 1

save_stage $level route
