// Link registers 0x00 to 0x3F and the stopped state. Error events stop the
// tile at once, and a restart is taken only once the AXI4 port is idle and the
// lanes have had time to empty.
module cre_link_csr
  import cre_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  // register bus from the top
  input  logic         csr_valid,
  input  logic         csr_write,
  input  logic [5:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ready,
  output logic [31:0]  csr_rdata,
  output logic         csr_error,
  output logic         irq,

  // control
  output logic         run,
  output logic         clear_queue,
  output logic         stopped,

  // descriptor push
  output logic         push_valid,
  output logic [127:0] push_data,
  input  logic         push_done,
  input  logic         queue_overflow,

  // status
  input  logic         group_active,
  input  logic         axi_idle,
  input  logic         rx_link_up,
  input  logic         tx_link_up,
  input  logic [7:0]   queue_count,

  // events
  input  logic         rx_crc_error,
  input  logic         rx_header_error,
  input  logic         rx_link_lost,
  input  logic         tx_link_lost,
  input  logic         axi_read_error,
  input  logic         axi_write_error,
  input  logic         bad_descriptor,
  input  logic         rx_overrun,
  input  logic         step_done,
  input  logic         group_done,
  input  logic         flit_sent,
  input  logic         flit_received
);

  localparam logic [31:0] ENGINE_ID = 32'h43524501;

  // The lanes and the AXI4 port need a few cycles to settle after a stop, and
  // ready and active must stay low for at least 16 cycles.
  localparam int SETTLE_CYCLES = 16;
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  // register numbers
  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;
  localparam logic [5:0] ERROR = 6'h03;
  localparam logic [5:0] IRQ_STATUS = 6'h04;
  localparam logic [5:0] IRQ_ENABLE = 6'h05;
  localparam logic [5:0] DESC_DATA0 = 6'h06;
  localparam logic [5:0] DESC_DATA1 = 6'h07;
  localparam logic [5:0] DESC_DATA2 = 6'h08;
  localparam logic [5:0] DESC_DATA3 = 6'h09;
  localparam logic [5:0] DESC_PUSH = 6'h0A;
  localparam logic [5:0] CRC_ERRORS = 6'h0B;
  localparam logic [5:0] FLITS_SENT = 6'h0C;
  localparam logic [5:0] FLITS_RECEIVED = 6'h0D;

  // bus input register
  logic        bus_valid;
  logic        bus_write;
  logic [5:0]  bus_addr;
  logic [31:0] bus_wdata;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= csr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    bus_write <= csr_write;
    bus_addr <= csr_addr;
    bus_wdata <= csr_wdata;
  end

  // access handshake
  // The registered valid is still high for a cycle after our answer, so an
  // answered access is ignored until its valid has been seen low.
  logic answered;
  logic access;
  logic done;
  logic write;

  assign access = bus_valid && !answered;
  assign push_valid = access && bus_write && bus_addr == DESC_PUSH;
  assign done = access && (!push_valid || push_done);
  assign write = done && bus_write;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      answered <= 1'b0;
      csr_ready <= 1'b0;
    end else begin
      answered <= done || (answered && bus_valid);
      csr_ready <= done;
    end
  end

  // register state
  logic [8:0]                 error;
  logic [2:0]                 irq_status;
  logic [2:0]                 irq_enable;
  logic [3:0][31:0]           descriptor;
  logic [31:0]                crc_errors;
  logic [31:0]                flits_sent;
  logic [31:0]                flits_received;
  logic [SETTLE_BITS-1:0]     settle;
  logic                       drained;

  assign push_data = descriptor;
  assign drained = axi_idle && settle == SETTLE_BITS'(SETTLE_CYCLES);

  // error and interrupt events
  logic [8:0] error_set;
  logic [2:0] irq_set;
  logic       stop_event;

  // Our own stop makes the rx port discard flits still on the wires, which is
  // not an overrun.
  assign error_set = {rx_overrun && !stopped, queue_overflow, bad_descriptor, axi_write_error, axi_read_error,
                      tx_link_lost, rx_link_lost, rx_header_error, rx_crc_error};
  assign irq_set = {error_set != '0, group_done, step_done};
  assign stop_event = rx_header_error || rx_link_lost || tx_link_lost || bad_descriptor;

  // writes
  logic control_write;

  assign control_write = write && bus_addr == CONTROL;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      clear_queue <= 1'b0;
      error <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      descriptor <= '0;
    end else begin
      if (control_write) begin
        run <= bus_wdata[0];
      end
      clear_queue <= control_write && bus_wdata[2];
      error <= (error & ~((write && bus_addr == ERROR) ? bus_wdata[8:0] : 9'b0)) | error_set;
      irq_status <= (irq_status & ~((write && bus_addr == IRQ_STATUS) ? bus_wdata[2:0] : 3'b0)) | irq_set;
      if (write && bus_addr == IRQ_ENABLE) begin
        irq_enable <= bus_wdata[2:0];
      end
      for (int i = 0; i < 4; i++) begin
        if (write && bus_addr == DESC_DATA0 + 6'(i)) begin
          descriptor[i] <= bus_wdata;
        end
      end
    end
  end

  // stopped state
  logic restart;

  assign restart = control_write && bus_wdata[1] && stopped && drained;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stopped <= 1'b0;
      settle <= SETTLE_BITS'(SETTLE_CYCLES);
    end else begin
      if (stop_event) begin
        stopped <= 1'b1;
      end else if (restart) begin
        stopped <= 1'b0;
      end
      if (stop_event) begin
        settle <= '0;
      end else if (settle != SETTLE_BITS'(SETTLE_CYCLES)) begin
        settle <= settle + 1'b1;
      end
    end
  end

  // counters
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      crc_errors <= '0;
      flits_sent <= '0;
      flits_received <= '0;
    end else begin
      if (rx_crc_error && crc_errors != '1) begin
        crc_errors <= crc_errors + 1'b1;
      end
      flits_sent <= flits_sent + 32'(flit_sent);
      flits_received <= flits_received + 32'(flit_received);
    end
  end

  // read data
  logic [31:0] read_value;
  logic        mapped;

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (bus_addr)
      ID: read_value = ENGINE_ID;
      CONTROL: read_value[0] = run;
      STATUS: read_value[15:0] = {queue_count, 3'b000, tx_link_up, rx_link_up, drained, stopped, group_active};
      ERROR: read_value[8:0] = error;
      IRQ_STATUS: read_value[2:0] = irq_status;
      IRQ_ENABLE: read_value[2:0] = irq_enable;
      DESC_DATA0: read_value = descriptor[0];
      DESC_DATA1: read_value = descriptor[1];
      DESC_DATA2: read_value = descriptor[2];
      DESC_DATA3: read_value = descriptor[3];
      DESC_PUSH: read_value = '0;
      CRC_ERRORS: read_value = crc_errors;
      FLITS_SENT: read_value = flits_sent;
      FLITS_RECEIVED: read_value = flits_received;
      default: mapped = 1'b0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      csr_error <= 1'b0;
    end else if (done) begin
      csr_error <= !mapped;
    end
  end

  always_ff @(posedge core_clk) begin
    if (done) begin
      csr_rdata <= read_value;
    end
  end

  // interrupt
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (irq_status & irq_enable) != '0;
    end
  end

endmodule
