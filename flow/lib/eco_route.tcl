# Detailed route of an ECO's changed nets on its globally routed database
set level $::env(LEVEL)
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
source flow/$level/backend.tcl
read_kit_lefs
read_db [stage_file $level ${eco_stage}_groute]

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -droute_end_iter 64 -output_drc build/$level/${eco_stage}_drc.rpt -verbose 1

save_stage $level $eco_stage
