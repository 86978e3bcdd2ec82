// Stand-in for cre whose rx_credit flop has no reset, so it stays unknown
module cre
  import cre_pkg::*;
(
  input  logic core_clk, core_rst_n, reg_clk, reg_rst_n, scan_en, test_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,
  input  logic rx_valid, rx_active,
  input  logic [HEADER_BITS-1:0] rx_header,
  input  logic [FLIT_BITS-1:0] rx_data,
  output logic rx_credit, rx_ready,
  output logic tx_valid, tx_active,
  output logic [HEADER_BITS-1:0] tx_header,
  output logic [FLIT_BITS-1:0] tx_data,
  input  logic tx_credit, tx_ready,
  output logic [3:0] axi_arid, axi_awid,
  output logic [31:0] axi_araddr, axi_awaddr,
  output logic [7:0] axi_arlen, axi_awlen,
  output logic [2:0] axi_arsize, axi_awsize,
  output logic [1:0] axi_arburst, axi_awburst,
  output logic axi_arvalid, axi_awvalid,
  input  logic axi_arready, axi_awready,
  input  logic [3:0] axi_rid, axi_bid,
  input  logic [FLIT_BITS-1:0] axi_rdata,
  input  logic [1:0] axi_rresp, axi_bresp,
  input  logic axi_rlast, axi_rvalid, axi_bvalid, axi_wready,
  output logic axi_rready, axi_bready,
  output logic [FLIT_BITS-1:0] axi_wdata,
  output logic [63:0] axi_wstrb,
  output logic axi_wlast, axi_wvalid,
  input  logic reg_in_valid,
  input  logic [15:0] reg_in_data,
  output logic reg_out_valid,
  output logic [15:0] reg_out_data,
  input  logic [5:0] reg_node_id,
  output logic reg_irq
);

  logic credit_q;

  always_ff @(posedge core_clk) begin
    credit_q <= credit_q | rx_valid;
  end

  assign rx_credit = credit_q;
  assign {rx_ready, tx_valid, tx_active, axi_arvalid, axi_awvalid, axi_wvalid, axi_wlast} = '0;
  assign {axi_rready, axi_bready, reg_out_valid, reg_irq} = '0;
  assign {scan_out, tx_header, tx_data, axi_wdata, axi_wstrb, reg_out_data} = '0;
  assign {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} = '0;
  assign {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} = '0;

endmodule
