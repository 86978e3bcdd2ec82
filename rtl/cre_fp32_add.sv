// One element adder of a reduce lane: binary32 add with the BF16 rounding of the sum.
// The four stages are align, add, normalize, and round and pack. Subnormal inputs and
// results become signed zero, and every NaN result is the quiet NaN. A pass element
// rides the same stages and comes out bit for bit.
module cre_fp32_add #(
  parameter bit WIDE = 1'b1,
  localparam int WIDTH = WIDE ? 32 : 16
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             enable,

  // align stage inputs
  input  logic             pass_ring,
  input  logic             pass_operand,
  input  logic [WIDTH-1:0] ring,
  input  logic [WIDTH-1:0] operand,

  // pass flags of the later stages
  input  logic             pass_1,
  input  logic             pass_3,
  input  logic             pass_4,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only a wide adder has an FP32 result to select.
  input  logic             fp32_4,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [WIDTH-1:0] sum
);

  localparam int FRAC = WIDTH - 9;

  logic clk_gated;

  cre_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .clk_gated (clk_gated)
  );

  // unpack
  logic            ring_sign;
  logic [7:0]      ring_exp;
  logic [FRAC-1:0] ring_frac;
  logic            operand_sign;
  logic [7:0]      operand_exp;
  logic [FRAC-1:0] operand_frac;

  assign {ring_sign, ring_exp, ring_frac} = ring;
  assign {operand_sign, operand_exp, operand_frac} = operand;

  logic pass;
  logic ring_max_exp;
  logic operand_max_exp;
  logic ring_nan;
  logic operand_nan;
  logic ring_inf;
  logic operand_inf;
  logic opposite;

  assign pass = pass_ring | pass_operand;
  assign ring_max_exp = &ring_exp;
  assign operand_max_exp = &operand_exp;
  assign ring_nan = ring_max_exp & (|ring_frac);
  assign operand_nan = operand_max_exp & (|operand_frac);
  assign ring_inf = ring_max_exp & ~(|ring_frac);
  assign operand_inf = operand_max_exp & ~(|operand_frac);
  assign opposite = ring_sign ^ operand_sign;

  // order by magnitude
  logic       ring_larger;
  logic [7:0] ring_exp_ahead;
  logic [7:0] operand_exp_ahead;
  logic [7:0] exp_difference;
  logic       take_ring;

  assign ring_larger = ring[WIDTH-2:0] >= operand[WIDTH-2:0];
  assign ring_exp_ahead = ring_exp - operand_exp;
  assign operand_exp_ahead = operand_exp - ring_exp;
  assign exp_difference = ring_larger ? ring_exp_ahead : operand_exp_ahead;
  assign take_ring = pass_ring | (~pass_operand & ring_larger);

  logic [7:0]      small_exp;
  logic [FRAC-1:0] small_frac;

  assign small_exp = ring_larger ? operand_exp : ring_exp;
  assign small_frac = ring_larger ? operand_frac : ring_frac;

  // align stage register
  logic [WIDTH-1:0] large_1;
  logic [FRAC:0]    small_mant_1;
  logic [4:0]       shift_1;
  logic             subtract_1;
  logic             nan_1;
  logic             inf_1;

  always_ff @(posedge clk_gated) begin
    large_1 <= take_ring ? ring : operand;
    small_mant_1 <= (small_exp != 8'd0 && !pass) ? {1'b1, small_frac} : '0;
    shift_1 <= (exp_difference[7:5] != 3'd0) ? 5'd31 : exp_difference[4:0];
    subtract_1 <= opposite & ~pass;
    nan_1 <= ~pass & (ring_nan | operand_nan | (ring_inf & operand_inf & opposite));
    inf_1 <= ~pass & (ring_inf | operand_inf);
  end

  // shift the smaller operand right, folding the lost bits into sticky
  logic [57:0] small_wide;
  logic [57:0] small_shifted;
  logic [26:0] small_aligned;

  assign small_wide = 58'(small_mant_1) << (57 - FRAC);
  assign small_shifted = small_wide >> shift_1;
  assign small_aligned = {small_shifted[57:32], |small_shifted[31:0]};

  logic            large_sign_1;
  logic [7:0]      large_exp_1;
  logic [FRAC-1:0] large_frac_1;
  logic            large_normal_1;

  assign {large_sign_1, large_exp_1, large_frac_1} = large_1;
  assign large_normal_1 = large_exp_1 != 8'd0;

  // alignment stage register
  logic            sign_2;
  logic [7:0]      exp_2;
  logic [FRAC:0]   large_mant_2;
  logic [26:0]     small_2;
  logic            subtract_2;
  logic            nan_2;
  logic            inf_2;

  // A passed subnormal keeps its fraction, an added one is flushed here.
  always_ff @(posedge clk_gated) begin
    sign_2 <= large_sign_1;
    exp_2 <= large_exp_1;
    large_mant_2 <= {large_normal_1, large_frac_1 & {FRAC{large_normal_1 | pass_1}}};
    small_2 <= small_aligned;
    subtract_2 <= subtract_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
  end

  // add magnitudes
  logic [27:0] large_wide;
  logic [27:0] small_term;
  logic [27:0] total;

  assign large_wide = 28'(large_mant_2) << (26 - FRAC);
  assign small_term = subtract_2 ? ~{1'b0, small_2} : {1'b0, small_2};
  assign total = large_wide + small_term + 28'(subtract_2);

  // add stage register
  logic        sign_3;
  logic [7:0]  exp_3;
  logic [27:0] total_3;
  logic        subtract_3;
  logic        nan_3;
  logic        inf_3;

  always_ff @(posedge clk_gated) begin
    sign_3 <= sign_2;
    exp_3 <= exp_2;
    total_3 <= total;
    subtract_3 <= subtract_2;
    nan_3 <= nan_2;
    inf_3 <= inf_2;
  end

  // count leading zeros
  logic [4:0] leading;

  always_comb begin
    leading = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (total_3[i]) begin
        leading = 5'(27 - i);
      end
    end
  end

  // normalize
  logic [4:0]  shift_left;
  logic [26:0] normal;
  logic [9:0]  exp_normal;
  logic        exact_zero;

  // A pass value sits one place below the top, so it moves by exactly one.
  assign shift_left = pass_3 ? 5'd1 : leading;
  assign normal = 27'(total_3 << shift_left);
  assign exp_normal = {2'b00, exp_3} + 10'd1 - {5'd0, shift_left};
  assign exact_zero = total_3 == 28'd0;

  // normalize stage register
  logic            sign_4;
  logic [9:0]      exp_4;
  logic [22:0]     frac_4;
  logic            guard_4;
  logic            sticky_4;
  logic            zero_4;
  logic            nan_4;
  logic            inf_4;

  // An exact zero is positive unless both inputs were negative.
  always_ff @(posedge clk_gated) begin
    sign_4 <= sign_3 & ~(exact_zero & subtract_3);
    exp_4 <= exp_normal;
    frac_4 <= normal[26:4];
    guard_4 <= normal[3];
    sticky_4 <= |normal[2:0];
    zero_4 <= exact_zero;
    nan_4 <= nan_3;
    inf_4 <= inf_3;
  end

  // range checks
  logic overflow;
  logic underflow;

  assign overflow = inf_4 | (~exp_4[9] & (exp_4[8:0] >= 9'd255));
  assign underflow = zero_4 | exp_4[9] | (exp_4 == 10'd0);

  // round to BF16
  logic        bf16_up;
  logic [14:0] bf16_rounded;

  // One rounding of the exact sum gives the BF16 value of the rounded binary32
  // sum, because binary32 carries more than twice the BF16 precision plus two bits.
  assign bf16_up = frac_4[15] & (frac_4[16] | (|frac_4[14:0]) | guard_4 | sticky_4);
  assign bf16_rounded = {exp_4[7:0], frac_4[22:16]} + 15'(bf16_up);

  // pack
  logic [15:0] bf16_result;

  always_comb begin
    if (pass_4) begin
      bf16_result = {sign_4, exp_4[7:0], frac_4[22:16]};
    end else if (nan_4) begin
      bf16_result = 16'h7FC0;
    end else if (overflow) begin
      bf16_result = {sign_4, 8'hFF, 7'd0};
    end else if (underflow) begin
      bf16_result = {sign_4, 15'd0};
    end else begin
      bf16_result = {sign_4, bf16_rounded};
    end
  end

  if (WIDE) begin : g_fp32
    logic        round_up;
    logic [30:0] rounded;
    logic [31:0] fp32_result;

    // round to binary32
    assign round_up = guard_4 & (sticky_4 | frac_4[0]);
    assign rounded = {exp_4[7:0], frac_4} + 31'(round_up);

    always_comb begin
      if (pass_4) begin
        fp32_result = {sign_4, exp_4[7:0], frac_4};
      end else if (nan_4) begin
        fp32_result = 32'h7FC00000;
      end else if (overflow) begin
        fp32_result = {sign_4, 8'hFF, 23'd0};
      end else if (underflow) begin
        fp32_result = {sign_4, 31'd0};
      end else begin
        fp32_result = {sign_4, rounded};
      end
    end

    assign sum = fp32_4 ? fp32_result : {bf16_result, fp32_result[15:0]};
  end else begin : g_bf16
    assign sum = bf16_result;
  end

endmodule
