// ============================================================================
// ime_lane.sv : SAD lane with rotating reference register
// ============================================================================

module ime_lane
  import ime_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Lane controls and words
  input  logic [CODE_BITS-1:0]     lane_word,
  input  logic                     lane_load,
  input  logic                     lane_load_stage,
  input  logic [1:0]               lane_load_row,
  input  logic                     lane_load_half,
  input  logic [1:0]               lane_shift,
  input  logic                     lane_step_offset,
  input  logic                     lane_compute,
  input  logic                     lane_swap,
  input  logic                     lane_cur_load,
  input  logic [1:0]               lane_cur_row,
  input  logic [WORD_BITS-1:0]     lane_cur_data,

  // Sums and check-bit flags
  output logic [LANE_SUM_BITS-1:0] lane_sum,
  output logic                     lane_ecc_corrected,
  output logic                     lane_ecc_uncorrectable
);

  localparam int N         = CANDIDATES;
  localparam int SUMS      = 2 * N;
  localparam int HALF      = WORD_PIXELS / 2;
  localparam int TERMS     = REF_ROWS * HALF;
  localparam int COLUMNS   = SUM_BITS;

  // Full-adder levels held in the first and second pipeline registers
  localparam int FIRST_CUT  = 3;
  localparam int SECOND_CUT = 8;

  // ==========================================================================
  // Reduction geometry
  // ==========================================================================

  // Each sum is reduced as a matrix of bits, column c holding bits of weight
  // 2^c. Level 0 holds the eight magnitude bits of every difference and, in
  // column 0, its increment bit. Every level packs each column's bits into
  // full adders three at a time and passes the rest on. A column's bits are
  // stored in the order: sums, passed bits, carries from the column below.
  // Carries out of the top column are dropped, because every sum is below
  // 2^SUM_BITS.
  localparam int LEVELS     = SECOND_CUT + 1;
  localparam int COUNT_BITS = 16;

  typedef logic [LEVELS-1:0][COLUMNS:0][COUNT_BITS-1:0] geometry_t;

  // Bits per column at every level
  function automatic geometry_t height_table();
    geometry_t height;
    height = '0;
    for (int c = 0; c < PIXEL_BITS; c++)
      height[0][c] = COUNT_BITS'(c == 0 ? 2 * TERMS : TERMS);
    for (int l = 1; l < LEVELS; l++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        height[l][c] = height[l-1][c] / 3 + height[l-1][c] % 3;
        if (c > 0)
          height[l][c] = height[l][c] + height[l-1][c-1] / 3;
      end
    end
    return height;
  endfunction

  // First bit of every column, and the matrix size as column COLUMNS
  function automatic geometry_t offset_table(geometry_t height);
    geometry_t offset;
    offset = '0;
    for (int l = 0; l < LEVELS; l++)
      for (int c = 1; c <= COLUMNS; c++)
        offset[l][c] = offset[l][c-1] + height[l][c-1];
    return offset;
  endfunction

  function automatic int matrix_rows(geometry_t height, int level);
    int rows;
    rows = 0;
    for (int c = 0; c < COLUMNS; c++)
      if (int'(height[level][c]) > rows)
        rows = int'(height[level][c]);
    return rows;
  endfunction

  localparam geometry_t HEIGHT      = height_table();
  localparam geometry_t OFFSET      = offset_table(HEIGHT);
  localparam int        MATRIX_BITS = int'(OFFSET[0][COLUMNS]);
  localparam int        FIRST_BITS  = int'(OFFSET[FIRST_CUT][COLUMNS]);
  localparam int        SECOND_BITS = int'(OFFSET[SECOND_CUT][COLUMNS]);
  localparam int        FINAL_ROWS  = matrix_rows(HEIGHT, SECOND_CUT);

  // ==========================================================================
  // Lane input register
  // ==========================================================================

  logic                 input_load;
  logic                 input_stage;
  logic [1:0]           input_row;
  logic                 input_half;
  logic [1:0]           input_shift;
  logic                 input_offset;
  logic                 input_compute;
  logic                 input_swap;
  logic                 input_cur_load;
  logic [1:0]           input_cur_row;
  logic [CODE_BITS-1:0] input_word;
  logic [WORD_BITS-1:0] input_cur_data;
  logic                 word_clk;
  logic                 cur_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_load     <= 1'b0;
      input_stage    <= 1'b0;
      input_row      <= '0;
      input_half     <= 1'b0;
      input_shift    <= SHIFT_NONE;
      input_offset   <= 1'b0;
      input_compute  <= 1'b0;
      input_swap     <= 1'b0;
      input_cur_load <= 1'b0;
      input_cur_row  <= '0;
    end else begin
      input_load     <= lane_load;
      input_stage    <= lane_load_stage;
      input_row      <= lane_load_row;
      input_half     <= lane_load_half;
      input_shift    <= lane_shift;
      input_offset   <= lane_step_offset;
      input_compute  <= lane_compute;
      input_swap     <= lane_swap;
      input_cur_load <= lane_cur_load;
      input_cur_row  <= lane_cur_row;
    end
  end

  ime_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (lane_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    input_word <= lane_word;
  end

  ime_clock_gate u_cur_data_gate (
    .clk       (clk),
    .enable    (lane_cur_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (cur_data_clk)
  );

  always_ff @(posedge cur_data_clk) begin
    input_cur_data <= lane_cur_data;
  end

  // ==========================================================================
  // Check-bit correction
  // ==========================================================================

  logic [WORD_PIXELS-1:0][PIXEL_BITS-1:0] loaded_word;
  logic                                   word_corrected;
  logic                                   word_uncorrectable;

  ime_ecc_decode u_decode (
    .code          (input_word),
    .data          (loaded_word),
    .corrected     (word_corrected),
    .uncorrectable (word_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ecc_corrected     <= 1'b0;
      lane_ecc_uncorrectable <= 1'b0;
    end else begin
      lane_ecc_corrected     <= input_load & word_corrected;
      lane_ecc_uncorrectable <= input_load & word_uncorrectable;
    end
  end

  // ==========================================================================
  // Staging register
  // ==========================================================================

  logic [REF_PIXELS-1:0][PIXEL_BITS-1:0] staging;
  logic [REF_PIXELS-1:0][PIXEL_BITS-1:0] staging_entry;

  for (genvar h = 0; h < 2; h++) begin : g_staging_half
    logic                                   half_clk;
    logic [WORD_PIXELS-1:0][PIXEL_BITS-1:0] pixels;

    ime_clock_gate u_gate (
      .clk       (clk),
      .enable    ((input_load & input_stage & (input_half == 1'(h))) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (half_clk)
    );

    always_ff @(posedge half_clk) begin
      pixels <= loaded_word;
    end

    assign staging[h*WORD_PIXELS +: WORD_PIXELS] = pixels;
  end

  // Staging enters row 3 as is or rotated left by 16 - N
  always_comb begin
    for (int p = 0; p < REF_PIXELS; p++)
      staging_entry[p] = input_offset ? staging[(p + STEP_OFFSET) % REF_PIXELS] : staging[p];
  end

  // ==========================================================================
  // Reference register
  // ==========================================================================

  // The shift code selects the next value directly, and code 0 selects the
  // loaded word. A row half without a shift or a load keeps its clock gated
  // off, so the select needs no hold input.
  logic [REF_ROWS-1:0][REF_PIXELS-1:0][PIXEL_BITS-1:0] reference;
  logic                                                reference_load;

  assign reference_load = input_load & ~input_stage;

  for (genvar r = 0; r < REF_ROWS; r++) begin : g_reference_row
    logic [REF_PIXELS-1:0][PIXEL_BITS-1:0] step_source;
    logic [REF_PIXELS-1:0][PIXEL_BITS-1:0] row_next;

    if (r == REF_ROWS - 1) begin : g_last
      assign step_source = staging_entry;
    end else begin : g_inner
      assign step_source = reference[r+1];
    end

    always_comb begin
      for (int p = 0; p < REF_PIXELS; p++) begin
        case (input_shift)
          SHIFT_LEFT:  row_next[p] = reference[r][(p + N) % REF_PIXELS];
          SHIFT_RIGHT: row_next[p] = reference[r][(p + REF_PIXELS - N) % REF_PIXELS];
          SHIFT_STEP:  row_next[p] = step_source[p];
          default:     row_next[p] = loaded_word[p % WORD_PIXELS];
        endcase
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic                                   half_enable;
      logic                                   half_clk;
      logic [WORD_PIXELS-1:0][PIXEL_BITS-1:0] pixels;

      assign half_enable = (input_shift != SHIFT_NONE)
                         | (reference_load & (input_row == 2'(r)) & (input_half == 1'(h)))
                         | ~rst_n;

      ime_clock_gate u_gate (
        .clk       (clk),
        .enable    (half_enable),
        .scan_en   (scan_en),
        .gated_clk (half_clk)
      );

      always_ff @(posedge half_clk) begin
        pixels <= row_next[h*WORD_PIXELS +: WORD_PIXELS];
      end

      assign reference[r][h*WORD_PIXELS +: WORD_PIXELS] = pixels;
    end
  end

  // ==========================================================================
  // Current register and next current copy
  // ==========================================================================

  logic [REF_ROWS-1:0][WORD_PIXELS-1:0][PIXEL_BITS-1:0] current;
  logic [REF_ROWS-1:0][WORD_PIXELS-1:0][PIXEL_BITS-1:0] next_current;
  logic                                                 current_clk;

  for (genvar r = 0; r < REF_ROWS; r++) begin : g_next_row
    logic                 row_clk;
    logic [WORD_BITS-1:0] pixels;

    ime_clock_gate u_gate (
      .clk       (clk),
      .enable    ((input_cur_load & (input_cur_row == 2'(r))) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      pixels <= input_cur_data;
    end

    assign next_current[r] = pixels;
  end

  ime_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (input_swap | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= next_current;
  end

  // ==========================================================================
  // Pipeline valid flags
  // ==========================================================================

  logic first_valid;
  logic second_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= input_compute;
      second_valid <= first_valid;
    end
  end

  // ==========================================================================
  // Differences and reduction
  // ==========================================================================

  // Stage 1 forms the differences and the first FIRST_CUT adder levels,
  // stage 2 the levels up to SECOND_CUT, and stage 3 adds the remaining rows.
  logic [SUMS-1:0][FIRST_BITS-1:0]  first_next;
  logic [SUMS-1:0][FIRST_BITS-1:0]  first_matrix;
  logic [SUMS-1:0][SECOND_BITS-1:0] second_next;
  logic [SUMS-1:0][SECOND_BITS-1:0] second_matrix;
  logic [SUMS-1:0][COLUMNS-1:0]     sum_next;

  for (genvar s = 0; s < SUMS; s++) begin : g_sum
    localparam int K    = s / 2;
    localparam int SIDE = s % 2;

    logic [MATRIX_BITS-1:0] matrix [SECOND_CUT+1];

    // Absolute differences
    // |a - b| is the low byte of a + ~b when that carries, plus one, and its
    // inverse otherwise. The plus one enters column 0 as the increment bit.
    // The carry ripples on purpose, because the stage meets timing with it and
    // a lookahead adder costs many cells over 256 differences.
    for (genvar t = 0; t < TERMS; t++) begin : g_term
      localparam int ROW    = t / HALF;
      localparam int COLUMN = SIDE * HALF + t % HALF;

      logic [PIXEL_BITS-1:0] a;
      logic [PIXEL_BITS-1:0] b;
      logic [PIXEL_BITS:0]   carry;
      logic [PIXEL_BITS-1:0] low;

      assign a        = reference[ROW][K+COLUMN];
      assign b        = ~current[ROW][COLUMN];
      assign carry[0] = 1'b0;

      for (genvar c = 0; c < PIXEL_BITS; c++) begin : g_bit
        assign carry[c+1] = (a[c] & b[c]) | ((a[c] | b[c]) & carry[c]);
        assign low[c]     = a[c] ^ b[c] ^ carry[c];

        assign matrix[0][OFFSET[0][c] + t] = low[c] ^ ~carry[PIXEL_BITS];
      end

      assign matrix[0][TERMS + t] = carry[PIXEL_BITS];
    end

    // Full-adder levels
    for (genvar l = 0; l < SECOND_CUT; l++) begin : g_level
      logic [MATRIX_BITS-1:0] source;

      if (l == FIRST_CUT) begin : g_registered
        assign source = MATRIX_BITS'(first_matrix[s]);
      end else begin : g_combinational
        assign source = matrix[l];
      end

      for (genvar c = 0; c < COLUMNS; c++) begin : g_column
        localparam int FULL     = int'(HEIGHT[l][c]) / 3;
        localparam int REST     = int'(HEIGHT[l][c]) % 3;
        localparam int IN_BASE  = int'(OFFSET[l][c]);
        localparam int OUT_BASE = int'(OFFSET[l+1][c]);

        for (genvar i = 0; i < FULL; i++) begin : g_adder
          logic a;
          logic b;
          logic d;

          assign a = source[IN_BASE + 3*i];
          assign b = source[IN_BASE + 3*i + 1];
          assign d = source[IN_BASE + 3*i + 2];

          assign matrix[l+1][OUT_BASE + i] = a ^ b ^ d;

          if (c < COLUMNS - 1) begin : g_carry
            localparam int CARRY_BASE = int'(OFFSET[l+1][c+1])
                                      + int'(HEIGHT[l][c+1]) / 3
                                      + int'(HEIGHT[l][c+1]) % 3;

            assign matrix[l+1][CARRY_BASE + i] = (a & b) | (a & d) | (b & d);
          end
        end

        for (genvar q = 0; q < REST; q++) begin : g_pass
          assign matrix[l+1][OUT_BASE + FULL + q] = source[IN_BASE + 3*FULL + q];
        end
      end

      if (int'(OFFSET[l+1][COLUMNS]) < MATRIX_BITS) begin : g_unused
        assign matrix[l+1][MATRIX_BITS-1:int'(OFFSET[l+1][COLUMNS])] = '0;
      end
    end

    assign first_next[s]  = matrix[FIRST_CUT][FIRST_BITS-1:0];
    assign second_next[s] = matrix[SECOND_CUT][SECOND_BITS-1:0];

    // Final rows
    logic [COLUMNS-1:0] final_row [FINAL_ROWS];
    logic [COLUMNS-1:0] total;

    for (genvar q = 0; q < FINAL_ROWS; q++) begin : g_row
      for (genvar c = 0; c < COLUMNS; c++) begin : g_column
        if (q < int'(HEIGHT[SECOND_CUT][c])) begin : g_bit
          assign final_row[q][c] = second_matrix[s][int'(OFFSET[SECOND_CUT][c]) + q];
        end else begin : g_empty
          assign final_row[q][c] = 1'b0;
        end
      end
    end

    always_comb begin
      total = '0;
      for (int q = 0; q < FINAL_ROWS; q++)
        total = total + final_row[q];
    end

    assign sum_next[s] = total;
  end

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  logic first_clk;
  logic second_clk;
  logic sum_clk;

  ime_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (input_compute | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_matrix <= first_next;
  end

  ime_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (first_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_matrix <= second_next;
  end

  ime_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (second_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    lane_sum <= sum_next;
  end

endmodule
