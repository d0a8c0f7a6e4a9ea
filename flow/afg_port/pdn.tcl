# afg_port power grid: M1 and M2 rails, M5 and M6 straps, M6 pins
source flow/afg_port/setup.tcl
open_stage afg_port floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# The M6 straps are the partition's supply pins and run across the whole width, so the top's M7 straps can
# meet every one of them wherever it crosses.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Every rail has a via stack at most 2.7 um away. The offset puts a pair just inside each row end beside a
# macro (rows run 18.738 to 43.956 and 81.27 to 106.542 um there): a strap that straddles a row end gets no
# stack, and the cells at that end then hung 5 um off the grid.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# fakeram supply pins are M4 rails across the macro; the M5 straps run over the macros and drop onto them.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram7_64x256} -halo {2 2 2 2} \
    -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage afg_port pdn
