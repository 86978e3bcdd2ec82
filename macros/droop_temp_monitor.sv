// Simulation model of the droop and temperature monitor macro
module droop_temp_monitor (
  input  logic       clk,
  input  logic       en,
  input  logic [3:0] trim,
  output logic [7:0] droop,
  output logic [7:0] temp
);

  // codes come from the testbench package; trim has no effect in the model
  always_ff @(posedge clk) begin
    if (en) begin
      droop <= cre_monitor_stim_pkg::droop_code;
      temp <= cre_monitor_stim_pkg::temp_code;
    end else begin
      droop <= 8'd0;
      temp <= 8'd0;
    end
  end

endmodule
