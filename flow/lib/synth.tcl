# Yosys synthesis to ASAP7 at the slow corner
yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow-corner Liberty in three flavours. LVT comes first, so it gives the flops and the tie cells.
set flavours {LVT RVT SLVT}
set cell_libs {}
foreach vt $flavours {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib]

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The rest is the kit's own dont-use list.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
    lappend dont_use -dont_use $pattern
}

set liberty_args {}
foreach lib [concat $cell_libs $macro_libs] {
    lappend liberty_args -liberty $lib
}

# cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL, with hardened blocks as black boxes
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set blackbox_args {}
foreach module $blackboxes {
    lappend blackbox_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --top $design {*}$blackbox_args {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $design

# A hardened block is instantiated with its default parameters, which the netlist reader of the place and
# route tool cannot parse, so they are dropped from its instances.
foreach module $blackboxes {
    foreach parameter [expr {[info exists ::env(BLACKBOX_PARAMETERS)] ? $::env(BLACKBOX_PARAMETERS) : ""}] {
        setparam -unset $parameter t:$module
    }
}

# generic synthesis
synth -top $design -flatten -noabc
opt_clean -purge

# Flop cells take the name of the register they hold, so floorplan and scan scripts can find them.
yosys rename -wire -suffix _reg t:\$_*DFF*

# Adders stay generic gates here: ABC maps them faster than the kit's full-adder cells.
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
opt

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

set abc_script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
abc -D $::env(ABC_DELAY_TARGET) -script $abc_script -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use

# clean-up and constants
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
