// Register router and the top registers 0x40 to 0x44
module cre_top_csr (
  input  logic        core_clk,
  input  logic        rst_n,

  // access from the register bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [6:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        done,
  output logic [31:0] done_rdata,
  output logic        done_error,

  // link partition registers 0x00 to 0x3F
  output logic        csr_valid,
  output logic        csr_write,
  output logic [5:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ready,
  input  logic [31:0] csr_rdata,
  input  logic        csr_error,

  // top registers
  output logic [3:0]  read_id,
  output logic [3:0]  write_id,
  output logic [7:0]  threshold,
  output logic        throttle_enable,
  output logic        monitor_enable,
  output logic [3:0]  monitor_trim,
  input  logic [7:0]  droop_code,
  input  logic [7:0]  temp_code,
  input  logic        throttle,
  input  logic [31:0] throttle_cycles
);

  localparam logic [5:0] AXI_ID = 6'h00;
  localparam logic [5:0] THROTTLE = 6'h01;
  localparam logic [5:0] MONITOR = 6'h02;
  localparam logic [5:0] MONITOR_CONTROL = 6'h03;
  localparam logic [5:0] THROTTLE_CYCLES = 6'h04;

  logic        top_access;
  logic        top_write;
  logic        top_done;
  logic        top_error;
  logic [31:0] top_rdata;
  logic [31:0] read_value;
  logic        mapped;

  assign top_access = access_valid && access_address[6];
  assign top_write = top_access && access_write;

  // link bus
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      csr_valid <= 1'b0;
    end else if (access_valid && !access_address[6]) begin
      csr_valid <= 1'b1;
    end else if (csr_ready) begin
      csr_valid <= 1'b0;
    end
  end

  assign csr_write = access_write;
  assign csr_addr = access_address[5:0];
  assign csr_wdata = access_wdata;

  // top register decode
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (access_address[5:0])
      AXI_ID: read_value[7:0] = {write_id, read_id};
      THROTTLE: read_value[8:0] = {throttle_enable, threshold};
      MONITOR: read_value[16:0] = {throttle, temp_code, droop_code};
      MONITOR_CONTROL: read_value[4:0] = {monitor_trim, monitor_enable};
      THROTTLE_CYCLES: read_value = throttle_cycles;
      default: mapped = 1'b0;
    endcase
  end

  // writable registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_id <= '0;
      write_id <= '0;
      threshold <= 8'hFF;
      throttle_enable <= 1'b0;
      monitor_enable <= 1'b1;
      monitor_trim <= '0;
    end else if (top_write) begin
      case (access_address[5:0])
        AXI_ID: begin
          read_id <= access_wdata[3:0];
          write_id <= access_wdata[7:4];
        end
        THROTTLE: begin
          threshold <= access_wdata[7:0];
          throttle_enable <= access_wdata[8];
        end
        MONITOR_CONTROL: begin
          monitor_enable <= access_wdata[0];
          monitor_trim <= access_wdata[4:1];
        end
        default: begin
        end
      endcase
    end
  end

  // top response
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      top_done <= 1'b0;
    end else begin
      top_done <= top_access;
    end
  end

  always_ff @(posedge core_clk) begin
    if (top_access) begin
      top_error <= !mapped;
      top_rdata <= read_value;
    end
  end

  // response to the bridge
  assign done = top_done || (csr_valid && csr_ready);
  assign done_rdata = top_done ? top_rdata : csr_rdata;
  assign done_error = top_done ? top_error : csr_error;

endmodule
