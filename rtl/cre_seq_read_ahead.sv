// Operand read-ahead: requests the eight 1 KB blocks of each record in issue
// order, each once 16 staging slots are free, and holds a fenced record back
// until the issue stage has reached it and every write so far has its response.
module cre_seq_read_ahead
  import cre_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  stopped,

  // read records from the sequencer
  input  logic                  read_valid,
  output logic                  read_take,
  input  logic                  read_fence,
  input  logic [15:0]           read_chunk,
  input  logic [6:0]            read_address,
  input  logic [BLOCK_BITS-1:0] read_block,

  // issue stage position and writes
  input  logic                  current_valid,
  input  logic [15:0]           current_chunk,
  input  logic [6:0]            current_address,
  input  logic                  writes_quiet,
  input  logic                  slot_freed,

  // request to the top, ready registered at the link input
  output logic                  rd_req_valid,
  output logic [BLOCK_BITS-1:0] rd_req_block,
  input  logic                  rd_req_ready_q
);

  localparam int FREE_BITS = $clog2(STAGING_SLOTS) + 1;
  localparam int BLOCKS_PER_CHUNK = FLITS_PER_CHUNK / BURST_BEATS;
  localparam int BLOCK_COUNT_BITS = $clog2(BLOCKS_PER_CHUNK);

  // The top's request station drops ready for at least a cycle after it takes
  // a request, so a request that was valid in the last cycle with ready high
  // was taken at the last edge, and no other was.
  logic valid_before;
  logic accepted;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_before <= 1'b0;
    end else begin
      valid_before <= rd_req_valid;
    end
  end

  assign accepted = valid_before && rd_req_ready_q;

  // fence
  // A new record always arrives after a cycle without one, so the registered
  // compare never carries over from the record before.
  logic fence_clear;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fence_clear <= 1'b0;
    end else begin
      fence_clear <= read_valid && current_valid && current_chunk == read_chunk && current_address == read_address && writes_quiet;
    end
  end

  // next request
  logic [FREE_BITS-1:0]        free_slots;
  logic [BLOCK_COUNT_BITS-1:0] block;
  logic                        load;

  assign load = (!rd_req_valid || accepted) && read_valid && free_slots[FREE_BITS-1:4] != '0 && (!read_fence || fence_clear);
  assign read_take = load && block == BLOCK_COUNT_BITS'(BLOCKS_PER_CHUNK - 1);

  always_ff @(posedge core_clk) begin
    if (!rst_n || stopped) begin
      rd_req_valid <= 1'b0;
      block <= '0;
      free_slots <= FREE_BITS'(STAGING_SLOTS);
    end else begin
      if (load) begin
        rd_req_valid <= 1'b1;
        block <= block + 1'b1;
      end else if (accepted) begin
        rd_req_valid <= 1'b0;
      end
      free_slots <= free_slots - (load ? FREE_BITS'(BURST_BEATS) : '0) + FREE_BITS'(slot_freed);
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      rd_req_block <= read_block + BLOCK_BITS'(block);
    end
  end

endmodule
