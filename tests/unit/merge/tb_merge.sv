// ============================================================================
// tb_merge.sv : merge and comparator unit test
// ============================================================================

`timescale 1ns/1ps

module tb_merge;
  import ime_pkg::*;

  localparam int SHAPES        = 9;
  localparam int KEY_BITS      = 27;
  localparam int MERGE_LATENCY = 5;
  localparam int CHECK_LATENCY = 3;
  localparam int SEARCHES      = 8;
  localparam int ENTRIES       = 48;

  typedef logic [SHAPES-1:0][KEY_BITS-1:0] keys_t;
  typedef logic [LANES-1:0][LANE_SUM_BITS-1:0] sums_t;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.444 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 2000) begin
      $display("FAIL tb_merge: time-out at cycle %0d", cycle);
      $finish;
    end
  end

  // ==========================================================================
  // Engine A stimulus and engine B copy
  // ==========================================================================

  sums_t          sum_a;
  logic           compute_a;
  logic           first_a;
  logic           last_a;
  logic           id_a;
  logic [4:0]     row_a;
  logic [5:0]     column_a;
  logic [3:0]     corrected_a;
  logic [3:0]     uncorrectable_a;
  logic           ecc_id_a;
  logic [3:0]     uncorrectable_b_early;
  logic           inject_arm;
  logic           inject_lockstep;

  // Engine B sees every input 2 cycles after engine A
  localparam int STIMULUS_BITS = LANES*LANE_SUM_BITS + 15 + 5;

  logic [1:0][STIMULUS_BITS-1:0] delay_b;
  sums_t          sum_b;
  logic           compute_b;
  logic           first_b;
  logic           last_b;
  logic           id_b;
  logic [4:0]     row_b;
  logic [5:0]     column_b;
  logic [3:0]     uncorrectable_b;
  logic           ecc_id_b;

  always @(posedge clk) begin
    delay_b[0] <= {sum_a, compute_a, first_a, last_a, id_a, row_a, column_a, uncorrectable_b_early, ecc_id_a};
    delay_b[1] <= delay_b[0];
  end

  logic           delayed_compute_b;
  logic           delayed_first_b;
  logic           delayed_last_b;
  logic           stray_b = 1'b0;

  logic           delayed_id_b;
  logic           flip_id_b = 1'b0;

  logic           early_b = 1'b0;

  // Engine B runs search 7 one cycle early
  assign {sum_b, delayed_compute_b, delayed_first_b, delayed_last_b, delayed_id_b, row_b, column_b,
          uncorrectable_b, ecc_id_b} = early_b ? delay_b[0] : delay_b[1];

  // Search 6 of engine B carries the wrong search_id
  assign id_b      = delayed_id_b ^ flip_id_b;

  // A one-entry search of engine B alone ends with a stray done
  assign compute_b = delayed_compute_b || stray_b;
  assign first_b   = delayed_first_b || stray_b;
  assign last_b    = delayed_last_b || stray_b;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  keys_t          key_a;
  keys_t          key_b;
  logic           done_a;
  logic           done_b;
  logic           done_id_a;
  logic           done_id_b;
  logic           armed;
  logic           checked_valid;
  keys_t          checked_key;
  logic           checked_id;
  logic [2:0]     search_errors;
  logic           retry_event;

  ime_merge u_merge_a (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .lane_sum(sum_a),
    .tag_compute(compute_a), .tag_first(first_a), .tag_last(last_a), .tag_search_id(id_a),
    .tag_row(row_a), .tag_column(column_a),
    .best_key(key_a), .done(done_a), .done_search_id(done_id_a)
  );

  ime_merge u_merge_b (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .lane_sum(sum_b),
    .tag_compute(compute_b), .tag_first(first_b), .tag_last(last_b), .tag_search_id(id_b),
    .tag_row(row_b), .tag_column(column_b),
    .best_key(key_b), .done(done_b), .done_search_id(done_id_b)
  );

  ime_comparator u_comparator (
    .clk(clk), .rst_n(rst_n),
    .best_key_a(key_a), .done_a(done_a), .done_search_id_a(done_id_a),
    .best_key_b(key_b), .done_b(done_b), .done_search_id_b(done_id_b),
    .lane_ecc_corrected_a(corrected_a), .lane_ecc_uncorrectable_a(uncorrectable_a),
    .lane_ecc_search_id_a(ecc_id_a),
    .lane_ecc_uncorrectable_b(uncorrectable_b), .lane_ecc_search_id_b(ecc_id_b),
    .inject_arm(inject_arm), .inject_lockstep(inject_lockstep), .inject_lockstep_armed(armed),
    .checked_valid(checked_valid), .checked_key(checked_key), .checked_search_id(checked_id),
    .search_errors(search_errors), .retry_event(retry_event)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Nine costs of candidate k in result order
  function automatic void shape_costs(input sums_t sums, input int k, output int cost[SHAPES]);
    int left[LANES];
    int right[LANES];
    int quadrant[4];
    for (int i = 0; i < LANES; i++) begin
      left[i]  = int'(sums[i][26*k +: 13]);
      right[i] = int'(sums[i][26*k+13 +: 13]);
    end
    quadrant[0] = left[0] + left[1];
    quadrant[1] = right[0] + right[1];
    quadrant[2] = left[2] + left[3];
    quadrant[3] = right[2] + right[3];
    cost[0] = quadrant[0] + quadrant[1] + quadrant[2] + quadrant[3];
    cost[1] = quadrant[0] + quadrant[1];
    cost[2] = quadrant[2] + quadrant[3];
    cost[3] = quadrant[0] + quadrant[2];
    cost[4] = quadrant[1] + quadrant[3];
    for (int q = 0; q < 4; q++) begin
      cost[5+q] = quadrant[q];
    end
  endfunction

  keys_t expected_keys[$];
  int    expected_done[$];
  int    expected_errors[$];
  int    expected_id[$];

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic sums_t random_sums(input int limit);
    sums_t sums;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < 2*CANDIDATES; j++) begin
        sums[i][13*j +: 13] = 13'($urandom_range(limit));
      end
    end
    return sums;
  endfunction

  task automatic idle_inputs();
    compute_a             = 1'b0;
    first_a               = 1'($urandom);
    last_a                = 1'($urandom);
    sum_a                 = random_sums(8160);
    corrected_a           = '0;
    uncorrectable_a       = '0;
    uncorrectable_b_early = '0;
    inject_arm            = 1'b0;
  endtask

  // Search n uses search_id n mod 2. Sum range and flags differ per search:
  // 0 small sums with many ties, 1 full range with a corrected error in A,
  // 2 all sums at the maximum with bubbles and an uncorrectable error in B,
  // 3 lockstep injection, 4 a corrected flag that arrives during the tail of
  // search 3, 5 an injection replaced by a memory arm, 6 a wrong search_id
  // in engine B, 7 an early end in engine B.
  task automatic run_search(input int n);
    keys_t best;
    int    cost[SHAPES];
    int    limit;
    int    flags;
    logic [KEY_BITS-1:0] key;

    limit = (n == 0) ? 3 : (n == 4) ? 15 : 8160;
    flags = 0;

    for (int e = 0; e < ENTRIES; e++) begin
      @(negedge clk);
      idle_inputs();

      if (n == 2 && e % 7 == 3) begin
        continue;
      end

      compute_a = 1'b1;
      first_a   = (e == 0);
      last_a    = (e == ENTRIES - 1);
      id_a      = 1'(n);
      row_a     = 5'($urandom_range(31));
      column_a  = 6'(4 * $urandom_range(15));
      sum_a     = (n == 2) ? {LANES*2*CANDIDATES{13'd8160}} : random_sums(limit);
      ecc_id_a  = 1'(n);

      if (n == 1 && e == 10) begin
        corrected_a[2] = 1'b1;
        flags |= 1;
      end
      if (n == 2 && e == 20) begin
        uncorrectable_b_early[3] = 1'b1;
        flags |= 2;
      end
      if (n == 3 && e == 20) begin
        inject_arm      = 1'b1;
        inject_lockstep = 1'b1;
        flags |= 4;
      end
      if (n == 5 && e == 20) begin
        inject_arm      = 1'b1;
        inject_lockstep = 1'b1;
      end
      if (n == 5 && e == 21) begin
        inject_arm      = 1'b1;
        inject_lockstep = 1'b0;
      end

      // A corrected word of search 4 while search 3 drains
      if (n == 3 && e == ENTRIES - 1) begin
        ecc_id_a       = 1'b0;
        corrected_a[0] = 1'b1;
      end

      for (int k = 0; k < CANDIDATES; k++) begin
        shape_costs(sum_a, k, cost);
        for (int shape = 0; shape < SHAPES; shape++) begin
          key = {16'(cost[shape]), row_a, column_a + 6'(k)};
          if (e == 0 && k == 0 || key < best[shape]) begin
            best[shape] = key;
          end
        end
      end
    end

    if (n == 4) begin
      flags |= 1;
    end
    if (n >= 6) begin
      flags |= 4;
    end

    if (n == 7) begin
      stray_at[cycle + MERGE_LATENCY + 2] = 1'b1;
    end

    expected_keys.push_back(best);
    expected_done.push_back(cycle + MERGE_LATENCY);
    expected_errors.push_back(flags);
    expected_id.push_back(n % 2);
  endtask

  initial begin
    void'($urandom(17));
    inject_lockstep = 1'b0;
    id_a            = 1'b0;
    row_a           = '0;
    column_a        = '0;
    ecc_id_a        = 1'b0;
    idle_inputs();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Searches 0 to 4 back to back, then 5 to 7 after gaps
    for (int n = 0; n < SEARCHES - 3; n++) begin
      run_search(n);
      if (n == 3 && !armed) begin
        $display("FAIL cycle %0d: lockstep injection not armed", cycle);
        errors++;
      end
    end
    for (int n = SEARCHES - 3; n < SEARCHES; n++) begin
      @(negedge clk);
      idle_inputs();
      repeat (3) @(negedge clk);
      flip_id_b   = (n == 6);
      early_b     = (n == 7);
      run_search(n);
    end
    @(negedge clk);
    idle_inputs();
    repeat (20) @(negedge clk);
    flip_id_b   = 1'b0;
    early_b     = 1'b0;

    stray_b = 1'b1;
    stray_at[cycle + MERGE_LATENCY + 1] = 1'b1;
    @(negedge clk);
    stray_b = 1'b0;
    repeat (10) @(negedge clk);
    if (stray_seen != 2) begin
      $display("FAIL %0d of 2 stray dones of engine B reported", stray_seen);
      errors++;
    end

    if (armed) begin
      $display("FAIL lockstep injection still armed after a memory arm");
      errors++;
    end
    if (expected_keys.size() != 0) begin
      $display("FAIL %0d results missing", expected_keys.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_merge: %0d searches, merge latency %0d, comparator latency %0d",
               SEARCHES, MERGE_LATENCY, CHECK_LATENCY);
    end else begin
      $display("FAIL tb_merge: %0d errors", errors);
    end
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  bit    stray_at[int];
  int    stray_seen = 0;
  keys_t current_keys;
  int    current_errors;
  int    current_id;
  int    check_cycle = -1;

  always @(negedge clk) begin
    if (rst_n && done_a) begin
      if (expected_keys.size() == 0) begin
        $display("FAIL cycle %0d: unexpected done", cycle);
        errors++;
      end else begin
        current_keys   = expected_keys.pop_front();
        current_errors = expected_errors.pop_front();
        current_id     = expected_id.pop_front();
        if (cycle != expected_done.pop_front()) begin
          $display("FAIL cycle %0d: done at the wrong cycle", cycle);
          errors++;
        end
        if (done_id_a != 1'(current_id)) begin
          $display("FAIL cycle %0d: search_id %0d, expected %0d", cycle, done_id_a, current_id);
          errors++;
        end
        for (int shape = 0; shape < SHAPES; shape++) begin
          if (key_a[shape] !== current_keys[shape]) begin
            $display("FAIL cycle %0d: shape %0d key %h, expected %h", cycle, shape, key_a[shape],
                     current_keys[shape]);
            errors++;
          end
        end
        check_cycle = cycle + CHECK_LATENCY;
      end
    end

    if (rst_n && cycle == check_cycle) begin
      if (!checked_valid || checked_key !== current_keys || checked_id != 1'(current_id)) begin
        $display("FAIL cycle %0d: checked result missing or wrong", cycle);
        errors++;
      end
      if (search_errors != 3'(current_errors)) begin
        $display("FAIL cycle %0d: search_errors %b, expected %b", cycle, search_errors, 3'(current_errors));
        errors++;
      end
      if (retry_event != (current_errors[1] || current_errors[2])) begin
        $display("FAIL cycle %0d: retry_event %b", cycle, retry_event);
        errors++;
      end
    end else if (rst_n && stray_at.exists(cycle)) begin
      if (!checked_valid && search_errors == 3'b100 && retry_event) begin
        stray_seen++;
      end
    end else if (rst_n && (checked_valid || search_errors != 0 || retry_event)) begin
      $display("FAIL cycle %0d: checked output outside a result", cycle);
      errors++;
    end

    if (rst_n && done_b && !stray_at.exists(cycle + 1) && !(done_a === 1'b0 && key_b === key_a)) begin
      $display("FAIL cycle %0d: engine B result differs from engine A", cycle);
      errors++;
    end
  end

endmodule
