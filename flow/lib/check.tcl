# Flow checks on a placed level in one timing mode: constraints, placement, supply
set level $::env(LEVEL)
source flow/$level/setup.tcl
open_stage $level place
read_sdc $::env(SDC)

set_kit_rc
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
puts $setup_report

check_placement -verbose

foreach net $supply_nets {
    check_power_grid -net $net
}

if {[string trim $setup_report] ne ""} {
    error "check_setup found unconstrained or unclocked items in $::env(SDC)"
}
