# Power intent of afg_top
upf_version 2.1

# Names follow the synthesized top netlist, which flattens the top's own hierarchy and joins its levels with dots.
# The clamp enable iso_n[0] of the RTL is therefore u_clamp0.enable here.

# supply ports and nets
create_supply_port VDD_AO
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD_AO
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# always-on top
create_power_domain PD_TOP -elements {.}
set_domain_supply_net PD_TOP -primary_power_net VDD_AO -primary_ground_net VSS

# partitions
# Each partition has a domain of its own because each has its own clamp enable. All eight sit on VDD_SW, which the
# board regulator switches. They switch together, and the block contains no power switch.
create_power_domain PD_PORT0 -elements {u_port0}
create_power_domain PD_PORT1 -elements {u_port1}
create_power_domain PD_PORT2 -elements {u_port2}
create_power_domain PD_PORT3 -elements {u_port3}
create_power_domain PD_PORT4 -elements {u_port4}
create_power_domain PD_PORT5 -elements {u_port5}
create_power_domain PD_PORT6 -elements {u_port6}
create_power_domain PD_PORT7 -elements {u_port7}

set_domain_supply_net PD_PORT0 -primary_power_net VDD_SW -primary_ground_net VSS
set_domain_supply_net PD_PORT1 -primary_power_net VDD_SW -primary_ground_net VSS
set_domain_supply_net PD_PORT2 -primary_power_net VDD_SW -primary_ground_net VSS
set_domain_supply_net PD_PORT3 -primary_power_net VDD_SW -primary_ground_net VSS
set_domain_supply_net PD_PORT4 -primary_power_net VDD_SW -primary_ground_net VSS
set_domain_supply_net PD_PORT5 -primary_power_net VDD_SW -primary_ground_net VSS
set_domain_supply_net PD_PORT6 -primary_power_net VDD_SW -primary_ground_net VSS
set_domain_supply_net PD_PORT7 -primary_power_net VDD_SW -primary_ground_net VSS

# partition outputs in clamp bit order
set outputs {}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend outputs "exp_data\[$bit\]"
}
lappend outputs exp_valid exp_last init_done mbist_done mbist_fail
for {set bit 0} {$bit < 4} {incr bit} {
    lappend outputs "scan_out\[$bit\]"
}

# isolation
# The clamps are AND2 cells of afg_clamp in the RTL, one per partition output on the always-on side. -instance maps
# every output onto its clamp, and no cell is inserted. Because test_mode also holds the enable high, test mode must
# only be used with VDD_SW on.
foreach port {0 1 2 3 4 5 6 7} {
    set clamps {}
    set bit 0
    foreach output $outputs {
        lappend clamps [list "u_clamp$port.g_bit\[$bit\].u_and" "u_port$port/$output"]
        incr bit
    }
    set_isolation iso_port$port -domain PD_PORT$port \
        -applies_to outputs \
        -location parent \
        -clamp_value 0 \
        -isolation_signal u_clamp$port.enable \
        -isolation_sense low \
        -isolation_power_net VDD_AO \
        -isolation_ground_net VSS \
        -instance $clamps
}

# supply states at the kit's SS, TT and FF voltages
add_port_state VDD_AO -state {ON 0.63 0.70 0.77}
add_port_state VDD_SW -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0}

# power states
create_pst afg_top_pst -supplies {VDD_AO VDD_SW VSS}
add_pst_state ALL_ON -pst afg_top_pst -state {ON ON GND}
add_pst_state PORTS_OFF -pst afg_top_pst -state {ON OFF GND}
