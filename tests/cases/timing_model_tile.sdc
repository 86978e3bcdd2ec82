# cre_tile: one clock, a ring input and a ring output (ps, fF)

create_clock -name core_clk -period 714 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports rx_valid]
set_load 20 [get_ports tx_valid]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_input_delay -clock core_clk -max 360 [get_ports rx_valid]
set_input_delay -clock core_clk -min 0 [get_ports rx_valid]
set_output_delay -clock core_clk -max 360 [get_ports tx_valid]
set_output_delay -clock core_clk -min 0 [get_ports tx_valid]
