// AXI4 manager of the engine. The link partition asks for whole 1 KB bursts,
// which pass a request station and the address register to the AR and AW
// channels. R beats are registered in one station per lane and go on to the
// lanes' staging banks. Results fill one write station per lane, whose two
// presented registers take turns on the W channel, and a beat is presented
// once its burst's address is on the AW channel. While the link flushes,
// queued requests and R data are dropped and bursts already on the bus are
// finished with empty strobes.
module cre_axi_manager
  import cre_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   flush,
  input  logic [3:0]             read_id,
  input  logic [3:0]             write_id,

  // requests from the link partition
  input  logic                   rd_req_valid,
  input  logic [BLOCK_BITS-1:0]  rd_req_block,
  output logic                   rd_req_ready,
  input  logic                   wr_req_valid,
  input  logic [BLOCK_BITS-1:0]  wr_req_block,
  output logic                   wr_req_ready,

  // events to the link partition
  output logic                   rd_beat,
  output logic                   rd_error,
  output logic                   wr_beat_done,
  output logic                   wr_resp,
  output logic                   wr_error,
  output logic                   axi_idle,

  // lanes
  output logic [LANES-1:0]       operand_valid,
  output logic [FLIT_BITS-1:0]   operand_data,
  input  logic [LANES-1:0]       store_valid,
  input  logic [FLIT_BITS-1:0]   store_data,

  // AXI4 read address
  output logic [3:0]             axi_arid,
  output logic [31:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,

  // AXI4 read data
  input  logic [3:0]             axi_rid,
  input  logic [FLIT_BITS-1:0]   axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,

  // AXI4 write address
  output logic [3:0]             axi_awid,
  output logic [31:0]            axi_awaddr,
  output logic [7:0]             axi_awlen,
  output logic [2:0]             axi_awsize,
  output logic [1:0]             axi_awburst,
  output logic                   axi_awvalid,
  input  logic                   axi_awready,

  // AXI4 write data
  output logic [FLIT_BITS-1:0]   axi_wdata,
  output logic [63:0]            axi_wstrb,
  output logic                   axi_wlast,
  output logic                   axi_wvalid,
  input  logic                   axi_wready,

  // AXI4 write response
  input  logic [3:0]             axi_bid,
  input  logic [1:0]             axi_bresp,
  input  logic                   axi_bvalid,
  output logic                   axi_bready
);

  localparam logic [7:0] BURST_LENGTH = 8'(BURST_BEATS - 1);
  localparam logic [2:0] BEAT_SIZE = 3'd6;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  logic                  flush_q;
  logic [3:0]            enable_delay;
  logic                  enable;
  logic [BLOCK_BITS-1:0] ar_block;
  logic                  ar_start;
  logic                  ar_allow;
  logic                  ar_busy;
  logic [BLOCK_BITS-1:0] aw_block;
  logic                  aw_start;
  logic                  aw_allow;
  logic                  aw_busy;
  logic                  r_take;
  logic                  read_last;
  logic [5:0]            reads_open;
  logic [3:0]            writes_open;
  logic [3:0]            bursts_owed;
  logic [3:0]            w_beat;
  logic                  w_valid;
  logic                  w_select;
  logic [1:0]            w_full;
  logic [1:0]            w_has_data;
  logic [1:0]            w_drop;
  logic [1:0]            w_keep;
  logic [1:0]            w_load;
  logic [1:0]            w_held;
  logic                  w_source;
  logic                  w_accept;
  logic                  w_advance;
  logic                  w_next_ready;
  logic                  w_present;
  logic [3:0]            owed_stay;
  logic [3:0]            owed_leave;
  logic                  data_taken;
  logic                  burst_end;
  logic [LANES-1:0]      station_has_data;
  logic                  b_take;

  // The lanes and the link synchronize this reset again and leave it two
  // edges after us, or three when their first stage resolves late. Readies
  // and requests wait four edges, so nothing is taken while a lane or the
  // link that must count it is still in reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable_delay <= '0;
    end else begin
      enable_delay <= {enable_delay[2:0], 1'b1};
    end
  end

  assign enable = enable_delay[3];

  // The stations and the W control take flush one cycle late from a local
  // register, because it comes from the link partition and has a wide fanout.
  // The request stations, the R beats and the entry returns act on it at once.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= flush;
    end
  end

  // read requests
  assign ar_allow = reads_open != '1;

  cre_axi_request u_read_request (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .flush     (flush),
    .allow     (ar_allow),
    .req_valid (rd_req_valid),
    .req_block (rd_req_block),
    .req_ready (rd_req_ready),
    .id        (read_id),
    .bus_valid (axi_arvalid),
    .bus_block (ar_block),
    .bus_id    (axi_arid),
    .bus_ready (axi_arready),
    .bus_start (ar_start),
    .busy      (ar_busy)
  );

  assign axi_araddr = {ar_block, 10'b0};
  assign axi_arlen = BURST_LENGTH;
  assign axi_arsize = BEAT_SIZE;
  assign axi_arburst = BURST_INCR;

  // write requests
  assign aw_allow = writes_open != '1;

  cre_axi_request u_write_request (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .flush     (flush),
    .allow     (aw_allow),
    .req_valid (wr_req_valid),
    .req_block (wr_req_block),
    .req_ready (wr_req_ready),
    .id        (write_id),
    .bus_valid (axi_awvalid),
    .bus_block (aw_block),
    .bus_id    (axi_awid),
    .bus_ready (axi_awready),
    .bus_start (aw_start),
    .busy      (aw_busy)
  );

  assign axi_awaddr = {aw_block, 10'b0};
  assign axi_awlen = BURST_LENGTH;
  assign axi_awsize = BEAT_SIZE;
  assign axi_awburst = BURST_INCR;

  // read data
  assign r_take = axi_rvalid && axi_rready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_beat <= 1'b0;
      rd_error <= 1'b0;
      read_last <= 1'b0;
    end else begin
      rd_beat <= r_take;
      rd_error <= r_take && (axi_rresp == RESP_SLVERR || axi_rresp == RESP_DECERR || axi_rid != read_id);
      read_last <= r_take && axi_rlast;
    end
  end

  // read bursts on the bus
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reads_open <= '0;
    end else if (ar_start && !read_last) begin
      reads_open <= reads_open + 6'd1;
    end else if (read_last && !ar_start) begin
      reads_open <= reads_open - 6'd1;
    end
  end

  // A beat that is not on the bus is dropped when it does not fit the mode,
  // a data beat once flushing starts or an empty one once it ends. Loads and
  // drops depend on registers only, so axi_wready stays off the wide enables.
  assign w_source = flush_q || &station_has_data;

  for (genvar r = 0; r < 2; r++) begin : g_register
    assign w_drop[r] = w_full[r] && !(w_valid && w_select == 1'(r)) && w_has_data[r] == flush_q;
    assign w_keep[r] = w_full[r] && !w_drop[r];
    assign w_load[r] = !w_keep[r] && (w_select == 1'(r) || w_keep[w_select]) && w_source;
    assign w_held[r] = w_keep[r] || w_load[r];
  end

  // A taken beat hands the pins to the other register, which loads at the
  // latest on the edge that takes the beat. The freed register loads on the
  // next edge, so beats leave at one per cycle while axi_wready stays high.
  assign w_accept = w_valid && axi_wready;
  assign w_advance = !w_valid || axi_wready;
  assign w_next_ready = (w_valid ? w_held[!w_select] : w_held[w_select]) && bursts_owed != '0;
  assign w_present = w_advance && w_next_ready;
  assign burst_end = w_beat == 4'(BURST_BEATS - 1);
  assign data_taken = w_accept && w_has_data[w_select];

  // presented registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      w_select <= 1'b0;
      w_full <= '0;
      w_has_data <= '0;
    end else begin
      w_select <= w_select ^ w_accept;
      for (int r = 0; r < 2; r++) begin
        w_full[r] <= w_held[r] && !(w_accept && w_select == 1'(r));
        if (w_load[r]) begin
          w_has_data[r] <= !flush_q;
        end
      end
    end
  end

  // beat on the bus
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_beat <= '0;
      axi_wlast <= 1'b0;
    end else if (w_present) begin
      w_valid <= 1'b1;
      w_beat <= w_beat + 4'd1;
      axi_wlast <= burst_end;
    end else if (axi_wready) begin
      w_valid <= 1'b0;
    end
  end

  // Only beats with data free station entries; while flushing the link
  // empties its own count of them.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wr_beat_done <= 1'b0;
    end else begin
      wr_beat_done <= data_taken && !flush;
    end
  end

  // bursts waiting for W beats
  // Both next counts are prepared ahead of axi_wready, which only selects one.
  assign owed_stay = bursts_owed + 4'(aw_start);
  assign owed_leave = owed_stay - 4'(w_next_ready && burst_end);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bursts_owed <= '0;
    end else begin
      bursts_owed <= w_advance ? owed_leave : owed_stay;
    end
  end

  // write responses
  assign b_take = axi_bvalid && axi_bready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wr_resp <= 1'b0;
      wr_error <= 1'b0;
    end else begin
      wr_resp <= b_take;
      wr_error <= b_take && (axi_bresp == RESP_SLVERR || axi_bresp == RESP_DECERR || axi_bid != write_id);
    end
  end

  // write bursts on the bus
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      writes_open <= '0;
    end else if (aw_start && !wr_resp) begin
      writes_open <= writes_open + 4'd1;
    end else if (wr_resp && !aw_start) begin
      writes_open <= writes_open - 4'd1;
    end
  end

  // idle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      axi_idle <= 1'b1;
    end else begin
      axi_idle <= !ar_busy && !aw_busy && reads_open == '0 && writes_open == '0;
    end
  end

  // lane stations
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    cre_axi_read_station u_read_station (
      .core_clk      (core_clk),
      .rst_n         (rst_n),
      .beat_valid    (r_take && !flush),
      .beat_data     (axi_rdata[SLICE_BITS*k +: SLICE_BITS]),
      .operand_valid (operand_valid[k]),
      .operand_data  (operand_data[SLICE_BITS*k +: SLICE_BITS])
    );

    cre_axi_write_station u_write_station (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .flush       (flush_q),
      .store_valid (store_valid[k]),
      .store_data  (store_data[SLICE_BITS*k +: SLICE_BITS]),
      .load        (w_load),
      .accept      (w_accept),
      .has_data    (station_has_data[k]),
      .wdata       (axi_wdata[SLICE_BITS*k +: SLICE_BITS]),
      .wstrb       (axi_wstrb[SLICE_BITS/8*k +: SLICE_BITS/8])
    );
  end

  // port controls, straight from registers
  assign axi_wvalid = w_valid;
  assign axi_rready = enable;
  assign axi_bready = enable;

endmodule
