// Issue stage of the link. Each cycle the next flit of the current record
// issues to all four lanes when its ring flit is at the rx head, its operand
// beat has been noted, a send queue entry and a write station entry can be
// reserved, and the throttle is off. Headers of the ring flits it consumes are
// checked against the record, and a mismatch stops the tile.
module cre_issue
  import cre_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       stopped,

  // records from the sequencer
  input  logic                       record_valid,
  output logic                       record_take,
  input  step_type_t                 record_type,
  input  logic                       record_fp32,
  input  logic                       record_interrupt,
  input  logic [7:0]                 record_tag,
  input  logic [7:0]                 record_receive_tag,
  input  logic [15:0]                record_chunk,
  input  logic [6:0]                 record_address,
  input  logic                       record_last,
  input  logic                       record_last_chunk,
  input  logic [BLOCK_BITS-1:0]      record_block,

  // position of the current record
  output logic                       current_valid,
  output logic [15:0]                current_chunk,
  output logic [6:0]                 current_address,

  // rx head
  input  logic                       head_valid,
  input  logic [HEADER_BITS-1:0]     head_header,
  input  logic [FLIT_BITS-1:0]       head_data,
  input  logic                       head_crc_bad,
  output logic                       pop,

  // events, registered at the link input
  input  logic                       beat_noted,
  input  logic                       write_beat_done,
  input  logic                       write_response,
  input  logic                       throttle_q,
  input  logic                       flit_sent,

  // issue bus, one copy per lane
  output logic [LANES-1:0]           issue_valid,
  output logic [2*LANES-1:0]         issue_op,
  output logic [LANES-1:0]           issue_fp32,
  output logic [SLOT_BITS*LANES-1:0] issue_slot,
  output logic [LANES-1:0]           issue_to_send,
  output logic [LANES-1:0]           issue_to_store,
  output logic [FLIT_BITS-1:0]       issue_data,

  // chunk metadata to the tx port
  output logic                       meta_push,
  output logic [7:0]                 meta_tag,
  output logic [15:0]                meta_chunk,
  output logic                       meta_fp32,
  output logic                       poison_set,

  // write requests to the top
  output logic                       wr_req_valid,
  output logic [BLOCK_BITS-1:0]      wr_req_block,
  input  logic                       wr_req_ready_q,

  // status and events
  output logic                       slot_freed,
  output logic                       writes_quiet,
  output logic                       group_quiet,
  output logic                       last_issued,
  output logic                       step_done,
  output logic                       header_error,
  output logic                       flit_received
);

  localparam int INDEX_BITS = $clog2(FLITS_PER_CHUNK);
  localparam int BEAT_BITS = $clog2(STAGING_SLOTS) + 1;
  localparam int SEND_BITS = $clog2(SEND_ENTRIES) + 1;
  localparam int STORE_BITS = $clog2(WRITE_ENTRIES) + 1;
  localparam int BURST_BITS = 6;
  localparam int BURST_INDEX_BITS = $clog2(BURST_BEATS);
  localparam int INTERVAL_BF16 = issue_interval(1'b0);
  localparam int INTERVAL_FP32 = issue_interval(1'b1);

  // current record
  logic                  ring;
  logic                  reads;
  logic                  sends;
  logic                  stores;
  lane_op_t              op;
  logic                  fp32;
  logic                  interrupt;
  logic [7:0]            tag;
  logic [7:0]            receive_tag;
  logic                  last_record;
  logic                  last_chunk;
  logic [BLOCK_BITS-1:0] block;
  logic [INDEX_BITS-1:0] flit;
  logic                  flit_last;

  assign flit_last = flit == INDEX_BITS'(FLITS_PER_CHUNK - 1);

  // reservations and counts
  logic [BEAT_BITS-1:0]  beats;
  logic [SEND_BITS-1:0]  send_count;
  logic [STORE_BITS-1:0] store_count;
  logic [BURST_BITS-1:0] burst_count;
  logic [SLOT_BITS-1:0]  slot;
  logic                  request_free;
  logic                  interval_ready;

  // issue decision
  logic blocked;
  logic ring_ready;
  logic operand_ready;
  logic send_ready;
  logic store_ready;
  logic issue;
  logic burst_start;

  assign blocked = stopped || header_error;
  assign burst_start = flit[BURST_INDEX_BITS-1:0] == '0;
  assign ring_ready = !ring || head_valid;
  assign operand_ready = !reads || beats != '0;
  assign send_ready = !sends || send_count != SEND_BITS'(SEND_ENTRIES);
  assign store_ready = !stores || (store_count != STORE_BITS'(WRITE_ENTRIES) && (request_free || !burst_start));
  assign issue = current_valid && !blocked && !throttle_q && interval_ready && ring_ready && operand_ready && send_ready && store_ready;
  assign pop = issue && ring;

  // header check
  logic [HEADER_BITS-1:0] expected;
  logic                   mismatch;

  assign expected = {receive_tag, current_chunk, flit, fp32};
  assign mismatch = current_valid && ring && !flit_last && head_valid && !blocked && head_header != expected;

  always_ff @(posedge core_clk) begin
    if (!rst_n || stopped) begin
      header_error <= 1'b0;
    end else if (mismatch) begin
      header_error <= 1'b1;
    end
  end

  // record load
  assign record_take = record_valid && (!current_valid || (issue && flit_last));

  always_ff @(posedge core_clk) begin
    if (!rst_n || stopped) begin
      current_valid <= 1'b0;
      flit <= '0;
    end else begin
      if (record_take) begin
        current_valid <= 1'b1;
      end else if (issue && flit_last) begin
        current_valid <= 1'b0;
      end
      if (issue) begin
        flit <= flit + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (record_take) begin
      ring <= record_type != STEP_PUT;
      reads <= record_type inside {STEP_PUT, STEP_REDUCE_PUT, STEP_REDUCE_STORE_PUT, STEP_REDUCE_STORE};
      sends <= record_type inside {STEP_PUT, STEP_REDUCE_PUT, STEP_REDUCE_STORE_PUT, STEP_STORE_PUT};
      stores <= record_type inside {STEP_REDUCE_STORE_PUT, STEP_REDUCE_STORE, STEP_STORE_PUT, STEP_STORE};
      if (record_type == STEP_PUT) begin
        op <= OP_PASS_OPERAND;
      end else if (record_type inside {STEP_STORE_PUT, STEP_STORE}) begin
        op <= OP_PASS_RING;
      end else begin
        op <= OP_ADD;
      end
      fp32 <= record_fp32;
      interrupt <= record_interrupt;
      tag <= record_tag;
      receive_tag <= record_receive_tag;
      current_chunk <= record_chunk;
      current_address <= record_address;
      last_record <= record_last;
      last_chunk <= record_last_chunk;
      block <= record_block;
    end
  end

  // issue interval
  // With fewer adders the interval counts only cycles without the throttle,
  // because the lanes stop their passes under the throttle as well.
  if (INTERVAL_BF16 > 1) begin : g_interval
    localparam int WAIT_BITS = $clog2(INTERVAL_BF16);

    logic [WAIT_BITS-1:0] wait_count;

    always_ff @(posedge core_clk) begin
      if (!rst_n || stopped) begin
        wait_count <= '0;
      end else if (issue) begin
        wait_count <= fp32 ? WAIT_BITS'(INTERVAL_FP32 - 1) : WAIT_BITS'(INTERVAL_BF16 - 1);
      end else if (wait_count != '0 && !throttle_q) begin
        wait_count <= wait_count - 1'b1;
      end
    end

    assign interval_ready = wait_count == '0;
  end else begin : g_every_cycle
    assign interval_ready = 1'b1;
  end

  // issue bus
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= {LANES{issue && !mismatch}};
    end
  end

  always_ff @(posedge core_clk) begin
    issue_op <= {LANES{op}};
    issue_fp32 <= {LANES{fp32}};
    issue_slot <= {LANES{slot}};
    issue_to_send <= {LANES{sends}};
    issue_to_store <= {LANES{stores}};
    issue_data <= head_data;
  end

  // tx metadata
  // Flit 0 pushes the chunk's metadata and flit 127 may poison it. Both are
  // registered alike, so the poison always meets its own chunk's entry.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      meta_push <= 1'b0;
      poison_set <= 1'b0;
      flit_received <= 1'b0;
      last_issued <= 1'b0;
    end else begin
      meta_push <= issue && sends && flit == '0;
      poison_set <= issue && sends && ring && flit_last && head_crc_bad;
      flit_received <= pop && !mismatch;
      last_issued <= issue && flit_last && last_record;
    end
  end

  always_ff @(posedge core_clk) begin
    meta_tag <= tag;
    meta_chunk <= current_chunk;
    meta_fp32 <= fp32;
  end

  // operand beats and slots
  // A slot is given back two cycles after its flit issues, when the lane has
  // read it. The beat that reuses it comes at least a read round trip later.
  logic [1:0] freeing;

  always_ff @(posedge core_clk) begin
    if (!rst_n || stopped) begin
      beats <= '0;
      slot <= '0;
      freeing <= '0;
    end else begin
      beats <= beats + BEAT_BITS'(beat_noted) - BEAT_BITS'(issue && reads);
      slot <= slot + SLOT_BITS'(issue && reads);
      freeing <= {freeing[0], issue && reads};
    end
  end

  assign slot_freed = freeing[1];

  // write requests, one per 16 flits stored
  // The request is loaded with the issue of the burst's first flit, which
  // waits while the request before it is still presented.
  logic                  request_push;
  logic [BLOCK_BITS-1:0] request_block;
  logic                  request_before;

  assign request_push = issue && stores && burst_start;
  assign request_block = block + BLOCK_BITS'(flit[INDEX_BITS-1:BURST_INDEX_BITS]);

  // The top's request station drops ready for a cycle after taking a request,
  // so the registered ready tells which edge took it.
  assign request_free = !wr_req_valid || (request_before && wr_req_ready_q);

  always_ff @(posedge core_clk) begin
    if (!rst_n || stopped) begin
      wr_req_valid <= 1'b0;
      request_before <= 1'b0;
    end else begin
      request_before <= wr_req_valid;
      if (request_free) begin
        wr_req_valid <= request_push;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_free) begin
      wr_req_block <= request_block;
    end
  end

  // reservations
  logic [SEND_BITS-1:0]  send_next;
  logic [BURST_BITS-1:0] burst_next;

  assign send_next = send_count + SEND_BITS'(issue && sends) - SEND_BITS'(flit_sent);
  assign burst_next = burst_count + BURST_BITS'(request_push) - BURST_BITS'(write_response);

  always_ff @(posedge core_clk) begin
    if (!rst_n || stopped) begin
      send_count <= '0;
      store_count <= '0;
      burst_count <= '0;
    end else begin
      send_count <= send_next;
      store_count <= store_count + STORE_BITS'(issue && stores) - STORE_BITS'(write_beat_done);
      burst_count <= burst_next;
    end
  end

  assign writes_quiet = burst_count == '0;
  assign group_quiet = send_count == '0 && burst_count == '0;

  // step done
  // The last flit of an interrupting step takes a snapshot of the sends and
  // write bursts still open, and the bit is set when those have all finished.
  // A later snapshot covers an earlier one, which merges their events.
  logic                  step_pending;
  logic [SEND_BITS-1:0]  step_sends;
  logic [BURST_BITS-1:0] step_bursts;
  logic                  step_snapshot;
  logic                  step_finished;

  assign step_snapshot = issue && flit_last && interrupt && last_chunk;
  assign step_finished = step_pending && step_sends == '0 && step_bursts == '0;

  always_ff @(posedge core_clk) begin
    if (!rst_n || stopped) begin
      step_pending <= 1'b0;
      step_done <= 1'b0;
    end else begin
      step_done <= step_finished && !step_snapshot;
      if (step_snapshot) begin
        step_pending <= 1'b1;
      end else if (step_finished) begin
        step_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (step_snapshot) begin
      step_sends <= send_next;
      step_bursts <= burst_next;
    end else begin
      if (step_sends != '0 && flit_sent) begin
        step_sends <= step_sends - 1'b1;
      end
      if (step_bursts != '0 && write_response) begin
        step_bursts <= step_bursts - 1'b1;
      end
    end
  end

endmodule
