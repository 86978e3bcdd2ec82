# cre top level, func and shift modes (ps, fF)

set constraint_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set constraint_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set constraint_mode $::env(SIGNOFF_MODE)
}

# Period of core_clk in func: 714 ps, or a speed grade's (CORE_PERIOD)
set core_period 714
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}

# clocks
if {$constraint_mode eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  create_clock -name reg_clk -period 10000 [get_ports reg_clk]
} else {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name reg_clk -period 5000 [get_ports reg_clk]
}
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk reg_clk}]

# Hold scan_en and test_mode at the mode's value. In func the chains are off
# and the reset synchronizers are in use. In shift the chains shift, the
# synchronizers are bypassed and the clock gates are held open.
if {$constraint_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set ring_inputs [get_ports {rx_valid rx_header* rx_data* rx_active tx_credit tx_ready}]
set ring_outputs [get_ports {rx_credit rx_ready tx_valid tx_header* tx_data* tx_active}]
set axi_inputs [get_ports {
  axi_arready
  axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid
  axi_awready
  axi_wready
  axi_bid* axi_bresp* axi_bvalid
}]
set axi_outputs [get_ports {
  axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid
  axi_rready
  axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awvalid
  axi_wdata* axi_wstrb* axi_wlast axi_wvalid
  axi_bready
}]
set register_inputs [get_ports {reg_in_valid reg_in_data* reg_node_id*}]
set register_outputs [get_ports {reg_out_valid reg_out_data* reg_irq}]
set reset_inputs [get_ports {core_rst_n reg_rst_n}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set scan_outputs [get_ports scan_out*]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $axi_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $register_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_inputs
set_load 20 $ring_outputs
set_load 10 $axi_outputs
set_load 5 $register_outputs
set_load 5 $scan_outputs

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The monitor's three views carry the analog team's one set of figures, so
# it is derated as a typical-only view, 10% each way.
set_timing_derate -early -cell_delay 0.9 [get_lib_cells */droop_temp_monitor]
set_timing_derate -late -cell_delay 1.1 [get_lib_cells */droop_temp_monitor]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# ring links
set_input_delay {*}$core_outside -max 360 $ring_inputs
set_input_delay {*}$core_outside -min 0 $ring_inputs
set_output_delay {*}$core_outside -max 360 $ring_outputs
set_output_delay {*}$core_outside -min 0 $ring_outputs

# AXI4 manager
set_input_delay {*}$core_outside -max 270 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 270 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# register ring
set_input_delay {*}$reg_outside -max 2000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 2000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# scan chains
# Chain 23 is taken to be the top's own chain on reg_clk, and the others to
# be on core_clk. The chains are quiet in the functional mode, so their ports
# get 250 ps outside the tile there. That leaves the top's wire from the north
# edge across the link strip to a lane about 150 ps within the lane's own
# 428 ps input budget.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 250 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 250 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$reg_outside -max 250 [get_ports {scan_in[23]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$reg_outside -max 250 [get_ports {scan_out[23]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[23]}]

# Bound the asynchronous resets instead of giving them a budget. Each pin
# reaches only the set and clear pins of its own two-flop synchronizer. In
# shift mode the bypass takes both to every flop while they are held
# inactive, so half the shift period is enough there.
if {$constraint_mode eq "shift"} {
  set_max_delay -ignore_clock_latency 5000 -from $reset_inputs
} else {
  set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
}
set_false_path -hold -from $reset_inputs

# Bound the register ring handshake between the two asynchronous clocks.
# Request and acknowledge cross through two-flop synchronizers, and the
# fields and results they qualify are held stable meanwhile, so one core_clk
# period keeps the skew between the bits well inside the synchronizer delay.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
