# cre clock tree settings

set_wire_rc -clock -layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# The partitions' clock pins carry their own insertion delay in their timing
# views, so the top balances to the latency that the views give. The monitor
# takes core_clk from the register tree like any flop.
set partition_clock_pins [get_pins {u_link/core_clk u_lane*/core_clk}]
set sram_clock_pins {}
set clock_skew 20
