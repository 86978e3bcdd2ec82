// Operand staging of a reduce lane: 512 slots of 128 bits in two banks of two SRAMs.
// Beats are written in arrival order by the lane's own slot counter, and slot s
// lives in bank s[0]. A read wins over a write to the same bank, and the write then
// waits one cycle in the hold register.
module cre_lane_staging
  import cre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,

  // operand beats
  input  logic                  beat_valid,
  input  logic [SLICE_BITS-1:0] beat_data,

  // issue reads
  input  logic                  read_valid,
  input  logic [SLOT_BITS-1:0]  read_slot,
  output logic [SLICE_BITS-1:0] read_data
);

  localparam int HALF_BITS = SLICE_BITS / 2;
  localparam int INDEX_BITS = SLOT_BITS - 1;

  // write slot counter
  logic [SLOT_BITS-1:0] write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_slot <= '0;
    end else if (beat_valid) begin
      write_slot <= write_slot + 1'b1;
    end
  end

  // bank arbitration
  logic                  read_bank;
  logic                  beat_bank;
  logic                  hold_valid;
  logic                  hold_bank;
  logic [INDEX_BITS-1:0] hold_index;
  logic [SLICE_BITS-1:0] hold_data;
  logic                  hold_blocked;
  logic                  beat_blocked;

  assign read_bank = read_slot[0];
  assign beat_bank = write_slot[0];
  assign hold_blocked = read_valid & (read_bank == hold_bank);
  assign beat_blocked = read_valid & (read_bank == beat_bank);

  // The link never issues two reads of one bank in a row, so a held beat always
  // drains in the next cycle and never shares its bank with a new beat.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      hold_valid <= 1'b0;
    end else if (beat_valid && beat_blocked) begin
      hold_valid <= 1'b1;
    end else if (!hold_blocked) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_blocked) begin
      hold_bank <= beat_bank;
      hold_index <= write_slot[SLOT_BITS-1:1];
      hold_data <= beat_data;
    end
  end

  // bank ports
  logic [1:0]                  bank_read;
  logic [1:0]                  bank_write;
  logic [1:0]                  bank_from_hold;
  logic [1:0][INDEX_BITS-1:0]  bank_addr;
  logic [1:0][SLICE_BITS-1:0]  bank_wdata;
  logic [1:0][SLICE_BITS-1:0]  bank_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b] = read_valid & (read_bank == 1'(b));
    assign bank_from_hold[b] = hold_valid & (hold_bank == 1'(b));
    assign bank_write[b] = ~bank_read[b] & (bank_from_hold[b] | (beat_valid & (beat_bank == 1'(b))));
    assign bank_addr[b] = bank_read[b] ? read_slot[SLOT_BITS-1:1] : bank_from_hold[b] ? hold_index : write_slot[SLOT_BITS-1:1];
    assign bank_wdata[b] = bank_from_hold[b] ? hold_data : beat_data;
  end

  logic [3:0]                 ram_ce;
  logic [3:0]                 ram_we;
  logic [3:0][INDEX_BITS-1:0] ram_addr;
  logic [3:0][HALF_BITS-1:0]  ram_wdata;
  logic [3:0][HALF_BITS-1:0]  ram_rdata;

  for (genvar r = 0; r < 4; r++) begin : g_ram_port
    assign ram_ce[r] = bank_read[r / 2] | bank_write[r / 2];
    assign ram_we[r] = bank_write[r / 2];
    assign ram_addr[r] = bank_addr[r / 2];
    assign ram_wdata[r] = bank_wdata[r / 2][(r % 2) * HALF_BITS +: HALF_BITS];
  end

  cre_sram_256x64 u_staging_ram [3:0] (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  assign bank_rdata[0] = {ram_rdata[1], ram_rdata[0]};
  assign bank_rdata[1] = {ram_rdata[3], ram_rdata[2]};

  // staging data register
  logic read_bank_q;

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
  end

  // The bank select is the only gate between the macro pins and the register,
  // which the 330 ps clock-to-output leaves room for.
  always_ff @(posedge clk) begin
    read_data <= bank_rdata[read_bank_q];
  end

endmodule
