// ============================================================================
// ime_ecc_encode.sv : SEC-DED check bits of a 128-bit word
// ============================================================================

module ime_ecc_encode
  import ime_pkg::*;
(
  input  logic [WORD_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code
);

  logic [ECC_WORDS-1:0][ECC_CHECK_BITS-1:0] check;

  for (genvar w = 0; w < ECC_WORDS; w++) begin : g_word
    logic [ECC_DATA_BITS-1:0] word;

    assign word = data[w*ECC_DATA_BITS +: ECC_DATA_BITS];

    // Hamming check bits
    for (genvar j = 0; j < ECC_SYNDROME_BITS; j++) begin : g_check
      localparam logic [ECC_DATA_BITS-1:0] MASK = ecc_check_mask(j);

      assign check[w][j] = ^(word & MASK);
    end

    // Overall parity
    // Each data bit enters once directly and once per check bit that covers
    // it, so the parity is taken straight from the data bits whose position
    // has an even number of ones. This saves three levels of XOR.
    logic [ECC_DATA_BITS-1:0] parity_mask;

    for (genvar d = 0; d < ECC_DATA_BITS; d++) begin : g_parity
      assign parity_mask[d] = ($countones(ecc_position(d)) % 2) == 0;
    end

    assign check[w][ECC_CHECK_BITS-1] = ^(word & parity_mask);
  end

  assign code = {check, data};

endmodule
