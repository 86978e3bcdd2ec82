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
  input  logic [23:0]            scan_in,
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

endmodule
