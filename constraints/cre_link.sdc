# cre_link partition, func and shift modes (ps, fF)

set constraint_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set constraint_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set constraint_mode $::env(SIGNOFF_MODE)
}

set corner_role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
}

# Period of core_clk in func: 714 ps, or a speed grade's (CORE_PERIOD)
set core_period 714
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}

# clock
if {$constraint_mode eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
} else {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
}
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]

# Hold scan_en and test_mode at the mode's value. In func the chains are
# off, and in shift they shift with the clock gates held open.
if {$constraint_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ports by interface
set reset_inputs [get_ports rst_n]
set ring_inputs [get_ports {rx_valid rx_header* rx_data* rx_active tx_credit tx_ready}]
set ring_outputs [get_ports {rx_credit rx_ready tx_valid tx_header* tx_data* tx_active}]
set lane_inputs [get_ports {send_valid* send_data*}]
set lane_outputs [get_ports {
  issue_valid* issue_op* issue_fp32* issue_slot* issue_to_send* issue_to_store* issue_data*
  flush
}]
set axi_inputs [get_ports {
  rd_req_ready wr_req_ready
  rd_beat rd_error wr_beat_done wr_resp wr_error axi_idle
}]
set axi_outputs [get_ports {rd_req_valid rd_req_block* wr_req_valid wr_req_block*}]
set throttle_input [get_ports throttle]
set register_inputs [get_ports {csr_valid csr_write csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ready csr_rdata* csr_error irq}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set data_inputs [concat $ring_inputs $lane_inputs $axi_inputs $throttle_input $register_inputs $scan_inputs]
set data_outputs [concat $ring_outputs $lane_outputs $axi_outputs $register_outputs $scan_outputs]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $reset_inputs $data_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en test_mode}]
set_load 5 $data_outputs
# The ring outputs wire straight to the tile's ports, 3 um away, so they
# carry the tile's ring load. With 5 fF their drivers left 490 ps of slew at
# the tile.
set_load 20 $ring_outputs

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM margin
# The SRAMs have typical views only. Stretch them by 1.5 at the slow corner
# and shrink them to 0.7 at the fast one, because the kit's own flops are
# 1.47 times slower at SS than at typical.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
if {$corner_role eq "fast"} {
  set_timing_derate -early -cell_delay 0.7 $sram_cells
  set_timing_derate -late -cell_delay 1.1 $sram_cells
} elseif {$corner_role eq "typical"} {
  set_timing_derate -early -cell_delay 0.9 $sram_cells
  set_timing_derate -late -cell_delay 1.1 $sram_cells
} else {
  set_timing_derate -early -cell_delay 0.9 $sram_cells
  set_timing_derate -late -cell_delay 1.5 $sram_cells
}

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Every boundary is registered on both sides, so each port takes 60% of the
# period (428 ps at 714) and leaves 40% inside, and the top's wire between
# two partitions gets what is left of the outside share. An input's shortest
# outside path is taken as zero. A speed grade sets its own split
# (INPUT_BUDGET, OUTPUT_BUDGET) and shortest input path (INPUT_MINIMUM).
# Every port keeps its budget in shift mode, where it is easily met.
set input_budget [expr {round(0.6 * $core_period)}]
if {[info exists ::INPUT_BUDGET]} {
  set input_budget $::INPUT_BUDGET
} elseif {[info exists ::env(INPUT_BUDGET)]} {
  set input_budget $::env(INPUT_BUDGET)
}
set output_budget [expr {round(0.6 * $core_period)}]
if {[info exists ::OUTPUT_BUDGET]} {
  set output_budget $::OUTPUT_BUDGET
} elseif {[info exists ::env(OUTPUT_BUDGET)]} {
  set output_budget $::env(OUTPUT_BUDGET)
}
set input_minimum 0
if {[info exists ::INPUT_MINIMUM]} {
  set input_minimum $::INPUT_MINIMUM
} elseif {[info exists ::env(INPUT_MINIMUM)]} {
  set input_minimum $::env(INPUT_MINIMUM)
}
set_input_delay {*}$core_outside -max $input_budget $data_inputs
set_input_delay {*}$core_outside -min $input_minimum $data_inputs
set_output_delay {*}$core_outside -max $output_budget $data_outputs
set_output_delay {*}$core_outside -min 0 $data_outputs

# The ring ports wire straight to the tile's pins, whose budget is the
# tile's 360 ps plus the top's port buffer and wire. Their shortest outside
# path is the neighbour's, zero. At 714 ps the general budget covers them; a
# speed grade gives theirs (RING_INPUT_BUDGET, RING_OUTPUT_BUDGET).
set ring_input_budget $input_budget
if {[info exists ::RING_INPUT_BUDGET]} {
  set ring_input_budget $::RING_INPUT_BUDGET
} elseif {[info exists ::env(RING_INPUT_BUDGET)]} {
  set ring_input_budget $::env(RING_INPUT_BUDGET)
}
set ring_output_budget $output_budget
if {[info exists ::RING_OUTPUT_BUDGET]} {
  set ring_output_budget $::RING_OUTPUT_BUDGET
} elseif {[info exists ::env(RING_OUTPUT_BUDGET)]} {
  set ring_output_budget $::env(RING_OUTPUT_BUDGET)
}
set_input_delay {*}$core_outside -max $ring_input_budget $ring_inputs
set_input_delay {*}$core_outside -min 0 $ring_inputs
set_output_delay {*}$core_outside -max $ring_output_budget $ring_outputs

# The top's synchronized reset reaches rst_n from another clock tree, so it
# is taken as asynchronous and goes only to our own two-flop synchronizer.
# Bound it like the top's reset pins. In shift mode the bypass takes it to
# every flop while it is held inactive, so half the shift period is enough.
if {$constraint_mode eq "shift"} {
  set_max_delay -ignore_clock_latency 5000 -from $reset_inputs
} else {
  set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
}
set_false_path -hold -from $reset_inputs
