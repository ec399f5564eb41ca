// ============================================================================
// tb_slice.sv : slice unit test of bank access and lane schedule
// ============================================================================

module tb_slice;
  import ime_pkg::*;

  localparam int N            = CANDIDATES;
  localparam int LANE         = 1;
  localparam int FILL         = 2 * REF_ROWS;
  localparam int ROW_STEPS    = 32;
  localparam int STRIP_CYCLES = FILL + ROW_STEPS * STEPS_PER_ROW;
  localparam int STRIPS       = 5;
  localparam int BANK_WORDS   = 24;
  localparam int RESET_AT     = 50;
  localparam int RESET_CYCLES = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                         clk                    = 1'b0;
  logic                         rst_n                  = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic                         bank_enable            = 1'b0;
  logic                         bank_write             = 1'b0;
  logic [BANK_ADDR_BITS-1:0]    bank_addr              = '0;
  logic [CODE_BITS-1:0]         bank_wdata             = '0;
  logic [CODE_BITS-1:0]         bank_rdata;
  logic [CODE_BITS-1:0]         lane_word              = '0;
  logic                         lane_load              = 1'b0;
  logic                         lane_load_stage        = 1'b0;
  logic [1:0]                   lane_load_row          = '0;
  logic                         lane_load_half         = 1'b0;
  logic [1:0]                   lane_shift             = SHIFT_NONE;
  logic                         lane_step_offset       = 1'b0;
  logic                         lane_compute           = 1'b0;
  logic                         lane_swap              = 1'b0;
  logic                         lane_cur_load          = 1'b0;
  logic [1:0]                   lane_cur_row           = '0;
  logic [WORD_BITS-1:0]         lane_cur_data          = '0;
  logic [LANE_SUM_BITS-1:0]     lane_sum;
  logic                         lane_ecc_corrected;
  logic                         lane_ecc_uncorrectable;

  always #1 clk = ~clk;

  ime_slice dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .scan_in                ('0),
    .scan_out               (scan_out),
    .bank_enable            (bank_enable),
    .bank_write             (bank_write),
    .bank_addr              (bank_addr),
    .bank_wdata             (bank_wdata),
    .bank_rdata             (bank_rdata),
    .lane_word              (lane_word),
    .lane_load              (lane_load),
    .lane_load_stage        (lane_load_stage),
    .lane_load_row          (lane_load_row),
    .lane_load_half         (lane_load_half),
    .lane_shift             (lane_shift),
    .lane_step_offset       (lane_step_offset),
    .lane_compute           (lane_compute),
    .lane_swap              (lane_swap),
    .lane_cur_load          (lane_cur_load),
    .lane_cur_row           (lane_cur_row),
    .lane_cur_data          (lane_cur_data),
    .lane_sum               (lane_sum),
    .lane_ecc_corrected     (lane_ecc_corrected),
    .lane_ecc_uncorrectable (lane_ecc_uncorrectable)
  );

  `include "ecc_model.svh"

  // ==========================================================================
  // Test data and expectations
  // ==========================================================================

  // Strip j searches window[j] (48 rows of two store columns) with the four
  // macroblock rows block[j] of lane LANE
  logic [PIXEL_BITS-1:0]    window [STRIPS][WINDOW_ROWS][REF_PIXELS];
  logic [PIXEL_BITS-1:0]    block  [STRIPS][REF_ROWS][WORD_PIXELS];
  logic [CODE_BITS-1:0]     memory [BANK_WORDS];

  // Expectations are keyed by the cycle in which the output is sampled
  logic [LANE_SUM_BITS-1:0] expect_sum [int];
  logic [CODE_BITS-1:0]     expect_rdata [int];
  logic [1:0]               expect_flags [int];
  logic [LANE_SUM_BITS-1:0] held_sum;
  logic [CODE_BITS-1:0]     held_rdata;
  bit                       sum_valid    = 0;
  bit                       hold_outputs = 1;
  bit                       held_valid   = 0;
  int                       cycle        = 0;
  int                       loads        = 0;
  int                       checks       = 0;
  int                       errors       = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // Cost sums of one compute cycle, straight from the window geometry
  function automatic logic [LANE_SUM_BITS-1:0] model_sums(int strip, int row, int step);
    logic [LANE_SUM_BITS-1:0] sums;
    int                       offset;
    int                       total;
    int                       difference;
    offset = row % 2 == 0 ? N * step : STEP_OFFSET - N * step;
    for (int k = 0; k < N; k++) begin
      for (int side = 0; side < 2; side++) begin
        total = 0;
        for (int r = 0; r < REF_ROWS; r++) begin
          for (int x = 8 * side; x < 8 * side + 8; x++) begin
            difference = int'(window[strip][row + 4*LANE + r][offset + k + x]) - int'(block[strip][r][x]);
            total += difference < 0 ? -difference : difference;
          end
        end
        sums[(2*k + side)*SUM_BITS +: SUM_BITS] = SUM_BITS'(total);
      end
    end
    return sums;
  endfunction

  function automatic logic [WORD_BITS-1:0] window_word(int strip, int row, int half);
    logic [WORD_BITS-1:0] word;
    for (int p = 0; p < WORD_PIXELS; p++)
      word[8*p +: 8] = window[strip][row][16*half + p];
    return word;
  endfunction

  function automatic logic [WORD_BITS-1:0] block_word(int strip, int row);
    logic [WORD_BITS-1:0] word;
    for (int p = 0; p < WORD_PIXELS; p++)
      word[8*p +: 8] = block[strip][row][p];
    return word;
  endfunction

  function automatic logic [CODE_BITS-1:0] random_code();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // ==========================================================================
  // Cycle driver
  // ==========================================================================

  // Outputs are sampled and new inputs driven on the falling edge. Inputs
  // driven in cycle d are captured at the rising edge that ends it. In the
  // top's schedule the sums and the bank word hold between results, so they
  // are checked in every cycle once a first result is known. Free order
  // checks them only in the cycle that carries a result.
  task automatic check_outputs();
    logic [1:0] flags;
    if (expect_sum.exists(cycle)) begin
      held_sum  = expect_sum[cycle];
      sum_valid = 1;
    end
    if (sum_valid && (hold_outputs || expect_sum.exists(cycle))) begin
      checks++;
      if (lane_sum !== held_sum)
        fail($sformatf("lane_sum %h, expected %h", lane_sum, held_sum));
    end
    if (expect_rdata.exists(cycle)) begin
      held_rdata = expect_rdata[cycle];
      held_valid = 1;
    end
    if (held_valid && (hold_outputs || expect_rdata.exists(cycle))) begin
      checks++;
      if (bank_rdata !== held_rdata)
        fail($sformatf("bank_rdata %h, expected %h", bank_rdata, held_rdata));
    end
    flags = expect_flags.exists(cycle) ? expect_flags[cycle] : 2'b00;
    checks++;
    if ({lane_ecc_uncorrectable, lane_ecc_corrected} !== flags)
      fail($sformatf("ECC flags %b%b, expected %b", lane_ecc_uncorrectable, lane_ecc_corrected, flags));
  endtask

  // Don't-care inputs get random values
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_outputs();
    bank_enable      = 1'b0;
    bank_write       = 1'(($urandom));
    bank_addr        = BANK_ADDR_BITS'($urandom);
    bank_wdata       = random_code();
    lane_word        = random_code();
    lane_load        = 1'b0;
    lane_load_stage  = 1'($urandom);
    lane_load_row    = 2'($urandom);
    lane_load_half   = 1'($urandom);
    lane_shift       = SHIFT_NONE;
    lane_step_offset = 1'($urandom);
    lane_compute     = 1'b0;
    lane_swap        = 1'b0;
    lane_cur_load    = 1'b0;
    lane_cur_row     = 2'($urandom);
    lane_cur_data    = WORD_BITS'(random_code());
  endtask

  task automatic bank_access(input logic write, input int address);
    bank_enable = 1'b1;
    bank_write  = write;
    bank_addr   = BANK_ADDR_BITS'(address);
    if (write) begin
      memory[address] = random_code();
      bank_wdata      = memory[address];
    end else begin
      expect_rdata[cycle + 3] = memory[address];
    end
  endtask

  task automatic load_current(input int strip, input int row);
    lane_cur_load = 1'b1;
    lane_cur_row  = 2'(row);
    lane_cur_data = block_word(strip, row);
  endtask

  // Every fifth load carries a single-bit error. A double error replaces the
  // window pixels by the word as the decoder passes it on.
  task automatic load_word(input int strip, input int row, input int half, input bit double_error);
    logic [CODE_BITS-1:0] word;
    logic [WORD_BITS-1:0] passed;
    logic                 single;
    logic                 double;
    int                   first;
    int                   second;
    word = model_encode(window_word(strip, row, half));
    loads++;
    if (double_error) begin
      first  = int'($urandom_range(63));
      second = (first + 1 + int'($urandom_range(62))) % 64;
      word[first]  = !word[first];
      word[second] = !word[second];
    end else if (loads % 5 == 0) begin
      first = int'($urandom_range(CODE_BITS - 1));
      word[first] = !word[first];
    end
    model_decode(word, passed, single, double);
    for (int p = 0; p < WORD_PIXELS; p++)
      window[strip][row][16*half + p] = passed[8*p +: 8];
    if (single || double)
      expect_flags[cycle + 2] = {double, single};
    lane_load = 1'b1;
    lane_word = word;
  endtask

  // One cycle of the lane schedule of a strip, as seen at the lane input
  task automatic strip_cycle(input int strip, input int t, input bit double_error);
    int row;
    int step;
    if (t == 0)
      lane_swap = 1'b1;
    if (t < FILL) begin
      lane_load_stage = 1'b0;
      lane_load_row   = 2'(t / 2);
      lane_load_half  = 1'(t % 2);
      load_word(strip, 4*LANE + t/2, t % 2, 1'b0);
    end else begin
      row  = (t - FILL) / STEPS_PER_ROW;
      step = (t - FILL) % STEPS_PER_ROW;
      lane_compute = 1'b1;
      expect_sum[cycle + 4] = model_sums(strip, row, step);
      if (step < 2 && row < ROW_STEPS - 1) begin
        lane_load_stage = 1'b1;
        lane_load_half  = 1'(step);
        load_word(strip, row + 4*LANE + 4, step, double_error && step == 1);
      end
      if (step < STEPS_PER_ROW - 1) begin
        lane_shift = row % 2 == 0 ? SHIFT_LEFT : SHIFT_RIGHT;
      end else if (row < ROW_STEPS - 1) begin
        lane_shift       = SHIFT_STEP;
        lane_step_offset = row % 2 == 0;
      end
    end
  endtask

  // ==========================================================================
  // Lane operations in free order
  // ==========================================================================

  // The top issues the operations of a strip in one fixed order. The lane
  // operations allow others, which this part drives against a model of the
  // lane registers. Sums are checked only in the cycle that carries them.
  localparam int FREE_CYCLES = 320;

  localparam int LOAD_NONE      = 0;
  localparam int LOAD_REFERENCE = 1;
  localparam int LOAD_STAGING   = 2;
  localparam int NO_ROW         = -1;

  logic [PIXEL_BITS-1:0] model_reference [REF_ROWS][REF_PIXELS];
  logic [PIXEL_BITS-1:0] model_staging   [REF_PIXELS];
  logic [PIXEL_BITS-1:0] model_current   [REF_ROWS][WORD_PIXELS];
  logic [PIXEL_BITS-1:0] model_next      [REF_ROWS][WORD_PIXELS];
  int                    free_sums       = 0;

  function automatic logic [LANE_SUM_BITS-1:0] register_sums();
    logic [LANE_SUM_BITS-1:0] sums;
    int                       total;
    int                       difference;
    for (int k = 0; k < N; k++) begin
      for (int side = 0; side < 2; side++) begin
        total = 0;
        for (int r = 0; r < REF_ROWS; r++) begin
          for (int x = 8 * side; x < 8 * side + 8; x++) begin
            difference = int'(model_reference[r][k + x]) - int'(model_current[r][x]);
            total += difference < 0 ? -difference : difference;
          end
        end
        sums[(2*k + side)*SUM_BITS +: SUM_BITS] = SUM_BITS'(total);
      end
    end
    return sums;
  endfunction

  // Every seventh word carries a single-bit error, which the lane corrects
  task automatic free_word(output logic [CODE_BITS-1:0] word, output logic [WORD_BITS-1:0] passed);
    logic single;
    logic double;
    int   position;
    word = model_encode(WORD_BITS'(random_code()));
    loads++;
    if (loads % 7 == 0) begin
      position = int'($urandom_range(CODE_BITS - 1));
      word[position] = !word[position];
    end
    model_decode(word, passed, single, double);
    if (single || double)
      expect_flags[cycle + 2] = {double, single};
  endtask

  // One cycle of operations. The compute sees the state that the cycle starts
  // with, and a current-row load given with the swap lands after it.
  task automatic free_cycle(input logic [1:0] shift,
                            input bit         offset,
                            input int         load,
                            input int         row,
                            input int         half,
                            input bit         swap,
                            input int         current_row,
                            input bit         compute);
    logic [PIXEL_BITS-1:0] old_reference [REF_ROWS][REF_PIXELS];
    logic [CODE_BITS-1:0]  word;
    logic [WORD_BITS-1:0]  passed;

    if (compute) begin
      lane_compute = 1'b1;
      expect_sum[cycle + 4] = register_sums();
      free_sums++;
    end

    // Shift
    old_reference = model_reference;
    lane_shift       = shift;
    lane_step_offset = offset;
    for (int r = 0; r < REF_ROWS; r++) begin
      for (int p = 0; p < REF_PIXELS; p++) begin
        case (shift)
          SHIFT_LEFT:  model_reference[r][p] = old_reference[r][(p + N) % REF_PIXELS];
          SHIFT_RIGHT: model_reference[r][p] = old_reference[r][(p + REF_PIXELS - N) % REF_PIXELS];
          SHIFT_STEP: begin
            if (r < REF_ROWS - 1)
              model_reference[r][p] = old_reference[r + 1][p];
            else
              model_reference[r][p] = model_staging[offset ? (p + STEP_OFFSET) % REF_PIXELS : p];
          end
          default: ;
        endcase
      end
    end

    // Load
    if (load != LOAD_NONE) begin
      free_word(word, passed);
      lane_load       = 1'b1;
      lane_word       = word;
      lane_load_stage = load == LOAD_STAGING;
      lane_load_row   = 2'(row);
      lane_load_half  = 1'(half);
      for (int p = 0; p < WORD_PIXELS; p++) begin
        if (load == LOAD_STAGING)
          model_staging[16*half + p] = passed[8*p +: 8];
        else
          model_reference[row][16*half + p] = passed[8*p +: 8];
      end
    end

    // Swap and current row
    if (swap) begin
      lane_swap     = 1'b1;
      model_current = model_next;
    end
    if (current_row != NO_ROW) begin
      lane_cur_load = 1'b1;
      lane_cur_row  = 2'(current_row);
      lane_cur_data = WORD_BITS'(random_code());
      for (int p = 0; p < WORD_PIXELS; p++)
        model_next[current_row][p] = lane_cur_data[8*p +: 8];
    end

    next_cycle();
  endtask

  // A reference load goes only with no shift, and a staging load never with
  // a step
  task automatic random_cycle();
    logic [1:0] shift;
    int         load;
    int         current_row;
    shift = $urandom_range(1) == 0 ? SHIFT_NONE : 2'($urandom_range(3, 1));
    load  = int'($urandom_range(2));
    if (load == LOAD_REFERENCE && shift != SHIFT_NONE)
      load = LOAD_NONE;
    if (load == LOAD_STAGING && shift == SHIFT_STEP)
      load = LOAD_NONE;
    current_row = $urandom_range(2) == 0 ? int'($urandom_range(REF_ROWS - 1)) : NO_ROW;
    free_cycle(shift, 1'($urandom), load, int'($urandom_range(REF_ROWS - 1)), int'($urandom_range(1)),
               $urandom_range(9) == 0, current_row, $urandom_range(1) == 0);
  endtask

  task automatic free_order();
    // Fill in reverse order with the current rows from row 3 down, then fill
    // again in order with a compute in every cycle
    for (int n = 2 * REF_ROWS - 1; n >= 0; n--)
      free_cycle(SHIFT_NONE, 1'b0, LOAD_REFERENCE, n / 2, n % 2, 1'b0, n < REF_ROWS ? n : NO_ROW, 1'b0);
    free_cycle(SHIFT_NONE, 1'b0, LOAD_STAGING, 0, 0, 1'b0, NO_ROW, 1'b0);
    free_cycle(SHIFT_NONE, 1'b0, LOAD_STAGING, 0, 1, 1'b1, NO_ROW, 1'b0);
    for (int n = 0; n < 2 * REF_ROWS; n++)
      free_cycle(SHIFT_NONE, 1'b0, LOAD_REFERENCE, n / 2, n % 2, 1'b0, REF_ROWS - 1 - n % REF_ROWS, 1'b1);

    // Staging loads with no shift, each naming a reference row and half
    for (int n = 0; n < 2 * REF_ROWS; n++)
      free_cycle(SHIFT_NONE, 1'b0, LOAD_STAGING, n / 2, n % 2, 1'b0, NO_ROW, 1'b1);

    // A reference load between a staging load and the step that uses it
    for (int n = 0; n < 4; n++) begin
      free_cycle(SHIFT_NONE, 1'b0, LOAD_STAGING, 0, 0, 1'b0, NO_ROW, 1'b1);
      free_cycle(SHIFT_NONE, 1'b0, LOAD_STAGING, 0, 1, 1'b0, NO_ROW, 1'b1);
      free_cycle(SHIFT_NONE, 1'b0, LOAD_REFERENCE, n, 0, 1'b0, NO_ROW, 1'b1);
      free_cycle(SHIFT_NONE, 1'b0, LOAD_REFERENCE, 3 - n, 1, 1'b0, NO_ROW, 1'b1);
      free_cycle(SHIFT_STEP, 1'(n % 2), LOAD_NONE, 0, 0, 1'b0, NO_ROW, 1'b1);
    end

    // Current rows out of order, then the swap
    free_cycle(SHIFT_NONE, 1'b0, LOAD_NONE, 0, 0, 1'b0, 3, 1'b1);
    free_cycle(SHIFT_LEFT, 1'b0, LOAD_NONE, 0, 0, 1'b0, 1, 1'b1);
    free_cycle(SHIFT_RIGHT, 1'b0, LOAD_NONE, 0, 0, 1'b0, 0, 1'b1);
    free_cycle(SHIFT_NONE, 1'b0, LOAD_NONE, 0, 0, 1'b0, 2, 1'b1);
    free_cycle(SHIFT_NONE, 1'b0, LOAD_NONE, 0, 0, 1'b1, 2, 1'b1);
    free_cycle(SHIFT_NONE, 1'b0, LOAD_NONE, 0, 0, 1'b0, NO_ROW, 1'b1);

    // Random legal operations
    for (int n = 0; n < FREE_CYCLES; n++)
      random_cycle();
    repeat (6)
      next_cycle();
  endtask

  // ==========================================================================
  // Resets in free order
  // ==========================================================================

  // Resets of 1 to 4 cycles in random traffic. Neither specification gives
  // the lane registers after a reset, or the sums and the read word of an
  // operation or access whose pipeline meets it, so those are not checked, and
  // the lane is loaded again before its next compute. As in the scheduled
  // part, the check-bit flags of a load that meets the reset are expected low.
  localparam int RESET_ROUNDS = 48;
  localparam int FIRST_FRESH  = 32;

  logic [CODE_BITS-1:0] free_memory [int];
  int                   free_written [$];
  int                   next_fresh       = FIRST_FRESH;
  int                   free_resets_done = 0;

  // Every address is written once, because the kit's SRAM model ORs a write
  // into the old word
  task automatic free_bank(input bit read);
    int address;
    if (read || $urandom_range(7) < 3) begin
      if (free_written.size() > 0) begin
        address     = free_written[$urandom_range(free_written.size() - 1)];
        bank_enable = 1'b1;
        bank_write  = 1'b0;
        bank_addr   = BANK_ADDR_BITS'(address);
        expect_rdata[cycle + 3] = free_memory[address];
      end
    end else if ($urandom_range(2) == 0 && next_fresh < (1 << BANK_ADDR_BITS)) begin
      free_memory[next_fresh] = random_code();
      bank_enable = 1'b1;
      bank_write  = 1'b1;
      bank_addr   = BANK_ADDR_BITS'(next_fresh);
      bank_wdata  = free_memory[next_fresh];
      free_written.push_back(next_fresh);
      next_fresh++;
    end
  endtask

  task automatic drop_expectations(input int from);
    int keys [$];
    foreach (expect_sum[c])
      if (c >= from)
        keys.push_back(c);
    foreach (keys[i])
      expect_sum.delete(keys[i]);
    keys = {};
    foreach (expect_flags[c])
      if (c >= from)
        keys.push_back(c);
    foreach (keys[i])
      expect_flags.delete(keys[i]);
    keys = {};
    foreach (expect_rdata[c])
      if (c >= from)
        keys.push_back(c);
    foreach (keys[i])
      expect_rdata.delete(keys[i]);
  endtask

  // rst_n is low for length cycles from cycle R, and the lane is in reset from
  // R + 1 to R + length. The operations and the read of cycle R are still
  // taken, so results from R + 2 on meet the reset.
  task automatic free_reset(input int length);
    int half_order [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int row_order  [$] = '{0, 1, 2, 3};

    rst_n = 1'b0;
    free_bank(1'b1);
    random_cycle();
    drop_expectations(cycle + 1);
    free_resets_done++;

    // Nothing is taken in reset, a write of all ones included
    for (int n = 1; n <= length; n++) begin
      if (free_written.size() > 0) begin
        bank_enable = 1'b1;
        bank_write  = 1'b1;
        bank_addr   = BANK_ADDR_BITS'(free_written[$urandom_range(free_written.size() - 1)]);
        bank_wdata  = '1;
      end
      lane_load     = 1'($urandom);
      lane_shift    = 2'($urandom);
      lane_compute  = 1'($urandom);
      lane_swap     = 1'($urandom);
      lane_cur_load = 1'($urandom);
      if (n == length)
        rst_n = 1'b1;
      next_cycle();
    end

    // Lane loaded again in random order. The first cycle after the reset
    // carries a read and the first load.
    half_order.shuffle();
    row_order.shuffle();
    for (int n = 0; n < 2 * REF_ROWS; n++) begin
      free_bank(n == 0);
      free_cycle(SHIFT_NONE, 1'b0, LOAD_REFERENCE, half_order[n] / 2, half_order[n] % 2, 1'b0,
                 n < REF_ROWS ? row_order[n] : NO_ROW, 1'b0);
    end
    free_bank(1'b0);
    free_cycle(SHIFT_NONE, 1'b0, LOAD_STAGING, 0, 0, 1'b0, NO_ROW, 1'b0);
    free_bank(1'b0);
    free_cycle(SHIFT_NONE, 1'b0, LOAD_STAGING, 0, 1, 1'b1, NO_ROW, 1'b0);
  endtask

  task automatic free_resets();
    for (int n = 0; n < RESET_ROUNDS; n++) begin
      repeat ($urandom_range(120, 20)) begin
        free_bank(1'b0);
        random_cycle();
      end
      free_reset(n % 4 + 1);
    end
    repeat (20) begin
      free_bank(1'b0);
      random_cycle();
    end
    repeat (6)
      next_cycle();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // Windows and macroblock rows, strip 2 at the largest sums
    for (int j = 0; j < STRIPS; j++) begin
      for (int y = 0; y < WINDOW_ROWS; y++)
        for (int p = 0; p < REF_PIXELS; p++)
          window[j][y][p] = j == 2 ? 8'hFF : PIXEL_BITS'($urandom);
      for (int r = 0; r < REF_ROWS; r++)
        for (int p = 0; p < WORD_PIXELS; p++)
          block[j][r][p] = j == 2 ? 8'h00 : PIXEL_BITS'($urandom);
    end

    // Reset
    // The slice leaves reset one cycle after rst_n rises, so the first access
    // is driven in the cycle after the release.
    repeat (4)
      next_cycle();
    next_cycle();
    rst_n = 1'b1;
    next_cycle();

    // Bank writes, then reads back to back and with gaps
    for (int a = 0; a < BANK_WORDS - 4; a++) begin
      bank_access(1'b1, a);
      next_cycle();
    end
    for (int a = 0; a < BANK_WORDS - 4; a++) begin
      bank_access(1'b0, (a * 7) % (BANK_WORDS - 4));
      repeat (a % 3 + 1)
        next_cycle();
    end
    bank_access(1'b1, BANK_WORDS - 4);
    next_cycle();
    bank_access(1'b0, BANK_WORDS - 4);
    next_cycle();
    bank_access(1'b1, BANK_WORDS - 3);
    next_cycle();
    bank_access(1'b0, BANK_WORDS - 3);
    repeat (5)
      next_cycle();

    // First macroblock rows into the next current copy
    for (int r = 0; r < REF_ROWS; r++) begin
      load_current(0, r);
      next_cycle();
    end

    // Strips 0 to 2 back to back. The next block's row 0 is loaded together
    // with the swap, and its other rows during the strip.
    for (int j = 0; j < 3; j++) begin
      for (int t = 0; t < STRIP_CYCLES; t++) begin
        strip_cycle(j, t, j == 1 && t == FILL + 13 * STEPS_PER_ROW + 1);
        if (t < REF_ROWS)
          load_current(j + 1, t);
        if (t % 4 == 1)
          bank_access(1'b0, t % (BANK_WORDS - 4));
        next_cycle();
      end
    end

    // Strip 3 is cut by a reset with loads and sums in flight, and a bank
    // write of all ones is driven while the slice is in reset. The slice
    // enters reset one cycle after rst_n falls, so the inputs of that cycle
    // still act and the flags of the load before it still appear.
    for (int t = 0; t < RESET_AT; t++) begin
      strip_cycle(3, t, 1'b0);
      next_cycle();
    end
    rst_n = 1'b0;
    expect_sum.delete();
    sum_valid  = 0;
    held_valid = 0;
    for (int t = 0; t <= RESET_CYCLES; t++) begin
      strip_cycle(3, RESET_AT + t, 1'b0);
      expect_sum.delete(cycle + 4);
      expect_flags.delete(cycle + 2);
      if (t > 0) begin
        bank_enable = 1'b1;
        bank_write  = 1'b1;
        bank_addr   = '0;
        bank_wdata  = '1;
      end
      if (t == RESET_CYCLES)
        rst_n = 1'b1;
      next_cycle();
    end

    // First cycle after the slice leaves reset: a bank read of the word
    // written around the reset and the first current row of the next block
    bank_access(1'b0, 0);
    load_current(4, 0);
    next_cycle();
    for (int r = 1; r < REF_ROWS; r++) begin
      load_current(4, r);
      next_cycle();
    end
    for (int t = 0; t < STRIP_CYCLES; t++) begin
      strip_cycle(4, t, 1'b0);
      next_cycle();
    end
    repeat (6)
      next_cycle();

    // Lane operations outside the top's schedule
    sum_valid    = 0;
    hold_outputs = 0;
    free_order();
    free_resets();

    if (errors == 0)
      $display("PASS tb_slice: %0d checks, %0d loaded words, %0d sums in free order, %0d resets", checks, loads,
               free_sums, free_resets_done);
    else
      $fatal(1, "FAIL tb_slice: %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
