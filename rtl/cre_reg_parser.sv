// Register ring packet framing
module cre_reg_parser (
  input  logic       reg_clk,
  input  logic       rst_n,
  input  logic       idle,
  input  logic       in_valid,
  output logic [2:0] capture,
  output logic       packet_done
);

  logic       armed;
  logic       taking;
  logic [1:0] count;

  // word capture
  assign capture[0] = in_valid && armed && idle;
  assign capture[1] = in_valid && taking && count == 2'd1;
  assign capture[2] = in_valid && taking && count == 2'd2;
  assign packet_done = !in_valid && taking && count == 2'd3;

  // Armed resets low, so a packet already running when the reset ends is
  // not taken: a gap must be seen first.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      taking <= 1'b0;
      count <= '0;
    end else if (!in_valid) begin
      armed <= 1'b1;
      taking <= 1'b0;
      count <= '0;
    end else begin
      armed <= 1'b0;
      if (capture[0]) begin
        taking <= 1'b1;
        count <= 2'd1;
      end else if (taking && count != 2'd3) begin
        count <= count + 2'd1;
      end else begin
        taking <= 1'b0;
      end
    end
  end

endmodule
