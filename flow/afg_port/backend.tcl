# afg_port settings from scan insertion to the final views
source flow/afg_port/setup.tcl
source flow/lib/corners.tcl

set flow_sdc constraints/afg_port.flow.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
