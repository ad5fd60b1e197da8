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

# Views kept in views/base for integration
[[rebuilt]]
committed = "views/base/tpe.lef"
built = "build/tpe/views/tpe.lef"

[[rebuilt]]
committed = "views/base/tpe_*.lib"
built = "build/tpe/views/tpe_*.lib"

[[rebuilt]]
committed = "views/base/tpe_pins.csv"
built = "build/tpe/views/tpe_pins.csv"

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
