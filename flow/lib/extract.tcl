# Parasitics of one level's stage database, in a session of their own: extract_parasitics drops the router's
# patches from the database it reads, which must therefore never be saved afterwards.
set level $::env(LEVEL)
set stage $::env(STAGE)
source flow/$level/setup.tcl
read_kit_lefs
read_db [stage_file $level $stage]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef build/$level/$stage.spef
