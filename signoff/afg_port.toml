include = "signoff/afg_port.limits.toml"
design = "designs/afg_port.json"

[files]
synth = "build/afg_port/synth.v"
odb = "build/afg_port/final.odb"
gds = "build/afg_port/afg_port.gds"

# The flow swaps every register for a scan flop and stitches four chains after placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement, and scan_out is tied low in the RTL"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/afg_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afg_port.shift.sdc"]

# The partition's port budgets are those of its functional constraints, whose reasons the specification gives
# (timing across the partition boundary). They are the project's own and are not locked.
[[timing.port]]
name = "desc*"
modes = ["func", "shift"]
input_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "epoch_end"
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "exp_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "port_rst"
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "init_done"
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# The top reads only the total of an export record's first beat, so the partition's own bench checks every beat
# of every record at the partition's ports.
[[extra_bench]]
top = "afg_port_tb"
files = ["tests/afg_port_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+seed=3 +profiles=2"]
