// Ring send port. Lane results enter the link input register and either go
// straight to the tx output register, when the send queue is empty and a
// credit is at hand, or wait in the send queue. Headers come from a small
// metadata FIFO filled at issue, and flit 127 carries the chunk's CRC-32,
// computed as the flits enter and inverted for a poisoned chunk.
module cre_tx_port
  import cre_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   stop,

  // lane results
  input  logic                   lane_valid,
  input  logic [FLIT_BITS-1:0]   lane_data,

  // chunk metadata from the issue logic
  input  logic                   meta_push,
  input  logic [7:0]             meta_tag,
  input  logic [15:0]            meta_chunk,
  input  logic                   meta_fp32,
  input  logic                   poison_set,

  // ring pins
  output logic                   tx_valid,
  output logic [HEADER_BITS-1:0] tx_header,
  output logic [FLIT_BITS-1:0]   tx_data,
  output logic                   tx_active,
  input  logic                   tx_credit,
  input  logic                   tx_ready,

  // status
  output logic                   link_up,
  output logic                   sent
);

  localparam int META_ENTRIES = 4;
  localparam int META_BITS = $clog2(META_ENTRIES);
  localparam int INDEX_BITS = $clog2(FLITS_PER_CHUNK);
  localparam int CREDIT_BITS = $clog2(RX_ENTRIES) + 1;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(FLITS_PER_CHUNK - 1);

  // link input register
  logic                 lane_in_valid;
  logic [FLIT_BITS-1:0] lane_in_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_in_valid <= 1'b0;
    end else begin
      lane_in_valid <= lane_valid && !stop;
    end
  end

  always_ff @(posedge core_clk) begin
    lane_in_data <= lane_data;
  end

  // link state and credits
  logic                   tx_ready_in;
  logic                   tx_credit_in;
  logic                   tx_active_in;
  logic [CREDIT_BITS-1:0] credits;
  logic                   can_send;
  logic                   send;

  // A credit pulse counts only if tx_active was high on the pins with it, so
  // tx_active_in keeps that level next to the registered credit.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tx_ready_in <= 1'b0;
      tx_credit_in <= 1'b0;
      tx_active_in <= 1'b0;
      tx_active <= 1'b0;
    end else begin
      tx_ready_in <= tx_ready;
      tx_credit_in <= tx_credit;
      tx_active_in <= tx_active;
      tx_active <= !stop;
    end
  end

  assign link_up = tx_ready_in && tx_active_in;
  assign can_send = link_up && !stop && credits != '0;

  always_ff @(posedge core_clk) begin
    if (!rst_n || !link_up) begin
      credits <= '0;
    end else begin
      credits <= credits + CREDIT_BITS'(tx_credit_in) - CREDIT_BITS'(send);
    end
  end

  // send queue and bypass
  logic                 queue_head_valid;
  logic [FLIT_BITS-1:0] queue_head_data;
  logic                 queue_empty;
  logic                 bypass;
  logic                 send_queued;

  assign bypass = lane_in_valid && queue_empty && can_send;
  assign send_queued = queue_head_valid && can_send;
  assign send = bypass || send_queued;

  cre_send_queue u_send_queue (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .clear      (stop),
    .push       (lane_in_valid && !bypass),
    .push_data  (lane_in_data),
    .head_valid (queue_head_valid),
    .head_data  (queue_head_data),
    .pop        (send_queued),
    .empty      (queue_empty)
  );

  // flit counts
  logic [INDEX_BITS-1:0] entry_index;
  logic [INDEX_BITS-1:0] send_index;
  logic                  entry_last;
  logic                  send_last;

  assign entry_last = entry_index == LAST_INDEX;
  assign send_last = send_index == LAST_INDEX;

  always_ff @(posedge core_clk) begin
    if (!rst_n || stop) begin
      entry_index <= '0;
      send_index <= '0;
    end else begin
      entry_index <= entry_index + INDEX_BITS'(lane_in_valid);
      send_index <= send_index + INDEX_BITS'(send);
    end
  end

  // CRC of the entering chunk
  logic [31:0] crc_state;
  logic [31:0] crc_next;

  cre_crc32_flit u_crc (
    .crc_in  (crc_state),
    .data    (lane_in_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n || stop) begin
      crc_state <= '0;
    end else if (lane_in_valid) begin
      crc_state <= entry_last ? '0 : crc_next;
    end
  end

  // metadata FIFO
  logic [7:0]           meta_tags [META_ENTRIES];
  logic [15:0]          meta_chunks [META_ENTRIES];
  logic [31:0]          meta_crcs [META_ENTRIES];
  logic [META_ENTRIES-1:0] meta_fp32s;
  logic [META_ENTRIES-1:0] meta_poisons;
  logic [META_BITS-1:0] push_pointer;
  logic [META_BITS-1:0] entry_pointer;
  logic [META_BITS-1:0] head_pointer;

  always_ff @(posedge core_clk) begin
    if (!rst_n || stop) begin
      push_pointer <= '0;
      entry_pointer <= '0;
      head_pointer <= '0;
    end else begin
      push_pointer <= push_pointer + META_BITS'(meta_push);
      entry_pointer <= entry_pointer + META_BITS'(lane_in_valid && entry_last);
      head_pointer <= head_pointer + META_BITS'(send && send_last);
    end
  end

  // Poison marks the newest entry, the chunk whose flit 127 was just issued.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < META_ENTRIES; i++) begin
      if (meta_push && push_pointer == META_BITS'(i)) begin
        meta_tags[i] <= meta_tag;
        meta_chunks[i] <= meta_chunk;
        meta_fp32s[i] <= meta_fp32;
        meta_poisons[i] <= 1'b0;
      end else if (poison_set && push_pointer - 1'b1 == META_BITS'(i)) begin
        meta_poisons[i] <= 1'b1;
      end
      if (lane_in_valid && entry_last && entry_pointer == META_BITS'(i)) begin
        meta_crcs[i] <= crc_next;
      end
    end
  end

  // header
  logic [31:0]            poison_mask;
  logic [31:0]            crc_header;
  logic [HEADER_BITS-1:0] header_next;

  // On a bypass the entering chunk is the one being sent, so its CRC is taken
  // from the XOR tree in this cycle instead of the FIFO.
  assign poison_mask = {32{meta_poisons[head_pointer]}};
  assign crc_header = (bypass ? crc_next : meta_crcs[head_pointer]) ^ poison_mask;

  always_comb begin
    if (send_last) begin
      header_next = crc_header;
    end else begin
      header_next = {meta_tags[head_pointer], meta_chunks[head_pointer], send_index, meta_fp32s[head_pointer]};
    end
  end

  // tx output register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= send;
    end
  end

  always_ff @(posedge core_clk) begin
    tx_header <= header_next;
    tx_data <= bypass ? lane_in_data : queue_head_data;
  end

  assign sent = tx_valid;

endmodule
