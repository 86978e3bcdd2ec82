// Reference model of the engine's arithmetic, framing and encodings
package cre_ref_pkg;

  // register numbers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_ERROR = 7'h03;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h04;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h05;
  localparam logic [6:0] REG_DESC_DATA0 = 7'h06;
  localparam logic [6:0] REG_DESC_PUSH = 7'h0A;
  localparam logic [6:0] REG_CRC_ERRORS = 7'h0B;
  localparam logic [6:0] REG_FLITS_SENT = 7'h0C;
  localparam logic [6:0] REG_FLITS_RECEIVED = 7'h0D;
  localparam logic [6:0] REG_AXI_ID = 7'h40;
  localparam logic [6:0] REG_THROTTLE = 7'h41;
  localparam logic [6:0] REG_MONITOR = 7'h42;
  localparam logic [6:0] REG_MONITOR_CONTROL = 7'h43;
  localparam logic [6:0] REG_THROTTLE_CYCLES = 7'h44;

  localparam logic [31:0] ID_VALUE = 32'h43524501;

  // CONTROL bits
  localparam int CONTROL_RUN = 0;
  localparam int CONTROL_RESTART = 1;
  localparam int CONTROL_CLEAR_QUEUE = 2;

  // STATUS bits
  localparam int STATUS_ACTIVE = 0;
  localparam int STATUS_STOPPED = 1;
  localparam int STATUS_DRAINED = 2;
  localparam int STATUS_RX_UP = 3;
  localparam int STATUS_TX_UP = 4;

  // ERROR bits
  localparam int ERROR_RX_CRC = 0;
  localparam int ERROR_RX_HEADER = 1;
  localparam int ERROR_RX_LINK_LOST = 2;
  localparam int ERROR_TX_LINK_LOST = 3;
  localparam int ERROR_AXI_READ = 4;
  localparam int ERROR_AXI_WRITE = 5;
  localparam int ERROR_BAD_DESCRIPTOR = 6;
  localparam int ERROR_QUEUE_OVERFLOW = 7;
  localparam int ERROR_RX_OVERRUN = 8;

  // IRQ_STATUS bits
  localparam int IRQ_STEP_DONE = 0;
  localparam int IRQ_GROUP_DONE = 1;
  localparam int IRQ_ERROR = 2;

  // register ring operations
  localparam logic [2:0] OP_READ = 3'b000;
  localparam logic [2:0] OP_WRITE = 3'b001;
  localparam logic [2:0] OP_READ_DONE = 3'b100;
  localparam logic [2:0] OP_WRITE_DONE = 3'b101;
  localparam logic [2:0] OP_READ_ERROR = 3'b110;
  localparam logic [2:0] OP_WRITE_ERROR = 3'b111;

  // step types
  localparam logic [2:0] PUT = 3'd0;
  localparam logic [2:0] REDUCE_PUT = 3'd1;
  localparam logic [2:0] REDUCE_STORE_PUT = 3'd2;
  localparam logic [2:0] REDUCE_STORE = 3'd3;
  localparam logic [2:0] STORE_PUT = 3'd4;
  localparam logic [2:0] STORE = 3'd5;

  localparam int FLITS = 128;
  localparam int CHUNK_BYTES = 8192;
  localparam logic [31:0] QNAN32 = 32'h7FC00000;
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  typedef struct packed {
    logic [31:0] header;
    logic [511:0] data;
  } flit_t;

  // Fields are kept at their encoded widths so that bad descriptors can be built.
  typedef struct {
    logic [2:0] kind;
    logic fp32;
    logic fence;
    logic interrupt;
    logic group_end;
    logic [7:0] tag;
    logic [15:0] chunks;
    logic [31:0] operand;
    logic [31:0] result;
    logic [7:0] receive_tag;
  } descriptor_t;

  // step type properties
  function automatic bit takes_ring(input logic [2:0] kind);
    /* verilator no_inline_task */
    return kind inside {REDUCE_PUT, REDUCE_STORE_PUT, REDUCE_STORE, STORE_PUT, STORE};
  endfunction

  function automatic bit reads_operand(input logic [2:0] kind);
    /* verilator no_inline_task */
    return kind inside {PUT, REDUCE_PUT, REDUCE_STORE_PUT, REDUCE_STORE};
  endfunction

  function automatic bit sends(input logic [2:0] kind);
    /* verilator no_inline_task */
    return kind inside {PUT, REDUCE_PUT, REDUCE_STORE_PUT, STORE_PUT};
  endfunction

  function automatic bit stores(input logic [2:0] kind);
    /* verilator no_inline_task */
    return kind inside {REDUCE_STORE_PUT, REDUCE_STORE, STORE_PUT, STORE};
  endfunction

  function automatic bit reduces(input logic [2:0] kind);
    /* verilator no_inline_task */
    return kind inside {REDUCE_PUT, REDUCE_STORE_PUT, REDUCE_STORE};
  endfunction

  function automatic string kind_name(input logic [2:0] kind);
    /* verilator no_inline_task */
    case (kind)
      PUT: return "PUT";
      REDUCE_PUT: return "REDUCE_PUT";
      REDUCE_STORE_PUT: return "REDUCE_STORE_PUT";
      REDUCE_STORE: return "REDUCE_STORE";
      STORE_PUT: return "STORE_PUT";
      STORE: return "STORE";
      default: return "INVALID";
    endcase
  endfunction

  function automatic logic [127:0] encode_descriptor(input descriptor_t d);
    /* verilator no_inline_task */
    logic [127:0] bits;
    bits = '0;
    bits[2:0] = d.kind;
    bits[3] = d.fp32;
    bits[4] = d.fence;
    bits[5] = d.interrupt;
    bits[6] = d.group_end;
    bits[15:8] = d.tag;
    bits[31:16] = d.chunks;
    bits[63:32] = d.operand;
    bits[95:64] = d.result;
    bits[103:96] = d.receive_tag;
    return bits;
  endfunction

  function automatic descriptor_t make_descriptor(input logic [2:0] kind, input logic fp32,
                                                  input logic [7:0] tag, input logic [7:0] receive_tag,
                                                  input int chunks, input logic [31:0] operand,
                                                  input logic [31:0] result);
    /* verilator no_inline_task */
    descriptor_t d;
    d.kind = kind;
    d.fp32 = fp32;
    d.fence = 0;
    d.interrupt = 0;
    d.group_end = 0;
    d.tag = tag;
    d.chunks = chunks[15:0];
    d.operand = operand;
    d.result = result;
    d.receive_tag = receive_tag;
    return d;
  endfunction

  // ring header of flits 0 to 126
  function automatic logic [31:0] flit_header(input logic [7:0] tag, input int chunk, input int index,
                                              input logic fp32);
    /* verilator no_inline_task */
    return {tag, chunk[15:0], index[6:0], fp32};
  endfunction

  // binary32 add with the engine's flush and NaN rules
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    /* verilator no_inline_task */
    logic sign_a, sign_b, sign;
    int exp_a, exp_b, exp_r, shift, lead;
    logic [63:0] larger, smaller, sum, kept, rest, half;
    logic [31:0] swap;
    bit nan_a, nan_b, inf_a, inf_b;

    exp_a = a[30:23];
    exp_b = b[30:23];
    nan_a = exp_a == 255 && a[22:0] != 0;
    nan_b = exp_b == 255 && b[22:0] != 0;
    inf_a = exp_a == 255 && a[22:0] == 0;
    inf_b = exp_b == 255 && b[22:0] == 0;

    // specials
    if (nan_a || nan_b) return QNAN32;
    if (inf_a && inf_b) return (a[31] != b[31]) ? QNAN32 : a;
    if (inf_a) return a;
    if (inf_b) return b;

    // subnormal inputs count as zero of their sign
    if (exp_a == 0 && exp_b == 0) return {a[31] & b[31], 31'b0};
    if (exp_a == 0) return b;
    if (exp_b == 0) return a;

    // larger magnitude first
    if (a[30:0] < b[30:0]) begin
      swap = a;
      a = b;
      b = swap;
    end
    sign_a = a[31];
    sign_b = b[31];
    exp_a = a[30:23];
    exp_b = b[30:23];

    // align with 30 guard bits and a sticky bit
    larger = {10'b0, 1'b1, a[22:0], 30'b0};
    smaller = {10'b0, 1'b1, b[22:0], 30'b0};
    shift = exp_a - exp_b;
    if (shift > 60) smaller = 64'd1;
    else if (shift > 0) smaller = (smaller >> shift) | ((smaller & ((64'd1 << shift) - 1)) != 0);
    sum = (sign_a == sign_b) ? larger + smaller : larger - smaller;
    if (sum == 0) return 32'h0;
    sign = sign_a;

    // normalize
    lead = 63;
    while (!sum[lead]) lead--;
    exp_r = exp_a + lead - 53;

    // Sums of normal values are multiples of 2^-149, so a result below the
    // normal range is exact and no rounding can lift it back into range.
    if (exp_r <= 0) return {sign, 31'b0};

    // round to nearest even
    shift = lead - 23;
    kept = sum >> shift;
    rest = sum & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    if (rest > half || (rest == half && kept[0])) kept++;
    if (kept[24]) begin
      kept = kept >> 1;
      exp_r++;
    end
    if (exp_r >= 255) return {sign, 8'hFF, 23'b0};
    return {sign, exp_r[7:0], kept[22:0]};
  endfunction

  // BF16 add through binary32, then round to nearest even
  function automatic logic [15:0] bf16_add(input logic [15:0] a, input logic [15:0] b);
    /* verilator no_inline_task */
    logic [31:0] sum;
    logic [15:0] upper, lower;
    sum = fp32_add({a, 16'b0}, {b, 16'b0});
    upper = sum[31:16];
    lower = sum[15:0];
    if (sum[30:23] == 8'hFF) return upper;
    if (lower > 16'h8000 || (lower == 16'h8000 && upper[0])) upper++;
    return upper;
  endfunction

  function automatic logic [511:0] reduce_flit(input logic [511:0] ring, input logic [511:0] operand,
                                               input logic fp32);
    /* verilator no_inline_task */
    logic [511:0] result;
    if (fp32) begin
      for (int e = 0; e < 16; e++) result[32*e +: 32] = fp32_add(ring[32*e +: 32], operand[32*e +: 32]);
    end else begin
      for (int e = 0; e < 32; e++) result[16*e +: 16] = bf16_add(ring[16*e +: 16], operand[16*e +: 16]);
    end
    return result;
  endfunction

  // bit-serial CRC-32, MSB first, preset zero, no reflection or final inversion
  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [511:0] data);
    /* verilator no_inline_task */
    logic feedback;
    for (int b = 511; b >= 0; b--) begin
      feedback = crc[31] ^ data[b];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  // random numbers, the same in every simulator
  function automatic logic [63:0] next_random(inout logic [63:0] state);
    /* verilator no_inline_task */
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  // binary32 operand with special values mixed in
  function automatic logic [31:0] special_fp32(inout logic [63:0] state, input int percent_special);
    /* verilator no_inline_task */
    logic [63:0] r;
    logic [31:0] value;
    r = next_random(state);
    value = r[31:0];
    if (r[63:57] < percent_special * 128 / 100) begin
      case (r[56:52] % 14)
        0: value = {r[40], 31'b0};
        1: value = {r[40], 8'h00, r[22:0] | 23'd1};
        2: value = {r[40], 8'hFF, 23'b0};
        3: value = {r[40], 8'hFF, r[22:0] | 23'd1};
        4: value = {r[40], 8'hFE, r[22:0]};
        5: value = {r[40], 8'h01, r[22:0]};
        6: value = {r[40], 8'h7F, 23'b0};
        7: value = {r[40], 8'h02, r[22:0]};
        8: value = QNAN32;
        9: value = {r[40], 8'h80, 23'h7FFFFF};
        default: value = {r[40], 8'd110 + 8'(r[47:44]), r[22:0]};
      endcase
    end
    return value;
  endfunction

  function automatic logic [15:0] special_bf16(inout logic [63:0] state, input int percent_special);
    /* verilator no_inline_task */
    logic [63:0] r;
    logic [15:0] value;
    r = next_random(state);
    value = r[15:0];
    if (r[63:57] < percent_special * 128 / 100) begin
      case (r[56:52] % 12)
        0: value = {r[40], 15'b0};
        1: value = {r[40], 8'h00, r[6:0] | 7'd1};
        2: value = {r[40], 8'hFF, 7'b0};
        3: value = {r[40], 8'hFF, r[6:0] | 7'd1};
        4: value = {r[40], 8'hFE, r[6:0]};
        5: value = {r[40], 8'h01, r[6:0]};
        6: value = 16'h7FC0;
        7: value = {r[40], 8'h7F, 7'h7F};
        default: value = {r[40], 8'd120 + 8'(r[47:45]), r[6:0]};
      endcase
    end
    return value;
  endfunction

  // operand and ring flits, with pairs built to hit rounding ties
  function automatic void special_pair(inout logic [63:0] state, input logic fp32, input int percent_special,
                                       output logic [511:0] ring, output logic [511:0] operand);
    /* verilator no_inline_task */
    logic [63:0] r;
    for (int e = 0; e < (fp32 ? 16 : 32); e++) begin
      r = next_random(state);
      if (fp32) begin
        ring[32*e +: 32] = special_fp32(state, percent_special);
        operand[32*e +: 32] = special_fp32(state, percent_special);
        if (r[7:0] < 20) begin
          // exactly half an ulp of the ring value
          operand[32*e +: 32] = {r[8], ring[32*e+30 -: 8] - 8'd24, 23'b0};
          if (ring[32*e+30 -: 8] < 8'd30 || ring[32*e+30 -: 8] == 8'hFF) operand[32*e +: 32] = {r[8], 8'd60, r[31:9]};
        end
      end else begin
        ring[16*e +: 16] = special_bf16(state, percent_special);
        operand[16*e +: 16] = special_bf16(state, percent_special);
        if (r[7:0] < 30) begin
          // half a BF16 ulp, exact in binary32, so the BF16 rounding is a tie
          operand[16*e +: 16] = {r[8], ring[16*e+14 -: 8] - 8'd8, 7'b0};
          if (ring[16*e+14 -: 8] < 8'd10 || ring[16*e+14 -: 8] == 8'hFF) operand[16*e +: 16] = {r[8], 8'd60, r[15:9]};
        end
      end
    end
  endfunction

  // Opposite signs and nearly equal magnitudes, so the sum loses its leading bits.
  // Selector s picks the exponent step (s % 2) and the depth of the cancellation.
  function automatic logic [63:0] cancelling_pair(inout logic [63:0] state, input logic fp32, input int s);
    /* verilator no_inline_task */
    logic [63:0] r;
    logic [31:0] a, b;
    logic [24:0] larger, smaller, delta, low, top;
    logic [7:0] exponent;
    int width, step, depth;
    r = next_random(state);
    width = fp32 ? 24 : 8;
    step = s % 2;
    depth = (s / 2) % (step ? width : width - 1);
    delta = (25'd1 << depth) | (25'(r[47:24]) & ((25'd1 << depth) - 25'd1));
    low = 25'd1 << (width - 1);
    top = (25'd1 << width) - 25'd1;
    if (step == 0) begin
      larger = low + delta + 25'(r[23:0]) % (top - low - delta + 25'd1);
      smaller = larger - delta;
    end else begin
      low = (low + delta + 25'd1) / 2 > low ? (low + delta + 25'd1) / 2 : low;
      larger = low + 25'(r[23:0]) % ((top + delta) / 2 - low + 25'd1);
      smaller = 2 * larger - delta;
    end
    exponent = 8'(40 + r[55:48] % 170);
    if (fp32) begin
      a = {r[56], exponent, larger[22:0]};
      b = {~r[56], exponent - 8'(step), smaller[22:0]};
    end else begin
      a = {16'b0, r[56], exponent, larger[6:0]};
      b = {16'b0, ~r[56], exponent - 8'(step), smaller[6:0]};
    end
    return r[57] ? {b, a} : {a, b};
  endfunction

  function automatic logic [511:0] random_flit(inout logic [63:0] state);
    /* verilator no_inline_task */
    logic [511:0] data;
    for (int w = 0; w < 8; w++) data[64*w +: 64] = next_random(state);
    return data;
  endfunction

endpackage
