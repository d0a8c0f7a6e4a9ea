# Global route of one level, and repair on its parasitics
set level $::env(LEVEL)
source flow/$level/backend.tcl
open_stage_corners $level cts
set ::clock_tree_built 1
read_sdc $flow_sdc

set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use $dont_use_cells

global_route -congestion_iterations 50 -congestion_report_file build/$level/groute_congestion.rpt -verbose

# timing on global-route parasitics
estimate_parasitics -global_routing
report_corners

# repair
# Extracted after detailed routing, the worst setup path lost 23 ps and the worst hold path 10 ps against
# these parasitics, so the margins here cover that.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 25 -repair_tns 100
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental -congestion_report_file build/$level/groute_congestion_repair.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_cells
report_design_area
report_clock_skew
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -scenes fast

save_stage $level groute
