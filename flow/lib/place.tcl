# Global placement, port buffers, electrical repair and legalisation of one level
set level $::env(LEVEL)
source flow/$level/setup.tcl
open_stage $level pdn
read_sdc $main_sdc

set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

global_placement -density 0.60 -timing_driven -routability_driven

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_cells
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded

save_stage $level place
