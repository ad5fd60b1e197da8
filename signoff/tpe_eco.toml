# Sign-off configuration of the tagged-placement engine, 1.04 GHz clock-raise ECO
include = "signoff/tpe.limits.toml"
design = "design_eco.json"
patience = 4

# Both clocks come from one source, reg_clk at half rate in phase
related_clocks = [["core_clk", "reg_clk"]]

# The build folder, which a trial may point elsewhere with -D build=...
[vars]
build = "build/tpe"

[files]
synth = "$build/synth.v"
odb = "$build/eco_final.odb"
gds = "$build/eco_final.gds"

# Scan shift is the base's, at 4.0 ns
[[mode]]
name = "func"
sdc = ["constraints/eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The ECO starts from the routed base. Macro placement and the power grid's
# shapes are compared by scripts/checks/eco_frozen.py (make check-eco-frozen).
[frozen]
start = "$build/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# At most 4% of the base's instances touched over all rounds: 5,314 of the
# 132,865 instances of run r12g's final database, fill and decap left out
[[goal]]
figure = "eco_touched_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 5314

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

# Views kept in views/eco for integration
[[rebuilt]]
committed = "views/eco/tpe.lef"
built = "$build/eco_views/tpe.lef"

[[rebuilt]]
committed = "views/eco/tpe_*.lib"
built = "$build/eco_views/tpe_*.lib"

[[rebuilt]]
committed = "views/eco/tpe_pins.csv"
built = "$build/eco_views/tpe_pins.csv"

# Ports that the interface leaves unread or constant ("Interface of the
# tagged-placement engine")
[[allow]]
what = "unread_input"
names = ["axil_wstrb", "rx_last"]
reason = "axil_wstrb is ignored (register interface: full 32-bit writes); rx_last must agree with rx_hdr_len, from which the engine counts beats"

[[allow]]
what = "unread_input"
names = ["ctx_rsp_data[181]", "ctx_rsp_data[182]", "ctx_rsp_data[183]", "ctx_rsp_data[184]", "ctx_rsp_data[185]", "ctx_rsp_data[186]", "ctx_rsp_data[187]", "ctx_rsp_data[188]", "ctx_rsp_data[189]", "ctx_rsp_data[190]", "ctx_rsp_data[191]", "ctx_rsp_data[192]", "ctx_rsp_data[193]", "ctx_rsp_data[194]", "ctx_rsp_data[195]", "ctx_rsp_data[196]", "ctx_rsp_data[197]", "ctx_rsp_data[198]", "ctx_rsp_data[199]", "ctx_rsp_data[200]", "ctx_rsp_data[201]", "ctx_rsp_data[202]", "ctx_rsp_data[203]", "ctx_rsp_data[204]", "ctx_rsp_data[205]", "ctx_rsp_data[206]", "ctx_rsp_data[207]", "ctx_rsp_data[208]", "ctx_rsp_data[209]", "ctx_rsp_data[210]", "ctx_rsp_data[211]", "ctx_rsp_data[212]", "ctx_rsp_data[213]", "ctx_rsp_data[214]", "ctx_rsp_data[215]", "ctx_rsp_data[216]", "ctx_rsp_data[217]", "ctx_rsp_data[218]", "ctx_rsp_data[219]", "ctx_rsp_data[220]", "ctx_rsp_data[221]", "ctx_rsp_data[222]", "ctx_rsp_data[223]", "ctx_rsp_data[224]", "ctx_rsp_data[225]", "ctx_rsp_data[226]", "ctx_rsp_data[227]", "ctx_rsp_data[228]", "ctx_rsp_data[229]", "ctx_rsp_data[230]", "ctx_rsp_data[231]", "ctx_rsp_data[232]", "ctx_rsp_data[233]", "ctx_rsp_data[234]", "ctx_rsp_data[235]", "ctx_rsp_data[236]", "ctx_rsp_data[237]", "ctx_rsp_data[238]", "ctx_rsp_data[239]", "ctx_rsp_data[240]", "ctx_rsp_data[241]", "ctx_rsp_data[242]", "ctx_rsp_data[243]", "ctx_rsp_data[244]", "ctx_rsp_data[245]", "ctx_rsp_data[246]", "ctx_rsp_data[247]", "ctx_rsp_data[248]", "ctx_rsp_data[249]", "ctx_rsp_data[250]", "ctx_rsp_data[251]", "ctx_rsp_data[252]", "ctx_rsp_data[253]", "ctx_rsp_data[254]", "ctx_rsp_data[255]"]
reason = "bits 255:181 of a region entry are reserved and ignored (region entry layout)"

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every access, listed or not, answers OKAY (register interface)"

[[allow]]
what = "constant_output"
names = ["plc_offset[12]"]
reason = "a command's offset in the DDP payload is 0 or the bytes in the segment's first page, at most 4,095, since segments over 4,096 bytes end with an error and no command"
