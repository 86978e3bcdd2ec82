--- a/rtl/cre_axi_manager.sv
+++ b/rtl/cre_axi_manager.sv
@@ -5,7 +5,8 @@
 // presented registers take turns on the W channel, and a beat is presented
 // once its burst's address is on the AW channel. While the link flushes,
 // queued requests and R data are dropped and bursts already on the bus are
-// finished with empty strobes.
+// finished with empty strobes. AXI4 orders responses only within one ID, so
+// a burst with a new ID waits until every burst of the old one is answered.
 module cre_axi_manager
   import cre_pkg::*;
 (
@@ -99,6 +100,8 @@
   logic                  read_last;
   logic [5:0]            reads_open;
   logic [3:0]            writes_open;
+  logic [3:0]            reads_open_id;
+  logic [3:0]            writes_open_id;
   logic [3:0]            bursts_owed;
   logic [3:0]            w_beat;
   logic                  w_valid;
@@ -147,7 +150,7 @@
   end
 
   // read requests
-  assign ar_allow = reads_open != '1;
+  assign ar_allow = reads_open != '1 && (reads_open == '0 || read_id == reads_open_id);
 
   cre_axi_request u_read_request (
     .core_clk  (core_clk),
@@ -173,7 +176,7 @@
   assign axi_arburst = BURST_INCR;
 
   // write requests
-  assign aw_allow = writes_open != '1;
+  assign aw_allow = writes_open != '1 && (writes_open == '0 || write_id == writes_open_id);
 
   cre_axi_request u_write_request (
     .core_clk  (core_clk),
@@ -208,12 +211,12 @@
       read_last <= 1'b0;
     end else begin
       rd_beat <= r_take;
-      rd_error <= r_take && (axi_rresp == RESP_SLVERR || axi_rresp == RESP_DECERR || axi_rid != read_id);
+      rd_error <= r_take && (axi_rresp == RESP_SLVERR || axi_rresp == RESP_DECERR || axi_rid != reads_open_id);
       read_last <= r_take && axi_rlast;
     end
   end
 
-  // read bursts on the bus
+  // read bursts on the bus, all of one ID
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       reads_open <= '0;
@@ -224,6 +227,14 @@
     end
   end
 
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      reads_open_id <= '0;
+    end else if (ar_start) begin
+      reads_open_id <= read_id;
+    end
+  end
+
   // A beat that is not on the bus is dropped when it does not fit the mode,
   // a data beat once flushing starts or an empty one once it ends. Loads and
   // drops depend on registers only, so axi_wready stays off the wide enables.
@@ -316,11 +327,11 @@
       wr_error <= 1'b0;
     end else begin
       wr_resp <= b_take;
-      wr_error <= b_take && (axi_bresp == RESP_SLVERR || axi_bresp == RESP_DECERR || axi_bid != write_id);
+      wr_error <= b_take && (axi_bresp == RESP_SLVERR || axi_bresp == RESP_DECERR || axi_bid != writes_open_id);
     end
   end
 
-  // write bursts on the bus
+  // write bursts on the bus, all of one ID
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       writes_open <= '0;
@@ -331,6 +342,14 @@
     end
   end
 
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      writes_open_id <= '0;
+    end else if (aw_start) begin
+      writes_open_id <= write_id;
+    end
+  end
+
   // idle
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
--- a/rtl/cre_sequencer.sv
+++ b/rtl/cre_sequencer.sv
@@ -4,7 +4,7 @@
 // descriptor, the other hands the read-ahead a record per chunk that reads an
 // operand, running ahead of issue. Both fetch from the descriptor queue again
 // for every record. The group retires once its last flit has issued and every
-// send and write of it has finished.
+// send and write of it has finished, unless a lost link stops it first.
 module cre_sequencer
   import cre_pkg::*;
 (
@@ -75,6 +75,7 @@
   logic [6:0]  last_address;
   logic [15:0] last_chunk;
   logic        last_issued_seen;
+  logic        link_loss;
 
   assign group_active = state != IDLE;
 
@@ -191,7 +192,7 @@
           end
         end
         default: begin
-          if (last_issued_seen && group_quiet) begin
+          if (last_issued_seen && group_quiet && !link_loss) begin
             state <= IDLE;
             group_done <= 1'b1;
           end
@@ -344,4 +345,9 @@
     end
   end
 
+  // A loss seen in this cycle stops the tile two edges later, and a
+  // registered one on the next edge. Until then the group must not retire,
+  // or it would both leave the queue and stop the tile.
+  assign link_loss = (rx_was_up && !rx_link_up) || (tx_was_up && !tx_link_up) || rx_link_lost || tx_link_lost;
+
 endmodule
