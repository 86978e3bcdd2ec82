// Two ports of a tile and one register between them, for the timing model check
module cre_tile (core_clk, rx_valid, tx_valid);
  input core_clk;
  input rx_valid;
  output tx_valid;

  wire clock_leaf;
  wire rx_buffered;
  wire state_n;

  BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk), .Y(clock_leaf));
  BUFx2_ASAP7_75t_R rx_buffer (.A(rx_valid), .Y(rx_buffered));
  DFFHQNx1_ASAP7_75t_R state_reg (.CLK(clock_leaf), .D(rx_buffered), .QN(state_n));
  INVx2_ASAP7_75t_R tx_driver (.A(state_n), .Y(tx_valid));
endmodule
