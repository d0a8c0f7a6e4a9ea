# afg_top settings
source flow/lib/kit.tcl

set level_lefs build/afg_port/afg_port.lef
set level_libs build/afg_port/afg_port_CORNER.lib

set main_sdc constraints/afg_top.func.sdc
set supply_nets {VDD_AO VDD_SW VSS}

# signals to M7; M8 and M9 carry supply only
set signal_layers M2-M7
set clock_layers M4-M7
