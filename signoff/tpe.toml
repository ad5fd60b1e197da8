# Sign-off configuration of the tagged-placement engine, 1.00 GHz base
include = "signoff/tpe.limits.toml"
design = "design.json"
patience = 4

# Both clocks come from one source, reg_clk at half rate in phase
related_clocks = [["core_clk", "reg_clk"]]

[files]
synth = "build/tpe/synth.v"
odb = "build/tpe/final.odb"
gds = "build/tpe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after synthesis"

[power]
workload = "test=workload"
