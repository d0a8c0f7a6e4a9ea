include = ["signoff/afg_top.limits.toml", "signoff/afg_top.power.toml"]
design = "designs/afg_top.json"
# The top holds eight hardened partitions, and its drc and power runs take several times a block's.
patience = 2

[files]
synth = "build/afg_top/synth.v"
odb = "build/afg_top/final.odb"
gds = "build/afg_top/afg_top.gds"

# The configuration receiver keeps only the bits that some register takes, index[5:0] and value[16:0]. The
# reserved field [47:32], index[7:6] and value[31:17] are ignored (interface, Configuration stream).
[[allow]]
what = "unread_input"
names = [
    "cfg_tdata[17]", "cfg_tdata[18]", "cfg_tdata[19]", "cfg_tdata[20]", "cfg_tdata[21]", "cfg_tdata[22]",
    "cfg_tdata[23]", "cfg_tdata[24]", "cfg_tdata[25]", "cfg_tdata[26]", "cfg_tdata[27]", "cfg_tdata[28]",
    "cfg_tdata[29]", "cfg_tdata[30]", "cfg_tdata[31]", "cfg_tdata[32]", "cfg_tdata[33]", "cfg_tdata[34]",
    "cfg_tdata[35]", "cfg_tdata[36]", "cfg_tdata[37]", "cfg_tdata[38]", "cfg_tdata[39]", "cfg_tdata[40]",
    "cfg_tdata[41]", "cfg_tdata[42]", "cfg_tdata[43]", "cfg_tdata[44]", "cfg_tdata[45]", "cfg_tdata[46]",
    "cfg_tdata[47]", "cfg_tdata[54]", "cfg_tdata[55]"
]
reason = "reserved and unused bits of the configuration beat, which the receiver ignores by definition"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["pwr_req"]
to = ["u_pwr_seq.u_req_sync.stage1_reg"]
reason = "the power manager's request is asynchronous and enters a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_fifo.rd_binary[2]_reg", "u_cfg_fifo.rd_gray[*]_reg", "u_cfg_fifo.u_wr_to_rd.d[*]_reg",
        "u_sig_fifo.rd_binary[3]_reg", "u_sig_fifo.rd_gray[*]_reg", "u_sig_fifo.u_wr_to_rd.d[*]_reg"]
reason = "Gray-coded FIFO pointers, each bit into a two-flop synchronizer; synthesis merges a pointer's top binary bit with its equal Gray bit"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_host_rst_sync.stage1_reg"]
reason = "asynchronous host reset into its own domain's synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage1_reg", "u_core_rst_to_host.stage1_reg"]
reason = "asynchronous core reset into the synchronizers of both domains"

[[crossing]]
scheme = "reset"
from = ["core_link_reset_reg", "host_reset_reg"]
reason = "each side's reset into the other side's synchronizer, so that both FIFOs empty together"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_fifo.storage[*]_reg", "u_sig_fifo.storage[*]_reg"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "with scan_en low the partitions' scan inputs reach only deselected scan-flop inputs, so they are static in functional mode"

# The top's own chains are stitched after placement, like the partition's; scan_out[35:32] is tied low in the RTL.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement at both levels"

# port partition, hardened once and placed eight times
[[macro]]
name = "afg_port"
lef = "build/afg_port/afg_port.lef"
gds = "build/afg_port/afg_port.gds"

# The partition's views by corner: the shift mode times its own corners, which read the partition's shift views.
[macro.lib]
SS = "build/afg_port/afg_port_SS.lib"
TT = "build/afg_port/afg_port_TT.lib"
FF = "build/afg_port/afg_port_FF.lib"
SS_shift = "build/afg_port/afg_port_shift_SS.lib"
TT_shift = "build/afg_port/afg_port_shift_TT.lib"
FF_shift = "build/afg_port/afg_port_shift_FF.lib"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# The kit's three corners, and the same three again for the shift mode alone, so that the shift mode reads the
# partition's shift views. The shift corners list the kit's Liberty in the flavours used.
[[corner]]
name = "SS"
role = "slow"
rc = "max"

[[corner]]
name = "TT"
role = "typical"
rc = "nom"

[[corner]]
name = "FF"
role = "fast"
rc = "min"

[[corner]]
name = "SS_shift"
role = "slow"
rc = "max"
lib = [
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT_shift"
role = "typical"
rc = "nom"
lib = [
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF_shift"
role = "fast"
rc = "min"
lib = [
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]

[[mode]]
name = "func"
sdc = ["constraints/afg_top.func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/afg_top.shift.sdc"]
corners = ["SS_shift", "TT_shift", "FF_shift"]

# Ports that the locked limits leave to the implementation, and the shift mode's budgets: the same budgets as in
# func for the streams and descriptors, and the tester's 4 ns for scan.
[[timing.port]]
name = "desc*"
modes = ["shift"]
input_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_t*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sig_t*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
