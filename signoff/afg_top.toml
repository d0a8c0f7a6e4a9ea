include = "signoff/afg_top.limits.toml"
design = "designs/afg_top.json"

# port partition, hardened once and placed eight times
[[macro]]
name = "afg_port"
lef = "build/afg_port/afg_port.lef"
gds = "build/afg_port/afg_port.gds"
lib = { slow = "build/afg_port/afg_port_slow.lib", typical = "build/afg_port/afg_port_typical.lib", fast = "build/afg_port/afg_port_fast.lib" }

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
