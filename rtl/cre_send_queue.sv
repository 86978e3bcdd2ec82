// Send queue of 128 flits in two SRAM banks interleaved by flit count. A read
// and a write that meet in one bank in one cycle let the read go first, and
// the write waits one cycle in a hold register. Reads run up to two flits
// ahead into two output slots, one per bank, so the head can leave every cycle.
module cre_send_queue
  import cre_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 clear,

  // write from the link input register
  input  logic                 push,
  input  logic [FLIT_BITS-1:0] push_data,

  // head to the tx output register
  output logic                 head_valid,
  output logic [FLIT_BITS-1:0] head_data,
  input  logic                 pop,
  output logic                 empty
);

  localparam int INDEX_BITS = $clog2(SEND_ENTRIES);
  localparam int COUNT_BITS = INDEX_BITS + 1;

  // queue counts
  logic [COUNT_BITS-1:0] write_count;
  logic [COUNT_BITS-1:0] read_count;
  logic [1:0]            prefetched;

  // hold register
  logic                  hold_valid;
  logic [COUNT_BITS-1:0] hold_count;
  logic [FLIT_BITS-1:0]  hold_data;

  // read request
  logic [COUNT_BITS-1:0] readable_end;
  logic                  read;
  logic                  read_bank;

  assign readable_end = hold_valid ? hold_count : write_count;
  assign read = !clear && read_count != readable_end && (prefetched != 2'd2 || pop);
  assign read_bank = read_count[0];

  // bank arbitration
  logic hold_bank;
  logic write_bank;
  logic write_blocked;
  logic write_direct;
  logic write_hold;

  // A flit is held only after losing its bank to a read, and reads in
  // back-to-back cycles alternate banks, so the held flit is always written in
  // the next cycle. The next flit lies in the other bank and can only meet a
  // read, so one hold register is enough.
  assign hold_bank = hold_count[0];
  assign write_bank = write_count[0];
  assign write_blocked = read && read_bank == write_bank;
  assign write_direct = push && !clear && !write_blocked;
  assign write_hold = push && !clear && write_blocked;

  // SRAM ports per bank
  logic [1:0]                 bank_read;
  logic [1:0]                 bank_enable;
  logic [1:0][INDEX_BITS-2:0] bank_address;
  logic [1:0][FLIT_BITS-1:0]  bank_wdata;
  logic [1:0][FLIT_BITS-1:0]  bank_rdata;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = read && read_bank == 1'(b);
      bank_enable[b] = bank_read[b] || (hold_valid && hold_bank == 1'(b)) || (write_direct && write_bank == 1'(b));
      if (bank_read[b]) begin
        bank_address[b] = read_count[INDEX_BITS-1:1];
      end else if (hold_valid && hold_bank == 1'(b)) begin
        bank_address[b] = hold_count[INDEX_BITS-1:1];
      end else begin
        bank_address[b] = write_count[INDEX_BITS-1:1];
      end
      bank_wdata[b] = (hold_valid && hold_bank == 1'(b)) ? hold_data : push_data;
    end
  end

  // bank 0 is RAMs 0 and 1, bank 1 is RAMs 2 and 3
  cre_sram_64x256 u_send_ram [3:0] (
    .clk   (core_clk),
    .ce    ({{2{bank_enable[1]}}, {2{bank_enable[0]}}}),
    .we    ({{2{!bank_read[1]}}, {2{!bank_read[0]}}}),
    .addr  ({{2{bank_address[1]}}, {2{bank_address[0]}}}),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  // counts and hold register
  always_ff @(posedge core_clk) begin
    if (!rst_n || clear) begin
      write_count <= '0;
      read_count <= '0;
      hold_valid <= 1'b0;
    end else begin
      write_count <= write_count + COUNT_BITS'(push);
      read_count <= read_count + COUNT_BITS'(read);
      hold_valid <= write_hold;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_hold) begin
      hold_count <= write_count;
      hold_data <= push_data;
    end
  end

  // output slots
  logic [1:0]                reading;
  logic [1:0]                slot_valid;
  logic [1:0][FLIT_BITS-1:0] slot_data;
  logic                      head_slot;

  always_ff @(posedge core_clk) begin
    if (!rst_n || clear) begin
      reading <= '0;
      slot_valid <= '0;
      prefetched <= '0;
      head_slot <= 1'b0;
    end else begin
      reading <= bank_read;
      for (int b = 0; b < 2; b++) begin
        slot_valid[b] <= reading[b] || (slot_valid[b] && !(pop && head_slot == 1'(b)));
      end
      prefetched <= prefetched + 2'(read) - 2'(pop);
      head_slot <= head_slot ^ pop;
    end
  end

  // SRAM data go straight into the slot of their bank.
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (reading[b]) begin
        slot_data[b] <= bank_rdata[b];
      end
    end
  end

  assign head_valid = slot_valid[head_slot];
  assign head_data = slot_data[head_slot];
  assign empty = read_count == write_count && prefetched == 2'd0;

endmodule
