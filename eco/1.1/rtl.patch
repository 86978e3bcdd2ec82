Release 1.1 of cre_lane: a pass element shifts the other operand by zero, so
that an unwritten staging slot leaves no unknown on the ring in four-state
simulation. Applied with patch -p1 to a copy of rtl/.

--- a/rtl/cre_fp32_add.sv
+++ b/rtl/cre_fp32_add.sv
@@ -98,7 +98,9 @@
   always_ff @(posedge clk_gated) begin
     large_1 <= take_ring ? ring : operand;
     small_mant_1 <= (small_exp != 8'd0 && !pass) ? {1'b1, small_frac} : '0;
-    shift_1 <= (exp_difference[7:5] != 3'd0) ? 5'd31 : exp_difference[4:0];
+    // A pass element shifts by zero. The other operand may come from a staging
+    // slot that was never written, and its exponent must not reach the shifter.
+    shift_1 <= pass ? 5'd0 : (exp_difference[7:5] != 3'd0) ? 5'd31 : exp_difference[4:0];
     subtract_1 <= opposite & ~pass;
     nan_1 <= ~pass & (ring_nan | operand_nan | (ring_inf & operand_inf & opposite));
     inf_1 <= ~pass & (ring_inf | operand_inf);
