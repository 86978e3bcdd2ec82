// Simulation model of the fakeram7_64x256 macro
// A read in a write cycle returns the old word, and rd_out holds while ce_in
// is low.
module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] memory [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
