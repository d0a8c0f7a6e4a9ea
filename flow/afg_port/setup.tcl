# afg_port settings
source flow/lib/kit.tcl

set main_sdc constraints/afg_port.func.sdc
set supply_nets {VDD VSS}

# signals and supply stay on M6 and below
set signal_layers M2-M6
set clock_layers M4-M6
