# wbm functional mode (ps, fF)

# Grade: core_clk's period comes from WBM_PERIOD_PS (the flow's grade settings, or sign-off's mode variables),
# 1176 for the 850 MHz base and 1000 for the 1 GHz grade. Each grade's port budgets are typed in below, not
# computed from shares of the period, which would round below the specification's figures.
if {[info exists ::env(WBM_PERIOD_PS)]} {
  set core_period $::env(WBM_PERIOD_PS)
} else {
  set core_period 1176
}
set grade_budgets {
  1176 {command 530 axi 590 completion 470 drain 640 control 471}
  1000 {command 451 axi 502 completion 400 drain 545 control 400}
}
if {![dict exists $grade_budgets $core_period]} {
  error "wbm_func.sdc: no port budgets for a core_clk period of $core_period ps"
}
set budget [dict get $grade_budgets $core_period]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan shift and the reset synchronisers' test bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical-only, so their delays get 10% instead of 5%, early and late.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_* */fakeregfile_*}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

proc port_budget {outside budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Command and write data
port_budget $core_outside [dict get $budget command] \
  [get_ports {cmd_valid cmd_data[*] wdat_valid wdat_data[*] wdat_tag[*] wdat_chunk[*] wdat_last}] \
  [get_ports {cmd_ready wdat_ready}]

# AXI4 write master
port_budget $core_outside [dict get $budget axi] \
  [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}] \
  [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_wvalid axi_wdata[*] axi_wlast axi_bready}]

# Completions
port_budget $core_outside [dict get $budget completion] [get_ports cpl_ready] [get_ports {cpl_valid cpl_data[*]}]

# Drain and program-done
port_budget $core_outside [dict get $budget drain] \
  [get_ports {drn_ready drn_done_valid drn_done_slot[*]}] \
  [get_ports {drn_valid drn_desc[*] drn_done_ready}]

# Reset, test controls and the core_clk scan chains, at 40% of the period
port_budget $core_outside [dict get $budget control] \
  [get_ports {core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Register port, its reset and the reg_clk scan chain
port_budget $reg_outside 4000 \
  [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*] reg_rst_n scan_in[7]}] \
  [get_ports {csr_ack csr_rdata[*] scan_out[7]}]

# Clock domain crossings
# reg_clk and core_clk are asynchronous. Every crossing goes through a two-flop synchroniser or is
# held stable by the request/acknowledge handshake, so its delay is bounded to one core_clk period,
# which keeps the skew between the handshake and its data below one synchroniser stage.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Read data and the acknowledge back to reg_clk, bounded the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold check between asynchronous clocks, from reg_clk to core_clk.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks, from core_clk to reg_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
