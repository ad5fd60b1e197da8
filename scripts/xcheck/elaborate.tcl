# Elaboration of tpe to plain Verilog for the four-state check
yosys -import

# Macros and the clock gate stay black boxes, and Icarus takes their models
read_verilog -sv -lib {*}$::env(XCHECK_MODELS)

# RTL
read_slang --top tpe --ignore-assertions -j 2 {*}$::env(XCHECK_RTL)
setattr -unset init
hierarchy -check -top tpe
yosys proc
opt_clean

# Word-level cells that write_verilog cannot express, or would express as a
# casez that takes the default on an unknown select. We map them to plain
# muxes and gates, so that an unknown select gives an unknown result.
pmuxtree
bwmuxmap

# The frontend fills every branch that leaves a variable unassigned with an
# undefined constant, behind a mux that the enclosing branch then bypasses.
# Synthesis folds these muxes away (opt -full), and in simulation they would
# turn any unknown branch condition into an unknown result, also where both
# outcomes are equal. We fold them as synthesis does.
opt_expr -mux_undef
opt_clean

# Plain flip-flops only, since write_verilog gives an enable or a reset an
# if-statement that takes the else branch on an unknown condition
select -assert-none {t:$pmux} {t:$bwmux} {t:$print} {t:$check}
select -assert-none {t:$*ff*} {t:$*latch*} %u {t:$sr} %u {t:$dff} %d
tee -o $::env(XCHECK_DIR)/elaborate_stat.txt stat

write_verilog -noattr $::env(XCHECK_DIR)/tpe_elaborated.v
