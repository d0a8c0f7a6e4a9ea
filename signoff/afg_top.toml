include = ["signoff/afg_top.limits.toml", "signoff/afg_top.power.toml"]
design = "designs/afg_top.json"
# The top holds eight hardened partitions, and its drc and power runs take several times a block's.
patience = 2

[files]
synth = "build/afg_top/synth.v"
odb = "build/afg_top/final.odb"
gds = "build/afg_top/afg_top.gds"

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
lib = { slow = "build/afg_port/afg_port_SS.lib", typical = "build/afg_port/afg_port_TT.lib", fast = "build/afg_port/afg_port_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/afg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afg_top.shift.sdc"]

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
