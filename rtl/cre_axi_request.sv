// Request station and bus register of one AXI4 address channel
module cre_axi_request
  import cre_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic                  flush,
  input  logic                  allow,

  // from the link partition
  input  logic                  req_valid,
  input  logic [BLOCK_BITS-1:0] req_block,
  output logic                  req_ready,

  // address channel
  input  logic [3:0]            id,
  output logic                  bus_valid,
  output logic [BLOCK_BITS-1:0] bus_block,
  output logic [3:0]            bus_id,
  input  logic                  bus_ready,
  output logic                  bus_start,

  output logic                  busy
);

  logic                  station_valid;
  logic [BLOCK_BITS-1:0] station_block;
  logic                  load;

  assign req_ready = enable && !station_valid;
  assign load = station_valid && !bus_valid && allow && !flush;
  assign bus_start = load;
  assign busy = station_valid || bus_valid;

  // station
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      station_valid <= 1'b0;
    end else if (flush) begin
      station_valid <= 1'b0;
    end else if (req_valid && req_ready) begin
      station_valid <= 1'b1;
    end else if (load) begin
      station_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_ready) begin
      station_block <= req_block;
    end
  end

  // bus register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else if (load) begin
      bus_valid <= 1'b1;
    end else if (bus_ready) begin
      bus_valid <= 1'b0;
    end
  end

  // The id is taken with the request so it stays stable while valid is high.
  always_ff @(posedge core_clk) begin
    if (!bus_valid) begin
      bus_block <= station_block;
      bus_id <= id;
    end
  end

endmodule
