diff -ruN a/rtl/cre.sv b/rtl/cre.sv
--- a/rtl/cre.sv
+++ b/rtl/cre.sv
@@ -325,6 +325,7 @@
   cre_axi_manager u_axi (
     .core_clk      (core_clk),
     .rst_n         (core_rst_sync_n),
+    .test_mode     (test_mode),
     .flush         (flush),
     .read_id       (read_id),
     .write_id      (write_id),
diff -ruN a/rtl/cre_axi_manager.sv b/rtl/cre_axi_manager.sv
--- a/rtl/cre_axi_manager.sv
+++ b/rtl/cre_axi_manager.sv
@@ -11,6 +11,7 @@
 (
   input  logic                   core_clk,
   input  logic                   rst_n,
+  input  logic                   test_mode,
   input  logic                   flush,
   input  logic [3:0]             read_id,
   input  logic [3:0]             write_id,
@@ -287,6 +288,12 @@
     end
   end
 
+  // A write burst is open from its request until its last beat is on the
+  // bus; the W stations' FIFOs take their clock only then.
+  logic write_open;
+
+  assign write_open = aw_busy || bursts_owed != '0;
+
   // bursts waiting for W beats
   // Both next counts are prepared ahead of axi_wready, which only selects one.
   assign owed_stay = bursts_owed + 4'(aw_start);
@@ -347,7 +354,9 @@
     cre_axi_write_station u_write_station (
       .core_clk    (core_clk),
       .rst_n       (rst_n),
+      .test_mode   (test_mode),
       .flush       (flush_q),
+      .write_open  (write_open),
       .store_valid (store_valid[k]),
       .store_data  (store_data[SLICE_BITS*k +: SLICE_BITS]),
       .load        (w_load),
diff -ruN a/rtl/cre_axi_write_station.sv b/rtl/cre_axi_write_station.sv
--- a/rtl/cre_axi_write_station.sv
+++ b/rtl/cre_axi_write_station.sv
@@ -7,7 +7,9 @@
 (
   input  logic                    core_clk,
   input  logic                    rst_n,
+  input  logic                    test_mode,
   input  logic                    flush,
+  input  logic                    write_open,
   input  logic                    store_valid,
   input  logic [SLICE_BITS-1:0]   store_data,
   input  logic [1:0]              load,
@@ -48,31 +50,71 @@
   // The lane's store_valid arrives late, so the count is prepared without it.
   assign count_left = count - (POINTER_BITS+1)'(pop);
 
-  // entries
-  always_ff @(posedge core_clk) begin
-    if (push) begin
-      entries[write_pointer] <= store_data;
+  // One gate serves the FIFO, open while a write burst is requested or owes
+  // W beats. That covers every push, since the link requests a burst with
+  // the issue of its first flit, ten cycles or more before the flit's sum
+  // reaches the station.
+  logic fifo_enable;
+  logic fifo_clk;
+
+  assign fifo_enable = write_open;
+
+  cre_clock_gate u_fifo_gate (
+    .clk       (core_clk),
+    .enable    (fifo_enable),
+    .test_mode (test_mode),
+    .clk_gated (fifo_clk)
+  );
+
+  for (genvar e = 0; e < FIFO_ENTRIES; e++) begin : g_entry
+    logic [SLICE_BITS-1:0] data;
+
+    always_ff @(posedge fifo_clk) begin
+      if (push && write_pointer == POINTER_BITS'(e)) begin
+        data <= store_data;
+      end
     end
+
+    assign entries[e] = data;
   end
 
-  // presented registers
-  always_ff @(posedge core_clk) begin
-    for (int r = 0; r < 2; r++) begin
+  a_fifo_gate: assert property (@(posedge core_clk) push |-> fifo_enable);
+
+  // presented registers and their strobes
+  for (genvar r = 0; r < 2; r++) begin : g_presented
+    logic                    presented_enable;
+    logic                    presented_clk;
+    logic [SLICE_BITS-1:0]   data;
+    logic [SLICE_BITS/8-1:0] strobe;
+
+    assign presented_enable = !rst_n || load[r];
+
+    cre_clock_gate u_presented_gate (
+      .clk       (core_clk),
+      .enable    (presented_enable),
+      .test_mode (test_mode),
+      .clk_gated (presented_clk)
+    );
+
+    always_ff @(posedge presented_clk) begin
       if (load[r]) begin
-        presented[r] <= entries[read_pointer];
+        data <= entries[read_pointer];
       end
     end
-  end
 
-  // A beat loaded while flushing completes a burst, so it has no strobes.
-  always_ff @(posedge core_clk) begin
-    for (int r = 0; r < 2; r++) begin
+    // A beat loaded while flushing completes a burst, so it has no strobes.
+    always_ff @(posedge presented_clk) begin
       if (!rst_n) begin
-        strobes[r] <= '0;
+        strobe <= '0;
       end else if (load[r]) begin
-        strobes[r] <= {(SLICE_BITS/8){!flush}};
+        strobe <= {(SLICE_BITS/8){!flush}};
       end
     end
+
+    assign presented[r] = data;
+    assign strobes[r] = strobe;
+
+    a_presented_gate: assert property (@(posedge core_clk) !rst_n || load[r] |-> presented_enable);
   end
 
   // select copies
diff -ruN a/rtl/cre_issue.sv b/rtl/cre_issue.sv
--- a/rtl/cre_issue.sv
+++ b/rtl/cre_issue.sv
@@ -9,6 +9,7 @@
   input  logic                       core_clk,
   input  logic                       rst_n,
   input  logic                       stopped,
+  input  logic                       test_mode,
 
   // records from the sequencer
   input  logic                       record_valid,
@@ -162,7 +163,21 @@
     end
   end
 
-  always_ff @(posedge core_clk) begin
+  // Record take waits on the issue decision, a long path, so the gate opens
+  // on the registered record_valid and the registers keep their own take.
+  logic record_enable;
+  logic record_clk;
+
+  assign record_enable = record_valid;
+
+  cre_clock_gate u_record_gate (
+    .clk       (core_clk),
+    .enable    (record_enable),
+    .test_mode (test_mode),
+    .clk_gated (record_clk)
+  );
+
+  always_ff @(posedge record_clk) begin
     if (record_take) begin
       ring <= record_type != STEP_PUT;
       reads <= record_type inside {STEP_PUT, STEP_REDUCE_PUT, STEP_REDUCE_STORE_PUT, STEP_REDUCE_STORE};
@@ -187,6 +202,8 @@
     end
   end
 
+  a_record_gate: assert property (@(posedge core_clk) record_take |-> record_enable);
+
   // issue interval
   // With fewer adders the interval counts only cycles without the throttle,
   // because the lanes stop their passes under the throttle as well.
@@ -219,13 +236,31 @@
     end
   end
 
-  always_ff @(posedge core_clk) begin
-    issue_op <= {LANES{op}};
-    issue_fp32 <= {LANES{fp32}};
-    issue_slot <= {LANES{slot}};
-    issue_to_send <= {LANES{sends}};
-    issue_to_store <= {LANES{stores}};
-    issue_data <= head_data;
+  // The issue decision is too late for a gate enable, so each lane's copy of
+  // the bus loads in every cycle of a record, which covers every issue.
+  for (genvar l = 0; l < LANES; l++) begin : g_issue
+    logic issue_enable;
+    logic issue_clk;
+
+    assign issue_enable = current_valid;
+
+    cre_clock_gate u_issue_gate (
+      .clk       (core_clk),
+      .enable    (issue_enable),
+      .test_mode (test_mode),
+      .clk_gated (issue_clk)
+    );
+
+    always_ff @(posedge issue_clk) begin
+      issue_op[2*l +: 2] <= op;
+      issue_fp32[l] <= fp32;
+      issue_slot[SLOT_BITS*l +: SLOT_BITS] <= slot;
+      issue_to_send[l] <= sends;
+      issue_to_store[l] <= stores;
+      issue_data[SLICE_BITS*l +: SLICE_BITS] <= head_data[SLICE_BITS*l +: SLICE_BITS];
+    end
+
+    a_issue_gate: assert property (@(posedge core_clk) issue && !mismatch |-> issue_enable);
   end
 
   // tx metadata
@@ -245,12 +280,27 @@
     end
   end
 
-  always_ff @(posedge core_clk) begin
+  // metadata registers
+  logic meta_enable;
+  logic meta_clk;
+
+  assign meta_enable = current_valid;
+
+  cre_clock_gate u_meta_gate (
+    .clk       (core_clk),
+    .enable    (meta_enable),
+    .test_mode (test_mode),
+    .clk_gated (meta_clk)
+  );
+
+  always_ff @(posedge meta_clk) begin
     meta_tag <= tag;
     meta_chunk <= current_chunk;
     meta_fp32 <= fp32;
   end
 
+  a_meta_gate: assert property (@(posedge core_clk) issue && sends && flit == '0 |-> meta_enable);
+
   // operand beats and slots
   // A slot is given back two cycles after its flit issues, when the lane has
   // read it. The beat that reuses it comes at least a read round trip later.
diff -ruN a/rtl/cre_lane.sv b/rtl/cre_lane.sv
--- a/rtl/cre_lane.sv
+++ b/rtl/cre_lane.sv
@@ -102,6 +102,8 @@
     end
   end
 
+  // The input registers take the partition's pins in every cycle. A gate
+  // enabled from a pin would sit early in the tree and miss the pins' budget.
   always_ff @(posedge core_clk) begin
     in_op <= lane_op_t'(issue_op);
     in_fp32 <= issue_fp32;
@@ -113,21 +115,23 @@
   end
 
   // operand staging
+  logic                  read_valid;
   logic [SLICE_BITS-1:0] staged;
 
   cre_lane_staging u_staging (
     .clk        (core_clk),
     .rst_n      (rst_sync_n),
+    .test_mode  (test_mode),
     .flush      (flush_q),
     .beat_valid (beat_valid),
     .beat_data  (beat_data),
     .read_valid (in_valid && in_op != OP_PASS_RING),
     .read_slot  (in_slot),
+    .data_load  (read_valid),
     .read_data  (staged)
   );
 
   // staging read cycle
-  logic                  read_valid;
   lane_op_t              read_op;
   logic                  read_fp32;
   logic                  read_to_send;
@@ -142,7 +146,19 @@
     end
   end
 
-  always_ff @(posedge core_clk) begin
+  logic read_enable;
+  logic read_clk;
+
+  assign read_enable = in_valid;
+
+  cre_clock_gate u_read_gate (
+    .clk       (core_clk),
+    .enable    (read_enable),
+    .test_mode (test_mode),
+    .clk_gated (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     read_op <= in_op;
     read_fp32 <= in_fp32;
     read_to_send <= in_to_send;
@@ -150,6 +166,10 @@
     read_ring <= in_ring;
   end
 
+  // The gate is open in every cycle that sets the stage's valid, which
+  // alone lets the next stage read these registers.
+  a_read_gate: assert property (@(posedge core_clk) in_valid & ~flush_q |-> read_enable);
+
   // staging data cycle
   logic  staged_valid;
   flit_t staged_flit;
@@ -162,7 +182,19 @@
     end
   end
 
-  always_ff @(posedge core_clk) begin
+  logic staged_enable;
+  logic staged_clk;
+
+  assign staged_enable = read_valid;
+
+  cre_clock_gate u_staged_gate (
+    .clk       (core_clk),
+    .enable    (staged_enable),
+    .test_mode (test_mode),
+    .clk_gated (staged_clk)
+  );
+
+  always_ff @(posedge staged_clk) begin
     staged_flit.op <= read_op;
     staged_flit.fp32 <= read_fp32;
     staged_flit.to_send <= read_to_send;
@@ -170,6 +202,8 @@
     staged_flit.ring <= read_ring;
   end
 
+  a_staged_gate: assert property (@(posedge core_clk) read_valid & ~flush_q |-> staged_enable);
+
   assign staged_flit.operand = staged;
 
   // skid and adder issue
@@ -189,6 +223,7 @@
   ) u_skid (
     .clk       (core_clk),
     .rst_n     (rst_sync_n),
+    .test_mode (test_mode),
     .flush     (flush_q),
     .push      (skid_push),
     .push_data (staged_flit),
@@ -208,7 +243,7 @@
   assign skid_push = staged_valid & ~(skid_empty & issue & last_0);
   assign skid_pop = ~skid_empty & issue & last_0;
 
-  // stage control, never gated
+  // stage control
   logic                  valid_1;
   logic                  valid_2;
   logic                  valid_3;
@@ -249,7 +284,20 @@
     end
   end
 
-  always_ff @(posedge core_clk) begin
+  // stage flags
+  logic control_enable;
+  logic control_clk;
+
+  assign control_enable = issue | valid_1 | valid_2 | valid_3;
+
+  cre_clock_gate u_control_gate (
+    .clk       (core_clk),
+    .enable    (control_enable),
+    .test_mode (test_mode),
+    .clk_gated (control_clk)
+  );
+
+  always_ff @(posedge control_clk) begin
     pass_1 <= head.op != OP_ADD;
     pass_2 <= pass_1;
     pass_3 <= pass_2;
@@ -268,6 +316,8 @@
     to_store_4 <= to_store_3;
   end
 
+  a_control_gate: assert property (@(posedge core_clk) issue | (valid_1 | valid_2 | valid_3) & ~flush_q |-> control_enable);
+
   // passes
   function automatic logic last_pass(input logic fp32, input logic [INDEX_BITS-1:0] index);
     return int'(index) == (fp32 ? PASSES_FP32 : PASSES_BF16) - 1;
@@ -284,7 +334,7 @@
       end
     end
 
-    always_ff @(posedge core_clk) begin
+    always_ff @(posedge control_clk) begin
       index_1 <= index_0;
       index_2 <= index_1;
       index_3 <= index_2;
@@ -397,8 +447,21 @@
     end
   end
 
+  // result register
+  logic result_enable;
+  logic result_clk;
+
+  assign result_enable = valid_4;
+
+  cre_clock_gate u_result_gate (
+    .clk       (core_clk),
+    .enable    (result_enable),
+    .test_mode (test_mode),
+    .clk_gated (result_clk)
+  );
+
   // Earlier passes park their chunks here until the last pass completes the slice.
-  always_ff @(posedge core_clk) begin
+  always_ff @(posedge result_clk) begin
     for (int c = 0; c < 8; c++) begin
       if (chunk_load[c]) begin
         result_q[16 * c +: 16] <= result[16 * c +: 16];
@@ -406,6 +469,13 @@
     end
   end
 
+  a_result_gate: assert property (@(posedge core_clk) valid_4 & last_4 & (to_send_4 | to_store_4) & ~flush_q |-> result_enable);
+
+  // With a single pass every chunk loads in every cycle, so only the check above applies.
+  if (PASSES_BF16 > 1) begin : g_chunk_check
+    a_chunk_gate: assert property (@(posedge core_clk) |chunk_load |-> result_enable);
+  end
+
   assign send_data = result_q;
   assign store_data = result_q;
 
diff -ruN a/rtl/cre_lane_skid.sv b/rtl/cre_lane_skid.sv
--- a/rtl/cre_lane_skid.sv
+++ b/rtl/cre_lane_skid.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             test_mode,
   input  logic             flush,
 
   input  logic             push,
@@ -67,10 +68,29 @@
   // ring storage
   logic [WIDTH-1:0] entry [RING_ENTRIES];
 
-  always_ff @(posedge clk) begin
-    if (ring_push) begin
-      entry[write_pointer] <= push_data;
+  for (genvar i = 0; i < RING_ENTRIES; i++) begin : g_entry
+    logic             entry_enable;
+    logic             entry_clk;
+    logic [WIDTH-1:0] data;
+
+    assign entry_enable = ring_push & (write_pointer == POINTER_BITS'(i));
+
+    cre_clock_gate u_entry_gate (
+      .clk       (clk),
+      .enable    (entry_enable),
+      .test_mode (test_mode),
+      .clk_gated (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      if (ring_push && write_pointer == POINTER_BITS'(i)) begin
+        data <= push_data;
+      end
     end
+
+    assign entry[i] = data;
+
+    a_entry_gate: assert property (@(posedge clk) ring_push && write_pointer == POINTER_BITS'(i) |-> entry_enable);
   end
 
   // oldest ring entry
@@ -86,10 +106,24 @@
   end
 
   // head register
-  always_ff @(posedge clk) begin
+  logic head_enable;
+  logic head_clk;
+
+  assign head_enable = head_load;
+
+  cre_clock_gate u_head_gate (
+    .clk       (clk),
+    .enable    (head_enable),
+    .test_mode (test_mode),
+    .clk_gated (head_clk)
+  );
+
+  always_ff @(posedge head_clk) begin
     if (head_load) begin
       head <= head_from_push ? push_data : ring_head;
     end
   end
 
+  a_head_gate: assert property (@(posedge clk) head_load |-> head_enable);
+
 endmodule
diff -ruN a/rtl/cre_lane_staging.sv b/rtl/cre_lane_staging.sv
--- a/rtl/cre_lane_staging.sv
+++ b/rtl/cre_lane_staging.sv
@@ -1,12 +1,14 @@
 // Operand staging of a reduce lane: 512 slots of 128 bits in two banks of two SRAMs.
 // Beats are written in arrival order by the lane's own slot counter, and slot s
 // lives in bank s[0]. A read wins over a write to the same bank, and the write then
-// waits one cycle in the hold register.
+// waits one cycle in the hold register. The data register loads only in the cycles
+// the lane marks with data_load, the cycle after each flit's read.
 module cre_lane_staging
   import cre_pkg::*;
 (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  test_mode,
   input  logic                  flush,
 
   // operand beats
@@ -16,6 +18,7 @@
   // issue reads
   input  logic                  read_valid,
   input  logic [SLOT_BITS-1:0]  read_slot,
+  input  logic                  data_load,
   output logic [SLICE_BITS-1:0] read_data
 );
 
@@ -60,7 +63,20 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // hold register
+  logic hold_enable;
+  logic hold_clk;
+
+  assign hold_enable = beat_valid & beat_blocked;
+
+  cre_clock_gate u_hold_gate (
+    .clk       (clk),
+    .enable    (hold_enable),
+    .test_mode (test_mode),
+    .clk_gated (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
     if (beat_valid && beat_blocked) begin
       hold_bank <= beat_bank;
       hold_index <= write_slot[SLOT_BITS-1:1];
@@ -68,6 +84,8 @@
     end
   end
 
+  a_hold_gate: assert property (@(posedge clk) beat_valid && beat_blocked |-> hold_enable);
+
   // bank ports
   logic [1:0]                  bank_read;
   logic [1:0]                  bank_write;
@@ -116,10 +134,24 @@
     read_bank_q <= read_bank;
   end
 
+  logic data_enable;
+  logic data_clk;
+
+  assign data_enable = data_load;
+
+  cre_clock_gate u_data_gate (
+    .clk       (clk),
+    .enable    (data_enable),
+    .test_mode (test_mode),
+    .clk_gated (data_clk)
+  );
+
   // The bank select is the only gate between the macro pins and the register,
   // which the 330 ps clock-to-output leaves room for.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge data_clk) begin
     read_data <= bank_rdata[read_bank_q];
   end
 
+  a_data_gate: assert property (@(posedge clk) data_load |-> data_enable);
+
 endmodule
diff -ruN a/rtl/cre_link.sv b/rtl/cre_link.sv
--- a/rtl/cre_link.sv
+++ b/rtl/cre_link.sv
@@ -146,6 +146,7 @@
     .core_clk     (core_clk),
     .rst_n        (rst_sync_n),
     .stop         (stopped),
+    .test_mode    (test_mode),
     .rx_valid     (rx_valid),
     .rx_header    (rx_header),
     .rx_data      (rx_data),
@@ -183,6 +184,7 @@
     .core_clk   (core_clk),
     .rst_n      (rst_sync_n),
     .stop       (stopped),
+    .test_mode  (test_mode),
     .lane_valid (send_valid[LANES-1]),
     .lane_data  (send_data),
     .meta_push  (meta_push),
@@ -358,6 +360,7 @@
     .core_clk           (core_clk),
     .rst_n              (rst_sync_n),
     .stopped            (stopped),
+    .test_mode          (test_mode),
     .record_valid       (record_valid),
     .record_take        (record_take),
     .record_type        (record_type),
diff -ruN a/rtl/cre_rx_port.sv b/rtl/cre_rx_port.sv
--- a/rtl/cre_rx_port.sv
+++ b/rtl/cre_rx_port.sv
@@ -9,6 +9,7 @@
   input  logic                   core_clk,
   input  logic                   rst_n,
   input  logic                   stop,
+  input  logic                   test_mode,
 
   // ring pins
   input  logic                   rx_valid,
@@ -58,6 +59,8 @@
     end
   end
 
+  // The input registers stay on the free clock, since a gate enabled by
+  // rx_valid would sit early in the tree and miss the pins' budget.
   always_ff @(posedge core_clk) begin
     in_header <= rx_header;
     in_data <= rx_data;
@@ -88,8 +91,21 @@
     end
   end
 
+  // chunk framing and CRC
+  logic crc_enable;
+  logic crc_clk;
+
+  assign crc_enable = !rst_n || !running || accept;
+
+  cre_clock_gate u_crc_gate (
+    .clk       (core_clk),
+    .enable    (crc_enable),
+    .test_mode (test_mode),
+    .clk_gated (crc_clk)
+  );
+
   // chunk framing since link up
-  always_ff @(posedge core_clk) begin
+  always_ff @(posedge crc_clk) begin
     if (!rst_n || !running) begin
       frame_index <= '0;
     end else if (accept) begin
@@ -106,14 +122,57 @@
 
   // The accepted flit is written even when it falls through and is taken at
   // once, so the wide write enables do not wait for pop.
-  always_ff @(posedge core_clk) begin
-    for (int i = 0; i < RX_ENTRIES; i++) begin
+  for (genvar i = 0; i < RX_ENTRIES; i++) begin : g_entry
+    // entry header and last flag
+    logic                   header_enable;
+    logic                   header_clk;
+    logic [HEADER_BITS-1:0] header;
+
+    assign header_enable = accept && write_pointer == POINTER_BITS'(i);
+
+    cre_clock_gate u_header_gate (
+      .clk       (core_clk),
+      .enable    (header_enable),
+      .test_mode (test_mode),
+      .clk_gated (header_clk)
+    );
+
+    always_ff @(posedge header_clk) begin
       if (accept && write_pointer == POINTER_BITS'(i)) begin
-        buffer_header[i] <= in_header;
-        buffer_data[i] <= in_data;
+        header <= in_header;
         buffer_last[i] <= in_last;
       end
     end
+
+    assign buffer_header[i] = header;
+
+    a_header_gate: assert property (@(posedge core_clk) (accept && write_pointer == POINTER_BITS'(i)) |-> header_enable);
+
+    // entry data, one gate per lane slice
+    for (genvar s = 0; s < LANES; s++) begin : g_data
+      logic                  data_enable;
+      logic                  data_clk;
+      logic [SLICE_BITS-1:0] data;
+
+      assign data_enable = accept && write_pointer == POINTER_BITS'(i);
+
+      cre_clock_gate u_data_gate (
+        .clk       (core_clk),
+        .enable    (data_enable),
+        .test_mode (test_mode),
+        .clk_gated (data_clk)
+      );
+
+      always_ff @(posedge data_clk) begin
+        if (accept && write_pointer == POINTER_BITS'(i)) begin
+          data <= in_data[s*SLICE_BITS +: SLICE_BITS];
+        end
+      end
+
+      assign buffer_data[i][s*SLICE_BITS +: SLICE_BITS] = data;
+
+      a_data_gate: assert property (@(posedge core_clk) (accept && write_pointer == POINTER_BITS'(i)) |-> data_enable);
+    end
   end
 
   // head and fall-through
@@ -166,7 +225,7 @@
     .crc_out (crc_next)
   );
 
-  always_ff @(posedge core_clk) begin
+  always_ff @(posedge crc_clk) begin
     if (!rst_n || !running) begin
       crc_state <= '0;
     end else if (accept) begin
@@ -175,12 +234,14 @@
   end
 
   // A good chunk leaves a zero remainder after its own CRC.
-  always_ff @(posedge core_clk) begin
+  always_ff @(posedge crc_clk) begin
     if (accept && in_last) begin
       remainder <= crc_next ^ in_header;
     end
   end
 
+  a_crc_gate: assert property (@(posedge core_clk) (!rst_n || !running || accept || (accept && in_last)) |-> crc_enable);
+
   assign chunk_failed = remainder != '0;
 
   always_ff @(posedge core_clk) begin
diff -ruN a/rtl/cre_send_queue.sv b/rtl/cre_send_queue.sv
--- a/rtl/cre_send_queue.sv
+++ b/rtl/cre_send_queue.sv
@@ -8,6 +8,7 @@
   input  logic                 core_clk,
   input  logic                 rst_n,
   input  logic                 clear,
+  input  logic                 test_mode,
 
   // write from the link input register
   input  logic                 push,
@@ -107,10 +108,32 @@
   always_ff @(posedge core_clk) begin
     if (write_hold) begin
       hold_count <= write_count;
-      hold_data <= push_data;
     end
   end
 
+  // hold data, one gate per lane slice
+  for (genvar s = 0; s < LANES; s++) begin : g_hold
+    logic hold_enable;
+    logic hold_clk;
+
+    assign hold_enable = write_hold;
+
+    cre_clock_gate u_hold_gate (
+      .clk       (core_clk),
+      .enable    (hold_enable),
+      .test_mode (test_mode),
+      .clk_gated (hold_clk)
+    );
+
+    always_ff @(posedge hold_clk) begin
+      if (write_hold) begin
+        hold_data[s*SLICE_BITS +: SLICE_BITS] <= push_data[s*SLICE_BITS +: SLICE_BITS];
+      end
+    end
+
+    a_hold_gate: assert property (@(posedge core_clk) write_hold |-> hold_enable);
+  end
+
   // output slots
   logic [1:0]                reading;
   logic [1:0]                slot_valid;
@@ -134,11 +157,27 @@
   end
 
   // SRAM data go straight into the slot of their bank.
-  always_ff @(posedge core_clk) begin
-    for (int b = 0; b < 2; b++) begin
-      if (reading[b]) begin
-        slot_data[b] <= bank_rdata[b];
+  for (genvar b = 0; b < 2; b++) begin : g_slot
+    for (genvar s = 0; s < LANES; s++) begin : g_slice
+      logic slot_enable;
+      logic slot_clk;
+
+      assign slot_enable = reading[b];
+
+      cre_clock_gate u_slot_gate (
+        .clk       (core_clk),
+        .enable    (slot_enable),
+        .test_mode (test_mode),
+        .clk_gated (slot_clk)
+      );
+
+      always_ff @(posedge slot_clk) begin
+        if (reading[b]) begin
+          slot_data[b][s*SLICE_BITS +: SLICE_BITS] <= bank_rdata[b][s*SLICE_BITS +: SLICE_BITS];
+        end
       end
+
+      a_slot_gate: assert property (@(posedge core_clk) reading[b] |-> slot_enable);
     end
   end
 
diff -ruN a/rtl/cre_tx_port.sv b/rtl/cre_tx_port.sv
--- a/rtl/cre_tx_port.sv
+++ b/rtl/cre_tx_port.sv
@@ -9,6 +9,7 @@
   input  logic                   core_clk,
   input  logic                   rst_n,
   input  logic                   stop,
+  input  logic                   test_mode,
 
   // lane results
   input  logic                   lane_valid,
@@ -52,6 +53,8 @@
     end
   end
 
+  // The send input register stays on the free clock, since a gate enabled by
+  // the lanes' valid would sit early in the tree and miss the pins' budget.
   always_ff @(posedge core_clk) begin
     lane_in_data <= lane_data;
   end
@@ -106,6 +109,7 @@
     .core_clk   (core_clk),
     .rst_n      (rst_n),
     .clear      (stop),
+    .test_mode  (test_mode),
     .push       (lane_in_valid && !bypass),
     .push_data  (lane_in_data),
     .head_valid (queue_head_valid),
@@ -143,7 +147,19 @@
     .crc_out (crc_next)
   );
 
-  always_ff @(posedge core_clk) begin
+  logic crc_enable;
+  logic crc_clk;
+
+  assign crc_enable = !rst_n || stop || lane_in_valid;
+
+  cre_clock_gate u_crc_gate (
+    .clk       (core_clk),
+    .enable    (crc_enable),
+    .test_mode (test_mode),
+    .clk_gated (crc_clk)
+  );
+
+  always_ff @(posedge crc_clk) begin
     if (!rst_n || stop) begin
       crc_state <= '0;
     end else if (lane_in_valid) begin
@@ -151,6 +167,8 @@
     end
   end
 
+  a_crc_gate: assert property (@(posedge core_clk) (!rst_n || stop || lane_in_valid) |-> crc_enable);
+
   // metadata FIFO
   logic [7:0]           meta_tags [META_ENTRIES];
   logic [15:0]          meta_chunks [META_ENTRIES];
@@ -174,20 +192,46 @@
   end
 
   // Poison marks the newest entry, the chunk whose flit 127 was just issued.
-  always_ff @(posedge core_clk) begin
-    for (int i = 0; i < META_ENTRIES; i++) begin
+  for (genvar i = 0; i < META_ENTRIES; i++) begin : g_meta
+    logic        meta_enable;
+    logic        meta_clk;
+    logic [7:0]  tag;
+    logic [15:0] chunk;
+    logic [31:0] crc;
+
+    assign meta_enable = (meta_push && push_pointer == META_BITS'(i))
+                      || (poison_set && push_pointer - 1'b1 == META_BITS'(i))
+                      || (lane_in_valid && entry_last && entry_pointer == META_BITS'(i));
+
+    cre_clock_gate u_meta_gate (
+      .clk       (core_clk),
+      .enable    (meta_enable),
+      .test_mode (test_mode),
+      .clk_gated (meta_clk)
+    );
+
+    always_ff @(posedge meta_clk) begin
       if (meta_push && push_pointer == META_BITS'(i)) begin
-        meta_tags[i] <= meta_tag;
-        meta_chunks[i] <= meta_chunk;
+        tag <= meta_tag;
+        chunk <= meta_chunk;
         meta_fp32s[i] <= meta_fp32;
         meta_poisons[i] <= 1'b0;
       end else if (poison_set && push_pointer - 1'b1 == META_BITS'(i)) begin
         meta_poisons[i] <= 1'b1;
       end
       if (lane_in_valid && entry_last && entry_pointer == META_BITS'(i)) begin
-        meta_crcs[i] <= crc_next;
+        crc <= crc_next;
       end
     end
+
+    assign meta_tags[i] = tag;
+    assign meta_chunks[i] = chunk;
+    assign meta_crcs[i] = crc;
+
+    a_meta_gate: assert property (@(posedge core_clk)
+      ((meta_push && push_pointer == META_BITS'(i))
+       || (poison_set && push_pointer - 1'b1 == META_BITS'(i))
+       || (lane_in_valid && entry_last && entry_pointer == META_BITS'(i))) |-> meta_enable);
   end
 
   // header
@@ -217,6 +261,9 @@
     end
   end
 
+  // The tx output registers are port registers and stay on the free clock,
+  // since behind a gate they sat late in the tree and missed the ring's
+  // output budget.
   always_ff @(posedge core_clk) begin
     tx_header <= header_next;
     tx_data <= bypass ? lane_in_data : queue_head_data;
