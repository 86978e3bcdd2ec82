module cre
  import cre_pkg::*;
(
  // clocks and resets
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  // The top's own chains are stitched in layout, so bits 23:20 have no RTL load.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]            scan_out,

  // ring receive, west
  input  logic                   rx_valid,
  input  logic [HEADER_BITS-1:0] rx_header,
  input  logic [FLIT_BITS-1:0]   rx_data,
  input  logic                   rx_active,
  output logic                   rx_credit,
  output logic                   rx_ready,

  // ring send, east
  output logic                   tx_valid,
  output logic [HEADER_BITS-1:0] tx_header,
  output logic [FLIT_BITS-1:0]   tx_data,
  output logic                   tx_active,
  input  logic                   tx_credit,
  input  logic                   tx_ready,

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
  output logic                   axi_bready,

  // register ring
  input  logic                   reg_in_valid,
  input  logic [15:0]            reg_in_data,
  output logic                   reg_out_valid,
  output logic [15:0]            reg_out_data,
  input  logic [5:0]             reg_node_id,
  output logic                   reg_irq
);

  logic                       core_rst_sync_n;
  logic                       reg_rst_sync_n;

  // link partition to lanes
  logic [LANES-1:0]           issue_valid;
  logic [2*LANES-1:0]         issue_op;
  logic [LANES-1:0]           issue_fp32;
  logic [SLOT_BITS*LANES-1:0] issue_slot;
  logic [LANES-1:0]           issue_to_send;
  logic [LANES-1:0]           issue_to_store;
  logic [FLIT_BITS-1:0]       issue_data;
  logic                       flush;
  logic [LANES-1:0]           send_valid;
  logic [FLIT_BITS-1:0]       send_data;

  // lanes to stations
  logic [LANES-1:0]           operand_valid;
  logic [FLIT_BITS-1:0]       operand_data;
  logic [LANES-1:0]           store_valid;
  logic [FLIT_BITS-1:0]       store_data;

  // link partition to AXI4 manager
  logic                       rd_req_valid;
  logic [BLOCK_BITS-1:0]      rd_req_block;
  logic                       rd_req_ready;
  logic                       wr_req_valid;
  logic [BLOCK_BITS-1:0]      wr_req_block;
  logic                       wr_req_ready;
  logic                       rd_beat;
  logic                       rd_error;
  logic                       wr_beat_done;
  logic                       wr_resp;
  logic                       wr_error;
  logic                       axi_idle;

  // register path
  logic                       reg_request;
  logic                       reg_write;
  logic [6:0]                 reg_address;
  logic [31:0]                reg_wdata;
  logic                       reg_ack;
  logic [31:0]                reg_rdata;
  logic                       reg_error;
  logic                       access_valid;
  logic                       access_write;
  logic [6:0]                 access_address;
  logic [31:0]                access_wdata;
  logic                       access_done;
  logic [31:0]                access_rdata;
  logic                       access_error;
  logic                       csr_valid;
  logic                       csr_write;
  logic [5:0]                 csr_addr;
  logic [31:0]                csr_wdata;
  logic                       csr_ready;
  logic [31:0]                csr_rdata;
  logic                       csr_error;
  logic                       link_irq;

  // top registers and monitor
  logic [3:0]                 read_id;
  logic [3:0]                 write_id;
  logic [7:0]                 threshold;
  logic                       throttle_enable;
  logic                       monitor_enable;
  logic [3:0]                 monitor_trim;
  logic [7:0]                 droop;
  logic [7:0]                 temp;
  logic [7:0]                 droop_code;
  logic [7:0]                 temp_code;
  logic                       throttle;
  logic [31:0]                throttle_cycles;

  // resets
  cre_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  cre_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // link partition
  cre_link u_link (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .rx_valid       (rx_valid),
    .rx_header      (rx_header),
    .rx_data        (rx_data),
    .rx_active      (rx_active),
    .rx_credit      (rx_credit),
    .rx_ready       (rx_ready),
    .tx_valid       (tx_valid),
    .tx_header      (tx_header),
    .tx_data        (tx_data),
    .tx_active      (tx_active),
    .tx_credit      (tx_credit),
    .tx_ready       (tx_ready),
    .issue_valid    (issue_valid),
    .issue_op       (issue_op),
    .issue_fp32     (issue_fp32),
    .issue_slot     (issue_slot),
    .issue_to_send  (issue_to_send),
    .issue_to_store (issue_to_store),
    .issue_data     (issue_data),
    .flush          (flush),
    .send_valid     (send_valid),
    .send_data      (send_data),
    .rd_req_valid   (rd_req_valid),
    .rd_req_block   (rd_req_block),
    .rd_req_ready   (rd_req_ready),
    .wr_req_valid   (wr_req_valid),
    .wr_req_block   (wr_req_block),
    .wr_req_ready   (wr_req_ready),
    .rd_beat        (rd_beat),
    .rd_error       (rd_error),
    .wr_beat_done   (wr_beat_done),
    .wr_resp        (wr_resp),
    .wr_error       (wr_error),
    .axi_idle       (axi_idle),
    .throttle       (throttle),
    .csr_valid      (csr_valid),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ready      (csr_ready),
    .csr_rdata      (csr_rdata),
    .csr_error      (csr_error),
    .irq            (link_irq)
  );

  // lanes
  cre_lane u_lane0 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .issue_valid    (issue_valid[0]),
    .issue_op       (issue_op[1:0]),
    .issue_fp32     (issue_fp32[0]),
    .issue_slot     (issue_slot[SLOT_BITS-1:0]),
    .issue_to_send  (issue_to_send[0]),
    .issue_to_store (issue_to_store[0]),
    .issue_data     (issue_data[127:0]),
    .flush          (flush),
    .operand_valid  (operand_valid[0]),
    .operand_data   (operand_data[127:0]),
    .throttle       (throttle),
    .send_valid     (send_valid[0]),
    .send_data      (send_data[127:0]),
    .store_valid    (store_valid[0]),
    .store_data     (store_data[127:0])
  );

  cre_lane u_lane1 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .issue_valid    (issue_valid[1]),
    .issue_op       (issue_op[3:2]),
    .issue_fp32     (issue_fp32[1]),
    .issue_slot     (issue_slot[2*SLOT_BITS-1:SLOT_BITS]),
    .issue_to_send  (issue_to_send[1]),
    .issue_to_store (issue_to_store[1]),
    .issue_data     (issue_data[255:128]),
    .flush          (flush),
    .operand_valid  (operand_valid[1]),
    .operand_data   (operand_data[255:128]),
    .throttle       (throttle),
    .send_valid     (send_valid[1]),
    .send_data      (send_data[255:128]),
    .store_valid    (store_valid[1]),
    .store_data     (store_data[255:128])
  );

  cre_lane u_lane2 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .issue_valid    (issue_valid[2]),
    .issue_op       (issue_op[5:4]),
    .issue_fp32     (issue_fp32[2]),
    .issue_slot     (issue_slot[3*SLOT_BITS-1:2*SLOT_BITS]),
    .issue_to_send  (issue_to_send[2]),
    .issue_to_store (issue_to_store[2]),
    .issue_data     (issue_data[383:256]),
    .flush          (flush),
    .operand_valid  (operand_valid[2]),
    .operand_data   (operand_data[383:256]),
    .throttle       (throttle),
    .send_valid     (send_valid[2]),
    .send_data      (send_data[383:256]),
    .store_valid    (store_valid[2]),
    .store_data     (store_data[383:256])
  );

  cre_lane u_lane3 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .issue_valid    (issue_valid[3]),
    .issue_op       (issue_op[7:6]),
    .issue_fp32     (issue_fp32[3]),
    .issue_slot     (issue_slot[4*SLOT_BITS-1:3*SLOT_BITS]),
    .issue_to_send  (issue_to_send[3]),
    .issue_to_store (issue_to_store[3]),
    .issue_data     (issue_data[511:384]),
    .flush          (flush),
    .operand_valid  (operand_valid[3]),
    .operand_data   (operand_data[511:384]),
    .throttle       (throttle),
    .send_valid     (send_valid[3]),
    .send_data      (send_data[511:384]),
    .store_valid    (store_valid[3]),
    .store_data     (store_data[511:384])
  );

  // top chains
  assign scan_out[23:20] = '0;

  // AXI4 manager
  cre_axi_manager u_axi (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .flush         (flush),
    .read_id       (read_id),
    .write_id      (write_id),
    .rd_req_valid  (rd_req_valid),
    .rd_req_block  (rd_req_block),
    .rd_req_ready  (rd_req_ready),
    .wr_req_valid  (wr_req_valid),
    .wr_req_block  (wr_req_block),
    .wr_req_ready  (wr_req_ready),
    .rd_beat       (rd_beat),
    .rd_error      (rd_error),
    .wr_beat_done  (wr_beat_done),
    .wr_resp       (wr_resp),
    .wr_error      (wr_error),
    .axi_idle      (axi_idle),
    .operand_valid (operand_valid),
    .operand_data  (operand_data),
    .store_valid   (store_valid),
    .store_data    (store_data),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready)
  );

  // register ring node
  cre_reg_node u_reg_node (
    .reg_clk    (reg_clk),
    .rst_n      (reg_rst_sync_n),
    .node_id    (reg_node_id),
    .in_valid   (reg_in_valid),
    .in_data    (reg_in_data),
    .out_valid  (reg_out_valid),
    .out_data   (reg_out_data),
    .irq        (reg_irq),
    .core_rst_n (core_rst_sync_n),
    .core_irq   (link_irq),
    .ack        (reg_ack),
    .rdata      (reg_rdata),
    .error      (reg_error),
    .request    (reg_request),
    .write      (reg_write),
    .address    (reg_address),
    .wdata      (reg_wdata)
  );

  cre_reg_bridge u_reg_bridge (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .request        (reg_request),
    .write          (reg_write),
    .address        (reg_address),
    .wdata          (reg_wdata),
    .ack            (reg_ack),
    .rdata          (reg_rdata),
    .error          (reg_error),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .done           (access_done),
    .done_rdata     (access_rdata),
    .done_error     (access_error)
  );

  // register router and top registers
  cre_top_csr u_csr (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .done            (access_done),
    .done_rdata      (access_rdata),
    .done_error      (access_error),
    .csr_valid       (csr_valid),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ready       (csr_ready),
    .csr_rdata       (csr_rdata),
    .csr_error       (csr_error),
    .read_id         (read_id),
    .write_id        (write_id),
    .threshold       (threshold),
    .throttle_enable (throttle_enable),
    .monitor_enable  (monitor_enable),
    .monitor_trim    (monitor_trim),
    .droop_code      (droop_code),
    .temp_code       (temp_code),
    .throttle        (throttle),
    .throttle_cycles (throttle_cycles)
  );

  // droop monitor and throttle
  droop_temp_monitor u_monitor (
    .clk   (core_clk),
    .en    (monitor_enable),
    .trim  (monitor_trim),
    .droop (droop),
    .temp  (temp)
  );

  cre_monitor_if u_monitor_if (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .droop           (droop),
    .temp            (temp),
    .threshold       (threshold),
    .throttle_enable (throttle_enable),
    .droop_code      (droop_code),
    .temp_code       (temp_code),
    .throttle        (throttle),
    .throttle_cycles (throttle_cycles)
  );

endmodule
