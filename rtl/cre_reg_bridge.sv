// Core side of the register ring handshake. A request from the node is taken
// only after the core has seen it low since its own reset, so a request left
// high across a core reset is never carried out. The access fields are
// copied into the core domain when it starts, and the read data and error are
// held until the node drops its request.
module cre_reg_bridge (
  input  logic        core_clk,
  input  logic        rst_n,

  // from the register node, held while request is high
  input  logic        request,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [31:0] wdata,

  // to the register node
  output logic        ack,
  output logic [31:0] rdata,
  output logic        error,

  // to the router
  output logic        access_valid,
  output logic        access_write,
  output logic [6:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        done,
  input  logic [31:0] done_rdata,
  input  logic        done_error
);

  logic request_sync;
  logic armed;
  logic busy;
  logic abandoned;
  logic start;

  cre_sync2 u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign start = armed && request_sync && !busy && !ack;

  // handshake
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      abandoned <= 1'b0;
      ack <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      // A request that falls during the access came from a register node
      // reset: the access completes here and is not acknowledged.
      if (start) begin
        abandoned <= 1'b0;
      end else if (busy && !request_sync) begin
        abandoned <= 1'b1;
      end
      if (done) begin
        ack <= request_sync && !abandoned;
      end else if (!request_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // access fields
  always_ff @(posedge core_clk) begin
    if (start) begin
      access_write <= write;
      access_address <= address;
      access_wdata <= wdata;
    end
  end

  // result
  always_ff @(posedge core_clk) begin
    if (done) begin
      rdata <= done_rdata;
      error <= done_error;
    end
  end

endmodule
