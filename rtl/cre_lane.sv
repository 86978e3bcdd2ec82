// Reduce lane: adds its 128-bit slice of each issued ring flit to the staged operand slice.
// An issue reads the staging banks at once, and the flit reaches the adders two cycles
// later. While the throttle is on, flits wait there in the skid and leave it in order.
// With fewer than 8 adders a slice takes several passes, and its result appears one
// cycle later per extra pass than the 8 cycles of the full lane.
module cre_lane
  import cre_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  // scan
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // issue from the link partition
  input  logic                  issue_valid,
  input  logic [1:0]            issue_op,
  input  logic                  issue_fp32,
  input  logic [SLOT_BITS-1:0]  issue_slot,
  input  logic                  issue_to_send,
  input  logic                  issue_to_store,
  input  logic [SLICE_BITS-1:0] issue_data,
  input  logic                  flush,

  // operand beats from the read station
  input  logic                  operand_valid,
  input  logic [SLICE_BITS-1:0] operand_data,

  // droop throttle
  input  logic                  throttle,

  // results
  output logic                  send_valid,
  output logic [SLICE_BITS-1:0] send_data,
  output logic                  store_valid,
  output logic [SLICE_BITS-1:0] store_data
);

  localparam int ADDERS = ADDERS_PER_LANE;
  localparam int WIDE_ADDERS = ADDERS < 4 ? ADDERS : 4;
  localparam int PASSES_BF16 = issue_interval(1'b0);
  localparam int PASSES_FP32 = issue_interval(1'b1);
  localparam int INDEX_BITS = PASSES_BF16 > 1 ? $clog2(PASSES_BF16) : 1;

  typedef struct packed {
    lane_op_t              op;
    logic                  fp32;
    logic                  to_send;
    logic                  to_store;
    logic [SLICE_BITS-1:0] operand;
    logic [SLICE_BITS-1:0] ring;
  } flit_t;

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
  logic                  in_valid;
  lane_op_t              in_op;
  logic                  in_fp32;
  logic [SLOT_BITS-1:0]  in_slot;
  logic                  in_to_send;
  logic                  in_to_store;
  logic [SLICE_BITS-1:0] in_ring;
  logic                  flush_q;
  logic                  throttle_q;
  logic                  beat_valid;
  logic [SLICE_BITS-1:0] beat_data;

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      in_valid <= 1'b0;
      flush_q <= 1'b0;
      throttle_q <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      in_valid <= issue_valid;
      flush_q <= flush;
      throttle_q <= throttle;
      beat_valid <= operand_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_op <= lane_op_t'(issue_op);
    in_fp32 <= issue_fp32;
    in_slot <= issue_slot;
    in_to_send <= issue_to_send;
    in_to_store <= issue_to_store;
    in_ring <= issue_data;
    beat_data <= operand_data;
  end

  // operand staging
  logic [SLICE_BITS-1:0] staged;

  cre_lane_staging u_staging (
    .clk        (core_clk),
    .rst_n      (rst_sync_n),
    .flush      (flush_q),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .read_valid (in_valid && in_op != OP_PASS_RING),
    .read_slot  (in_slot),
    .read_data  (staged)
  );

  // staging read cycle
  logic                  read_valid;
  lane_op_t              read_op;
  logic                  read_fp32;
  logic                  read_to_send;
  logic                  read_to_store;
  logic [SLICE_BITS-1:0] read_ring;

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid & ~flush_q;
    end
  end

  always_ff @(posedge core_clk) begin
    read_op <= in_op;
    read_fp32 <= in_fp32;
    read_to_send <= in_to_send;
    read_to_store <= in_to_store;
    read_ring <= in_ring;
  end

  // staging data cycle
  logic  staged_valid;
  flit_t staged_flit;

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= read_valid & ~flush_q;
    end
  end

  always_ff @(posedge core_clk) begin
    staged_flit.op <= read_op;
    staged_flit.fp32 <= read_fp32;
    staged_flit.to_send <= read_to_send;
    staged_flit.to_store <= read_to_store;
    staged_flit.ring <= read_ring;
  end

  assign staged_flit.operand = staged;

  // skid and adder issue
  logic                  skid_push;
  logic                  skid_pop;
  logic                  skid_empty;
  flit_t                 skid_head;
  flit_t                 head;
  logic                  head_valid;
  logic                  issue;
  logic [INDEX_BITS-1:0] index_0;
  logic                  last_0;

  cre_lane_skid #(
    .WIDTH   ($bits(flit_t)),
    .ENTRIES (SKID_ENTRIES)
  ) u_skid (
    .clk       (core_clk),
    .rst_n     (rst_sync_n),
    .flush     (flush_q),
    .push      (skid_push),
    .push_data (staged_flit),
    .pop       (skid_pop),
    .empty     (skid_empty),
    .head      (skid_head)
  );

  assign head = skid_empty ? staged_flit : skid_head;
  assign head_valid = ~skid_empty | staged_valid;
  assign issue = head_valid & ~throttle_q & ~flush_q;

  // The skid has no full check. The link stops on the same throttle, so at most four
  // flits wait here. With fewer adders that holds only while the link counts its issue
  // interval in cycles without throttle.
  // A flit still owing passes is kept in the skid even when it bypassed it.
  assign skid_push = staged_valid & ~(skid_empty & issue & last_0);
  assign skid_pop = ~skid_empty & issue & last_0;

  // stage control, never gated
  logic                  valid_1;
  logic                  valid_2;
  logic                  valid_3;
  logic                  valid_4;
  logic                  pass_1;
  logic                  pass_2;
  logic                  pass_3;
  logic                  pass_4;
  logic                  fp32_1;
  logic                  fp32_2;
  logic                  fp32_3;
  logic                  fp32_4;
  logic                  to_send_1;
  logic                  to_send_2;
  logic                  to_send_3;
  logic                  to_send_4;
  logic                  to_store_1;
  logic                  to_store_2;
  logic                  to_store_3;
  logic                  to_store_4;
  logic [INDEX_BITS-1:0] index_1;
  logic [INDEX_BITS-1:0] index_2;
  logic [INDEX_BITS-1:0] index_3;
  logic [INDEX_BITS-1:0] index_4;
  logic                  last_4;

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= issue;
      valid_2 <= valid_1 & ~flush_q;
      valid_3 <= valid_2 & ~flush_q;
      valid_4 <= valid_3 & ~flush_q;
    end
  end

  always_ff @(posedge core_clk) begin
    pass_1 <= head.op != OP_ADD;
    pass_2 <= pass_1;
    pass_3 <= pass_2;
    pass_4 <= pass_3;
    fp32_1 <= head.fp32;
    fp32_2 <= fp32_1;
    fp32_3 <= fp32_2;
    fp32_4 <= fp32_3;
    to_send_1 <= head.to_send;
    to_send_2 <= to_send_1;
    to_send_3 <= to_send_2;
    to_send_4 <= to_send_3;
    to_store_1 <= head.to_store;
    to_store_2 <= to_store_1;
    to_store_3 <= to_store_2;
    to_store_4 <= to_store_3;
  end

  // passes
  function automatic logic last_pass(input logic fp32, input logic [INDEX_BITS-1:0] index);
    return int'(index) == (fp32 ? PASSES_FP32 : PASSES_BF16) - 1;
  endfunction

  if (PASSES_BF16 > 1) begin : g_passes
    logic [INDEX_BITS-1:0] pass_count;

    always_ff @(posedge core_clk) begin
      if (!rst_sync_n || flush_q) begin
        pass_count <= '0;
      end else if (issue) begin
        pass_count <= last_0 ? '0 : pass_count + 1'b1;
      end
    end

    always_ff @(posedge core_clk) begin
      index_1 <= index_0;
      index_2 <= index_1;
      index_3 <= index_2;
      index_4 <= index_3;
    end

    assign index_0 = pass_count;
    assign last_0 = last_pass(head.fp32, index_0);
    assign last_4 = last_pass(fp32_4, index_4);
  end else begin : g_single_pass
    assign index_0 = '0;
    assign index_1 = '0;
    assign index_2 = '0;
    assign index_3 = '0;
    assign index_4 = '0;
    assign last_0 = 1'b1;
    assign last_4 = 1'b1;
  end

  // element of an adder in a pass
  function automatic int element(input int adder, input logic [INDEX_BITS-1:0] index);
    return int'(index) * ADDERS + adder;
  endfunction

  function automatic logic active(input int adder, input logic fp32, input logic [INDEX_BITS-1:0] index);
    return element(adder, index) < (fp32 ? 4 : 8);
  endfunction

  // adders
  logic [15:0] sum_high [ADDERS];
  logic [15:0] sum_low [WIDE_ADDERS];

  for (genvar i = 0; i < ADDERS; i++) begin : g_adder
    localparam bit WIDE = i < 4;
    localparam int WIDTH = WIDE ? 32 : 16;

    logic             enable;
    logic [WIDTH-1:0] ring;
    logic [WIDTH-1:0] operand;
    logic [WIDTH-1:0] sum;

    assign enable = (issue & active(i, head.fp32, index_0)) | (valid_1 & active(i, fp32_1, index_1)) | (valid_2 & active(i, fp32_2, index_2)) | (valid_3 & active(i, fp32_3, index_3));

    // element select, BF16 widened to binary32
    always_comb begin
      ring = '0;
      operand = '0;
      for (int p = 0; p < PASSES_BF16; p++) begin
        if (int'(index_0) == p && element(i, INDEX_BITS'(p)) < 8) begin
          ring[WIDTH-1 -: 16] = head.ring[16 * element(i, INDEX_BITS'(p)) +: 16];
          operand[WIDTH-1 -: 16] = head.operand[16 * element(i, INDEX_BITS'(p)) +: 16];
          if (WIDE && head.fp32) begin
            ring = WIDTH'(head.ring[32 * (element(i, INDEX_BITS'(p)) % 4) +: 32]);
            operand = WIDTH'(head.operand[32 * (element(i, INDEX_BITS'(p)) % 4) +: 32]);
          end
        end
      end
    end

    cre_fp32_add #(
      .WIDE (WIDE)
    ) u_add (
      .clk          (core_clk),
      .test_mode    (test_mode),
      .enable       (enable),
      .pass_ring    (head.op == OP_PASS_RING),
      .pass_operand (head.op == OP_PASS_OPERAND),
      .ring         (ring),
      .operand      (operand),
      .pass_1       (pass_1),
      .pass_3       (pass_3),
      .pass_4       (pass_4),
      .fp32_4       (fp32_4),
      .sum          (sum)
    );

    assign sum_high[i] = sum[WIDTH-1 -: 16];

    if (WIDE) begin : g_low
      assign sum_low[i] = sum[15:0];
    end
  end

  // result slice, one 16-bit chunk at a time
  logic [SLICE_BITS-1:0] result;
  logic [7:0]            chunk_load;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      if (fp32_4) begin
        result[16 * c +: 16] = (c % 2 == 1) ? sum_high[(c / 2) % ADDERS] : sum_low[(c / 2) % ADDERS];
        chunk_load[c] = PASSES_BF16 == 1 || (valid_4 && int'(index_4) == (c / 2) / ADDERS);
      end else begin
        result[16 * c +: 16] = sum_high[c % ADDERS];
        chunk_load[c] = PASSES_BF16 == 1 || (valid_4 && int'(index_4) == c / ADDERS);
      end
    end
  end

  // output registers
  logic [SLICE_BITS-1:0] result_q;

  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      send_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      send_valid <= valid_4 & last_4 & to_send_4 & ~flush_q;
      store_valid <= valid_4 & last_4 & to_store_4 & ~flush_q;
    end
  end

  // Earlier passes park their chunks here until the last pass completes the slice.
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (chunk_load[c]) begin
        result_q[16 * c +: 16] <= result[16 * c +: 16];
      end
    end
  end

  assign send_data = result_q;
  assign store_data = result_q;

endmodule
