// CRC-32 (0x04C11DB7) step over one 512-bit flit, data bit 511 first
module cre_crc32_flit (
  input  logic [31:0]  crc_in,
  input  logic [511:0] data,
  output logic [31:0]  crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;
  localparam int TERMS = 544;

  // Each result bit is the parity of a fixed subset of {crc_in, data}. We find
  // the subsets by running the bit-serial register on masks at elaboration, so
  // synthesis sees one balanced XOR tree per bit instead of a 512-deep chain.
  function automatic logic [31:0][TERMS-1:0] parity_masks();
    logic [31:0][TERMS-1:0] state;
    logic [TERMS-1:0] feedback;
    for (int k = 0; k < 32; k++) begin
      state[k] = '0;
      state[k][512 + k] = 1'b1;
    end
    for (int i = 511; i >= 0; i--) begin
      feedback = state[31];
      feedback[i] = !feedback[i];
      for (int k = 31; k > 0; k--) begin
        state[k] = POLYNOMIAL[k] ? (state[k - 1] ^ feedback) : state[k - 1];
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  localparam logic [31:0][TERMS-1:0] MASKS = parity_masks();

  for (genvar k = 0; k < 32; k++) begin : g_bit
    assign crc_out[k] = ^({crc_in, data} & MASKS[k]);
  end

endmodule
