// Descriptor queue of 128 entries in two 128 x 64 SRAMs. The sequencer reads
// entries at any address and retires a whole group at once. A
// push from the registers takes the SRAM only in a cycle without a read, so it
// may wait a few cycles, which the register bus handshake allows.
module cre_desc_queue
  import cre_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  // push from the registers
  input  logic         push_valid,
  input  logic [127:0] push_data,
  output logic         push_done,
  output logic         overflow,

  // sequencer reads, data in read_data two cycles later
  input  logic         read_valid,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data,

  // group retire and clear
  input  logic         pop,
  input  logic [7:0]   pop_count,
  input  logic         clear,

  // state
  output logic [6:0]   head,
  output logic [7:0]   count,
  output logic         group_queued
);

  localparam int INDEX_BITS = $clog2(DESC_ENTRIES);
  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DESC_ENTRIES);

  logic [INDEX_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] groups;
  logic                  write;

  // push arbitration
  // A push never meets a pop, so each count takes one step at a time.
  assign push_done = push_valid && !read_valid && !pop;
  assign overflow = push_done && count == FULL;
  assign write = push_done && count != FULL;

  // SRAM port
  logic                  ram_enable;
  logic [INDEX_BITS-1:0] ram_address;
  logic [1:0][63:0]      ram_rdata;

  assign ram_enable = read_valid || write;
  assign ram_address = read_valid ? read_address : tail;

  // bits 63:0 in RAM 0, bits 127:64 in RAM 1
  cre_sram_128x64 u_descriptor_ram [1:0] (
    .clk   (core_clk),
    .ce    (ram_enable),
    .we    (!read_valid),
    .addr  (ram_address),
    .wdata (push_data),
    .rdata (ram_rdata)
  );

  // read data register
  logic reading;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else begin
      reading <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reading) begin
      read_data <= ram_rdata;
    end
  end

  // pointers and counts
  always_ff @(posedge core_clk) begin
    if (!rst_n || clear) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      groups <= '0;
    end else begin
      if (pop) begin
        head <= head + pop_count[INDEX_BITS-1:0];
        count <= count - pop_count;
        groups <= groups - 1'b1;
      end else if (write) begin
        tail <= tail + 1'b1;
        count <= count + 1'b1;
        groups <= groups + COUNT_BITS'(push_data[6]);
      end
    end
  end

  assign group_queued = groups != '0;

endmodule
