// Reset synchronizer, asserted at once and released after two clock edges
module cre_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic bypass_n;
  logic first_n;
  logic second_d;

  // The scan bypass clears both flops while test_mode is high and the pin is
  // released, so the output follows the pin through the set and clear pins.
  // A mux after the flops would give synthesis a path from the pin to the
  // output that test_mode does not cut.
  assign bypass_n = ~(test_mode & rst_in_n);

  // SETN low forces QN low, which is the asserted reset. The scan flops of the
  // kit have no asynchronous reset, so both stages use the set/reset flop.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (bypass_n),
    .SETN   (rst_in_n),
    .QN     (first_n)
  );

  assign second_d = ~first_n;

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (second_d),
    .RESETN (bypass_n),
    .SETN   (rst_in_n),
    .QN     (rst_out_n)
  );

endmodule
