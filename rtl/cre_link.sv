module cre_link
  import cre_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,

  // scan
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out,

  // ring receive, west
  input  logic                        rx_valid,
  input  logic [HEADER_BITS-1:0]      rx_header,
  input  logic [FLIT_BITS-1:0]        rx_data,
  input  logic                        rx_active,
  output logic                        rx_credit,
  output logic                        rx_ready,

  // ring send, east
  output logic                        tx_valid,
  output logic [HEADER_BITS-1:0]      tx_header,
  output logic [FLIT_BITS-1:0]        tx_data,
  output logic                        tx_active,
  input  logic                        tx_credit,
  input  logic                        tx_ready,

  // issue to the lanes, one copy per lane
  output logic [LANES-1:0]            issue_valid,
  output logic [2*LANES-1:0]          issue_op,
  output logic [LANES-1:0]            issue_fp32,
  output logic [SLOT_BITS*LANES-1:0]  issue_slot,
  output logic [LANES-1:0]            issue_to_send,
  output logic [LANES-1:0]            issue_to_store,
  output logic [FLIT_BITS-1:0]        issue_data,
  output logic                        flush,

  // results from the lanes
  input  logic [LANES-1:0]            send_valid,
  input  logic [FLIT_BITS-1:0]        send_data,

  // AXI4 requests to the top, whole 1 KB blocks
  output logic                        rd_req_valid,
  output logic [BLOCK_BITS-1:0]       rd_req_block,
  input  logic                        rd_req_ready,
  output logic                        wr_req_valid,
  output logic [BLOCK_BITS-1:0]       wr_req_block,
  input  logic                        wr_req_ready,

  // AXI4 events from the top
  input  logic                        rd_beat,
  input  logic                        rd_error,
  input  logic                        wr_beat_done,
  input  logic                        wr_resp,
  input  logic                        wr_error,
  input  logic                        axi_idle,

  // droop throttle
  input  logic                        throttle,

  // register bus
  input  logic                        csr_valid,
  input  logic                        csr_write,
  input  logic [5:0]                  csr_addr,
  input  logic [31:0]                 csr_wdata,
  output logic                        csr_ready,
  output logic [31:0]                 csr_rdata,
  output logic                        csr_error,
  output logic                        irq
);

endmodule
