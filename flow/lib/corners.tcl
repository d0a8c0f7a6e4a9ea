# Both corners in one session, for repair at the slow and the fast corner together

proc open_stage_corners {level stage} {
    global kit_dir flavours
    read_kit_lefs
    define_corners slow fast
    set lib_dir $kit_dir/lib/NLDM
    source $kit_dir/liberty_suppressions.tcl
    foreach {corner tag} {slow SS fast FF} {
        foreach vt $flavours {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        # fakeram views are typical only and serve both corners
        read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
        read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
        foreach lib $::level_libs {
            read_liberty -corner $corner [string map [list CORNER $tag] $lib]
        }
    }
    read_db [stage_file $level $stage]
}

# Worst setup and hold slack at each corner, in ps
proc report_corners {} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "corner %s: worst setup slack %.2f ps, worst hold slack %.2f ps" $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    report_tns -max
    report_tns -min
}
