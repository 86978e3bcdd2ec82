###############################################################################
# A written SDC of a small tile: the budgets with the flow's fast-corner margin
###############################################################################
current_design tile
create_clock -name core_clk -period 666.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_rx.data_q[4]$_DFF_P_/CLK}] [get_ports {rx_valid}]
set_input_delay 360.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_rx.data_q[4]$_DFF_P_/CLK}] [get_ports {rx_valid}]
set_input_delay -20.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_rx.data_q[4]$_DFF_P_/CLK}] [get_ports {axi_rdata[0]}]
set_input_delay 270.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_rx.data_q[4]$_DFF_P_/CLK}] [get_ports {axi_rdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_rx.data_q[4]$_DFF_P_/CLK}] [get_ports {axi_awvalid}]
set_output_delay 270.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_rx.data_q[4]$_DFF_P_/CLK}] [get_ports {axi_awvalid}]
set_load -pin_load 10.0000 [get_ports {axi_awvalid}]
