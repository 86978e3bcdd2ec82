// Simulation models of the two kit cells that the RTL instantiates

// The kit's own models run their state tables as blocking code, which lets a
// second flop of a synchronizer take the first one's new value at the same
// edge. These models update on the clock edge like any register.
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN
);

  logic state;

  always_ff @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule

// clock gate: enable latched while the clock is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
