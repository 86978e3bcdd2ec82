// Link partition: ring ports, step sequencer, descriptor queue and link registers
module cre_link
  import cre_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,

  // scan
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out,

  // ring receive, west
  input  logic                        rx_valid,
  input  logic [HEADER_BITS-1:0]      rx_header,
  input  logic [FLIT_BITS-1:0]        rx_data,
  input  logic                        rx_active,
  output logic                        rx_credit,
  output logic                        rx_ready,

  // ring send, east
  output logic                        tx_valid,
  output logic [HEADER_BITS-1:0]      tx_header,
  output logic [FLIT_BITS-1:0]        tx_data,
  output logic                        tx_active,
  input  logic                        tx_credit,
  input  logic                        tx_ready,

  // issue to the lanes, one copy per lane
  output logic [LANES-1:0]            issue_valid,
  output logic [2*LANES-1:0]          issue_op,
  output logic [LANES-1:0]            issue_fp32,
  output logic [SLOT_BITS*LANES-1:0]  issue_slot,
  output logic [LANES-1:0]            issue_to_send,
  output logic [LANES-1:0]            issue_to_store,
  output logic [FLIT_BITS-1:0]        issue_data,
  output logic                        flush,

  // results from the lanes
  input  logic [LANES-1:0]            send_valid,
  input  logic [FLIT_BITS-1:0]        send_data,

  // AXI4 requests to the top, whole 1 KB blocks
  output logic                        rd_req_valid,
  output logic [BLOCK_BITS-1:0]       rd_req_block,
  input  logic                        rd_req_ready,
  output logic                        wr_req_valid,
  output logic [BLOCK_BITS-1:0]       wr_req_block,
  input  logic                        wr_req_ready,

  // AXI4 events from the top
  input  logic                        rd_beat,
  input  logic                        rd_error,
  input  logic                        wr_beat_done,
  input  logic                        wr_resp,
  input  logic                        wr_error,
  input  logic                        axi_idle,

  // droop throttle
  input  logic                        throttle,

  // register bus
  input  logic                        csr_valid,
  input  logic                        csr_write,
  input  logic [5:0]                  csr_addr,
  input  logic [31:0]                 csr_wdata,
  output logic                        csr_ready,
  output logic [31:0]                 csr_rdata,
  output logic                        csr_error,
  output logic                        irq
);

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  // The scan inputs only reach flops once the chains are stitched.
  logic unused_scan;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan = scan_en ^ (^scan_in);

  // Reset synchronized on our own clock tree. The top's reset arrives as an
  // asynchronous input, so its release is retimed here.
  logic rst_sync_n;

  cre_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  // input registers
  logic rd_beat_q;
  logic rd_error_q;
  logic wr_beat_done_q;
  logic wr_resp_q;
  logic wr_error_q;
  logic axi_idle_q;
  logic throttle_q;
  logic rd_req_ready_q;
  logic wr_req_ready_q;

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      rd_beat_q <= 1'b0;
      rd_error_q <= 1'b0;
      wr_beat_done_q <= 1'b0;
      wr_resp_q <= 1'b0;
      wr_error_q <= 1'b0;
      axi_idle_q <= 1'b0;
      throttle_q <= 1'b0;
      rd_req_ready_q <= 1'b0;
      wr_req_ready_q <= 1'b0;
    end else begin
      rd_beat_q <= rd_beat;
      rd_error_q <= rd_error;
      wr_beat_done_q <= wr_beat_done;
      wr_resp_q <= wr_resp;
      wr_error_q <= wr_error;
      axi_idle_q <= axi_idle;
      throttle_q <= throttle;
      rd_req_ready_q <= rd_req_ready;
      wr_req_ready_q <= wr_req_ready;
    end
  end

  // stop state from the registers
  logic stopped;

  assign flush = stopped;

  // receive port
  logic                   rx_link_up;
  logic                   head_valid;
  logic [HEADER_BITS-1:0] head_header;
  logic [FLIT_BITS-1:0]   head_data;
  logic                   head_crc_bad;
  logic                   pop;
  logic                   crc_error;
  logic                   overrun;

  cre_rx_port u_rx (
    .core_clk     (core_clk),
    .rst_n        (rst_sync_n),
    .stop         (stopped),
    .rx_valid     (rx_valid),
    .rx_header    (rx_header),
    .rx_data      (rx_data),
    .rx_active    (rx_active),
    .rx_credit    (rx_credit),
    .rx_ready     (rx_ready),
    .link_up      (rx_link_up),
    .head_valid   (head_valid),
    .head_header  (head_header),
    .head_data    (head_data),
    .head_crc_bad (head_crc_bad),
    .pop          (pop),
    .crc_error    (crc_error),
    .overrun      (overrun)
  );

  // send port
  logic        meta_push;
  logic [7:0]  meta_tag;
  logic [15:0] meta_chunk;
  logic        meta_fp32;
  logic        poison_set;
  logic        tx_link_up;
  logic        sent;

  /* verilator lint_off UNUSEDSIGNAL */
  // The lanes drive equal send valids, and the tx port takes the one of lane 3,
  // whose pins lie nearest to it.
  logic [LANES-2:0] unused_send_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_send_valid = send_valid[LANES-2:0];

  cre_tx_port u_tx (
    .core_clk   (core_clk),
    .rst_n      (rst_sync_n),
    .stop       (stopped),
    .lane_valid (send_valid[LANES-1]),
    .lane_data  (send_data),
    .meta_push  (meta_push),
    .meta_tag   (meta_tag),
    .meta_chunk (meta_chunk),
    .meta_fp32  (meta_fp32),
    .poison_set (poison_set),
    .tx_valid   (tx_valid),
    .tx_header  (tx_header),
    .tx_data    (tx_data),
    .tx_active  (tx_active),
    .tx_credit  (tx_credit),
    .tx_ready   (tx_ready),
    .link_up    (tx_link_up),
    .sent       (sent)
  );

  // registers
  logic         run;
  logic         clear_request;
  logic         push_valid;
  logic [127:0] push_data;
  logic         push_done;
  logic         queue_overflow;
  logic         group_active;
  logic [7:0]   queue_count;
  logic         header_error;
  logic         rx_link_lost;
  logic         tx_link_lost;
  logic         bad_descriptor;
  logic         step_done;
  logic         group_done;
  logic         flit_received;

  cre_link_csr u_csr (
    .core_clk        (core_clk),
    .rst_n           (rst_sync_n),
    .csr_valid       (csr_valid),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ready       (csr_ready),
    .csr_rdata       (csr_rdata),
    .csr_error       (csr_error),
    .irq             (irq),
    .run             (run),
    .clear_queue     (clear_request),
    .stopped         (stopped),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .push_done       (push_done),
    .queue_overflow  (queue_overflow),
    .group_active    (group_active),
    .axi_idle        (axi_idle_q),
    .rx_link_up      (rx_link_up),
    .tx_link_up      (tx_link_up),
    .queue_count     (queue_count),
    .rx_crc_error    (crc_error),
    .rx_header_error (header_error),
    .rx_link_lost    (rx_link_lost),
    .tx_link_lost    (tx_link_lost),
    .axi_read_error  (rd_beat_q && rd_error_q),
    .axi_write_error (wr_resp_q && wr_error_q),
    .bad_descriptor  (bad_descriptor),
    .rx_overrun      (overrun),
    .step_done       (step_done),
    .group_done      (group_done),
    .flit_sent       (sent),
    .flit_received   (flit_received)
  );

  // descriptor queue
  logic         queue_read_valid;
  logic [6:0]   queue_read_address;
  logic [6:0]   queue_head;
  logic [127:0] queue_read_data;
  logic         queue_group_queued;
  logic         queue_pop;
  logic [7:0]   queue_pop_count;
  logic         queue_clear;

  cre_desc_queue u_queue (
    .core_clk     (core_clk),
    .rst_n        (rst_sync_n),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .push_done    (push_done),
    .overflow     (queue_overflow),
    .read_valid   (queue_read_valid),
    .read_address (queue_read_address),
    .read_data    (queue_read_data),
    .pop          (queue_pop),
    .pop_count    (queue_pop_count),
    .clear        (queue_clear),
    .head         (queue_head),
    .count        (queue_count),
    .group_queued (queue_group_queued)
  );

  // sequencer
  logic                  record_valid;
  logic                  record_take;
  step_type_t            record_type;
  logic                  record_fp32;
  logic                  record_interrupt;
  logic [7:0]            record_tag;
  logic [7:0]            record_receive_tag;
  logic [15:0]           record_chunk;
  logic [6:0]            record_address;
  logic                  record_last;
  logic                  record_last_chunk;
  logic [BLOCK_BITS-1:0] record_block;
  logic                  read_valid;
  logic                  read_take;
  logic                  read_fence;
  logic [15:0]           read_chunk;
  logic [6:0]            read_address;
  logic [BLOCK_BITS-1:0] read_block;
  logic                  last_issued;
  logic                  group_quiet;

  cre_sequencer u_sequencer (
    .core_clk           (core_clk),
    .rst_n              (rst_sync_n),
    .stopped            (stopped),
    .run                (run),
    .clear_request      (clear_request),
    .queue_read_valid   (queue_read_valid),
    .queue_read_address (queue_read_address),
    .queue_read_data    (queue_read_data),
    .queue_head         (queue_head),
    .queue_group_queued (queue_group_queued),
    .queue_pop          (queue_pop),
    .queue_pop_count    (queue_pop_count),
    .queue_clear        (queue_clear),
    .record_valid       (record_valid),
    .record_take        (record_take),
    .record_type        (record_type),
    .record_fp32        (record_fp32),
    .record_interrupt   (record_interrupt),
    .record_tag         (record_tag),
    .record_receive_tag (record_receive_tag),
    .record_chunk       (record_chunk),
    .record_address       (record_address),
    .record_last        (record_last),
    .record_last_chunk  (record_last_chunk),
    .record_block       (record_block),
    .read_valid         (read_valid),
    .read_take          (read_take),
    .read_fence         (read_fence),
    .read_chunk         (read_chunk),
    .read_address       (read_address),
    .read_block         (read_block),
    .last_issued        (last_issued),
    .group_quiet        (group_quiet),
    .rx_link_up         (rx_link_up),
    .tx_link_up         (tx_link_up),
    .group_active       (group_active),
    .bad_descriptor     (bad_descriptor),
    .group_done         (group_done),
    .rx_link_lost       (rx_link_lost),
    .tx_link_lost       (tx_link_lost)
  );

  // issue
  logic        current_valid;
  logic [15:0] current_chunk;
  logic [6:0]  current_address;
  logic        slot_freed;
  logic        writes_quiet;

  cre_issue u_issue (
    .core_clk           (core_clk),
    .rst_n              (rst_sync_n),
    .stopped            (stopped),
    .record_valid       (record_valid),
    .record_take        (record_take),
    .record_type        (record_type),
    .record_fp32        (record_fp32),
    .record_interrupt   (record_interrupt),
    .record_tag         (record_tag),
    .record_receive_tag (record_receive_tag),
    .record_chunk       (record_chunk),
    .record_address       (record_address),
    .record_last        (record_last),
    .record_last_chunk  (record_last_chunk),
    .record_block       (record_block),
    .current_valid      (current_valid),
    .current_chunk      (current_chunk),
    .current_address      (current_address),
    .head_valid         (head_valid),
    .head_header        (head_header),
    .head_data          (head_data),
    .head_crc_bad       (head_crc_bad),
    .pop                (pop),
    .beat_noted         (rd_beat_q),
    .write_beat_done    (wr_beat_done_q),
    .write_response     (wr_resp_q),
    .throttle_q         (throttle_q),
    .flit_sent          (sent),
    .issue_valid        (issue_valid),
    .issue_op           (issue_op),
    .issue_fp32         (issue_fp32),
    .issue_slot         (issue_slot),
    .issue_to_send      (issue_to_send),
    .issue_to_store     (issue_to_store),
    .issue_data         (issue_data),
    .meta_push          (meta_push),
    .meta_tag           (meta_tag),
    .meta_chunk         (meta_chunk),
    .meta_fp32          (meta_fp32),
    .poison_set         (poison_set),
    .wr_req_valid       (wr_req_valid),
    .wr_req_block       (wr_req_block),
    .wr_req_ready_q     (wr_req_ready_q),
    .slot_freed         (slot_freed),
    .writes_quiet       (writes_quiet),
    .group_quiet        (group_quiet),
    .last_issued        (last_issued),
    .step_done          (step_done),
    .header_error       (header_error),
    .flit_received      (flit_received)
  );

  // operand read-ahead
  cre_seq_read_ahead u_read_ahead (
    .core_clk       (core_clk),
    .rst_n          (rst_sync_n),
    .stopped        (stopped),
    .read_valid     (read_valid),
    .read_take      (read_take),
    .read_fence     (read_fence),
    .read_chunk     (read_chunk),
    .read_address   (read_address),
    .read_block     (read_block),
    .current_valid  (current_valid),
    .current_chunk  (current_chunk),
    .current_address  (current_address),
    .writes_quiet   (writes_quiet),
    .slot_freed     (slot_freed),
    .rd_req_valid   (rd_req_valid),
    .rd_req_block   (rd_req_block),
    .rd_req_ready_q (rd_req_ready_q)
  );

endmodule
