# afg_top flow constraints (ps, fF)

source constraints/afg_top.func.sdc

# The flow leaves the test inputs free, so that the enable trees get electrical repair and the shift paths get
# hold repair together with the functional ones. Sign-off's modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
