// Four-state reset check: no control output of cre is unknown after reset
`timescale 1ns/1ps

module xprop_tb;
  import cre_pkg::*;

  localparam real CORE_HALF_NS = 0.357;
  localparam real REG_HALF_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int REG_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 2;
  localparam int CHECK_CYCLES = 400;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  logic rx_valid = 1'b0;
  logic [HEADER_BITS-1:0] rx_header = '0;
  logic [FLIT_BITS-1:0] rx_data = '0;
  logic rx_active = 1'b1;
  logic rx_credit;
  logic rx_ready;
  logic tx_valid;
  logic [HEADER_BITS-1:0] tx_header;
  logic [FLIT_BITS-1:0] tx_data;
  logic tx_active;
  logic tx_credit = 1'b0;
  logic tx_ready = 1'b1;

  logic [3:0] axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_arready = 1'b1;
  logic [3:0] axi_rid = '0;
  logic [FLIT_BITS-1:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [3:0] axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  logic axi_awready = 1'b1;
  logic [FLIT_BITS-1:0] axi_wdata;
  logic [63:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready = 1'b1;
  logic [3:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;
  logic axi_bvalid = 1'b0;
  logic axi_bready;

  logic reg_in_valid = 1'b0;
  logic [15:0] reg_in_data = '0;
  logic reg_out_valid;
  logic [15:0] reg_out_data;
  logic [5:0] reg_node_id = 6'd1;
  logic reg_irq;

  cre u_dut (.*);

  always #(CORE_HALF_NS * 1ns) core_clk = ~core_clk;
  always #(REG_HALF_NS * 1ns) reg_clk = ~reg_clk;

  // control outputs, and each data group with the valid that covers it
  wire [11:0] control = {rx_credit, rx_ready, tx_valid, tx_active, axi_arvalid, axi_rready,
                         axi_awvalid, axi_wvalid, axi_wlast, axi_bready, reg_out_valid, reg_irq};
  string control_names[12] = '{"rx_credit", "rx_ready", "tx_valid", "tx_active", "axi_arvalid", "axi_rready",
                               "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "reg_out_valid", "reg_irq"};

  int errors = 0;

  task automatic unknown(string name, int cycle);
    errors++;
    if (errors <= 10) begin
      $error("xprop: %s unknown in cycle %0d after reset", name, cycle);
    end
  endtask

  // resets
  initial begin
    fork
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        wait (reg_rst_n);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
  end

  // checks, on the falling edge when outputs are settled
  initial begin
    wait (core_rst_n && reg_rst_n);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int k = 0; k < 12; k++) begin
        if ($isunknown(control[11 - k])) unknown(control_names[k], cycle);
      end
      if (tx_valid && $isunknown({tx_header, tx_data})) unknown("tx_header or tx_data with tx_valid", cycle);
      if (axi_arvalid && $isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}))
        unknown("AR fields with axi_arvalid", cycle);
      if (axi_awvalid && $isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}))
        unknown("AW fields with axi_awvalid", cycle);
      if (axi_wvalid && $isunknown(axi_wstrb)) unknown("axi_wstrb with axi_wvalid", cycle);
      if (reg_out_valid && $isunknown(reg_out_data)) unknown("reg_out_data with reg_out_valid", cycle);
    end
    if (errors == 0) begin
      $display("xprop: PASS, %0d control outputs known for %0d cycles after reset", 12, CHECK_CYCLES);
    end else begin
      $display("xprop: FAIL, %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
