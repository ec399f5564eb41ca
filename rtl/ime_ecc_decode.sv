// ============================================================================
// ime_ecc_decode.sv : SEC-DED correction of a 144-bit stored word
// ============================================================================

module ime_ecc_decode
  import ime_pkg::*;
(
  input  logic [CODE_BITS-1:0] code,
  output logic [WORD_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  logic [ECC_WORDS-1:0] word_corrected;
  logic [ECC_WORDS-1:0] word_uncorrectable;

  for (genvar w = 0; w < ECC_WORDS; w++) begin : g_word
    logic [ECC_DATA_BITS-1:0]     word;
    logic [ECC_CHECK_BITS-1:0]    check;
    logic [ECC_SYNDROME_BITS-1:0] syndrome;
    logic                         parity;
    logic [ECC_DATA_BITS-1:0]     flip;

    assign word  = code[w*ECC_DATA_BITS +: ECC_DATA_BITS];
    assign check = code[WORD_BITS + w*ECC_CHECK_BITS +: ECC_CHECK_BITS];

    // Syndrome and parity
    for (genvar j = 0; j < ECC_SYNDROME_BITS; j++) begin : g_syndrome
      localparam logic [ECC_DATA_BITS-1:0] MASK = ecc_check_mask(j);

      assign syndrome[j] = ^(word & MASK) ^ check[j];
    end

    assign parity = ^{word, check};

    // Correction
    // A syndrome that names a check bit or no position at all flips no data
    // bit, so the word passes as read and still counts as corrected.
    for (genvar d = 0; d < ECC_DATA_BITS; d++) begin : g_flip
      localparam logic [ECC_SYNDROME_BITS-1:0] POSITION = ECC_SYNDROME_BITS'(ecc_position(d));

      assign flip[d] = parity && syndrome == POSITION;
    end

    assign data[w*ECC_DATA_BITS +: ECC_DATA_BITS] = word ^ flip;

    assign word_corrected[w]     = parity;
    assign word_uncorrectable[w] = !parity && syndrome != '0;
  end

  assign corrected     = |word_corrected;
  assign uncorrectable = |word_uncorrectable;

endmodule
