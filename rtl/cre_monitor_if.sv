// Droop monitor capture, throttle compare and throttle cycle count
module cre_monitor_if (
  input  logic        core_clk,
  input  logic        rst_n,

  // monitor
  input  logic [7:0]  droop,
  input  logic [7:0]  temp,

  // THROTTLE register
  input  logic [7:0]  threshold,
  input  logic        throttle_enable,

  output logic [7:0]  droop_code,
  output logic [7:0]  temp_code,
  output logic        throttle,
  output logic [31:0] throttle_cycles
);

  logic [7:0]  cycles_low;
  logic [23:0] cycles_high;
  logic        low_full;
  logic        saturated;
  logic        count;

  // capture
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      droop_code <= '0;
      temp_code <= '0;
    end else begin
      droop_code <= droop;
      temp_code <= temp;
    end
  end

  // compare
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      throttle <= 1'b0;
    end else begin
      throttle <= throttle_enable && droop_code > threshold;
    end
  end

  // The count is split with a registered carry flag so the 32-bit
  // saturating increment fits in one cycle.
  assign saturated = low_full && &cycles_high;
  assign count = throttle && !saturated;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cycles_low <= '0;
      cycles_high <= '0;
      low_full <= 1'b0;
    end else if (count) begin
      cycles_low <= cycles_low + 8'd1;
      low_full <= cycles_low == 8'hFE;
      if (low_full) begin
        cycles_high <= cycles_high + 24'd1;
      end
    end
  end

  assign throttle_cycles = {cycles_high, cycles_low};

endmodule
