// R data station of one lane
module cre_axi_read_station
  import cre_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  beat_valid,
  input  logic [SLICE_BITS-1:0] beat_data,
  output logic                  operand_valid,
  output logic [SLICE_BITS-1:0] operand_data
);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= beat_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    operand_data <= beat_data;
  end

endmodule
