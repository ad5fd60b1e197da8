# Functional mode of the clock-raise ECO of tpe (1.04 GHz). Times in ps, loads in fF.

# Clocks. Both come from one source outside the block, and reg_clk rises on
# every other core_clk rising edge, so paths between them are timed as
# synchronous paths.
create_clock -name core_clk -period 962 [get_ports clk]
create_clock -name reg_clk -period 1924 -waveform {0 962} [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]

# On-chip variation. The SRAM views are typical only, so their cells take a
# wider derate than the kit's cells.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_256x34}]

# Port drivers and loads. The clock ports are driven too, except in the
# session that writes the block's timing model, which would count their
# driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {!([info exists ::block_timing_model] && $::block_timing_model)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
}
set_load 10 [all_outputs]

# Port budgets as shares of the period of each port's clock, counted from
# the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc port_budget {clock share patterns} {
  set period [get_property [get_clocks $clock] period]
  set outside [at_mean_arrival $clock]
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max [expr {$share * $period}] $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max [expr {$share * $period}] $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Receive stream and payload
port_budget core_clk 0.40 {rx_* pay_*}

# Placement commands
port_budget core_clk 0.45 {plc_*}

# Context port
port_budget core_clk 0.55 {ctx_*}

# AXI4-Lite, interrupt and register reset
port_budget reg_clk 0.50 {axil_* err_irq reg_rst_n}

# Error events, core reset and scan enable
port_budget core_clk 0.50 {err_valid err_code* err_conn* err_info* rst_n scan_en}

# Scan chains. Chain 15 holds the reg_clk flops, the others core_clk flops.
port_budget core_clk 0.50 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
port_budget core_clk 0.50 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}
port_budget reg_clk 0.50 {scan_in[15] scan_out[15]}
