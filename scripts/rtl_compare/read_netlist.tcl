# Synthesized netlist of tpe to single-bit gates and flip-flops
yosys -import
source flow/common.tcl

set out $::env(RTL_COMPARE_OUT)

# Flops and the clock gate from our models, other cells from the kit's
# Liberty functions at the slow corner, SRAMs as black boxes
read_verilog scripts/rtl_compare/cells.v
foreach file [liberty_files SS] {
  if {[string match *SEQ* $file]} {
    continue
  }
  if {[string match *fakeram* $file]} {
    read_liberty -lib $file
  } else {
    read_liberty -ignore_miss_func $file
  }
}

read_verilog $::env(RTL_COMPARE_NETLIST)
hierarchy -check -top [design_top]
yosys proc
flatten -noscopeinfo
techmap
opt_clean
write_json $out
