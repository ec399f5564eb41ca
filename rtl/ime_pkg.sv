// ============================================================================
// ime_pkg.sv : Anteater-IME shared sizes and constants
// ============================================================================

package ime_pkg;

  // Search geometry
  localparam int CANDIDATES       = 4;
  localparam int PIXEL_BITS       = 8;
  localparam int WORD_PIXELS      = 16;
  localparam int WORD_BITS        = 128;
  localparam int CHECK_BITS       = 16;
  localparam int CODE_BITS        = 144;
  localparam int REF_ROWS         = 4;
  localparam int REF_PIXELS       = 32;
  localparam int SUM_BITS         = 13;
  localparam int LANE_SUM_BITS    = CANDIDATES * 2 * SUM_BITS;
  localparam int STEPS_PER_ROW    = WORD_PIXELS / CANDIDATES;
  localparam int STEP_OFFSET      = WORD_PIXELS - CANDIDATES;

  // Store and banks
  localparam int BANKS            = 8;
  localparam int LANES            = 4;
  localparam int BANK_ADDR_BITS   = 8;
  localparam int STORE_COLUMNS    = 32;
  localparam int STORE_ROWS       = 64;
  localparam int WINDOW_COLUMNS   = 5;
  localparam int WINDOW_ROWS      = 48;
  localparam int REFILL_ADDR_BITS = 12;

  // Pipeline timing in core cycles
  localparam int READ_LATENCY     = 5;
  localparam int ENGINE_B_DELAY   = 2;
  localparam int LANE_SUM_LATENCY = 3;

  // Results
  localparam int RESULT_BITS      = 64;
  localparam int RESULT_BEATS     = 5;
  localparam int MB_BEATS         = 16;

  // Scan
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS   = 8;
  localparam int SCAN_CHAINS       = 8 * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Lane shift codes
  localparam logic [1:0] SHIFT_NONE  = 2'd0;
  localparam logic [1:0] SHIFT_LEFT  = 2'd1;
  localparam logic [1:0] SHIFT_RIGHT = 2'd2;
  localparam logic [1:0] SHIFT_STEP  = 2'd3;

  // SEC-DED code words
  localparam int ECC_WORDS         = 2;
  localparam int ECC_DATA_BITS     = 64;
  localparam int ECC_CHECK_BITS    = 8;
  localparam int ECC_SYNDROME_BITS = 7;

  // Data bit d takes the d-th position from 1 to 71 that is not a power of two
  function automatic int ecc_position(int data_bit);
    int count;
    int position;
    count    = 0;
    position = 0;
    for (int p = 1; p < 72; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == data_bit)
          position = p;
        count++;
      end
    end
    return position;
  endfunction

  // Data bits that check bit j covers
  function automatic logic [ECC_DATA_BITS-1:0] ecc_check_mask(int check_bit);
    logic [ECC_DATA_BITS-1:0] mask;
    for (int d = 0; d < ECC_DATA_BITS; d++)
      mask[d] = ((ecc_position(d) >> check_bit) & 1) != 0;
    return mask;
  endfunction

endpackage
