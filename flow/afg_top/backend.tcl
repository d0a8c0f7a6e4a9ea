# afg_top settings from scan insertion to the final database
source flow/afg_top/setup.tcl
source flow/lib/corners.tcl

set flow_sdc constraints/afg_top.flow.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# the last ECO stage, which flow/lib/final.tcl reads (Makefile: the second ECO, eco2)
set final_source eco2
