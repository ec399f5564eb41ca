// ============================================================================
// smoke_tb.sv : top-level smoke run through errors and a flush
// ============================================================================

module smoke_tb;
  import ime_pkg::*;

  localparam int MACROBLOCKS = 7;
  localparam int TIMEOUT     = 9000;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic                        clk       = 1'b1;
  logic                        axi_clk   = 1'b0;
  logic                        rst_n     = 1'b0;
  logic                        axi_rst_n = 1'b0;
  logic [SCAN_CHAINS-1:0]      scan_out;
  logic                        refill_valid = 1'b0;
  logic                        refill_ready;
  logic [REFILL_ADDR_BITS-1:0] refill_addr  = '0;
  logic [WORD_BITS-1:0]        refill_data  = '0;
  logic                        mb_valid     = 1'b0;
  logic                        mb_ready;
  logic [WORD_BITS-1:0]        mb_data      = '0;
  logic                        res_valid;
  logic [RESULT_BITS-1:0]      res_data;
  logic                        awvalid = 1'b0;
  logic                        awready;
  logic [7:0]                  awaddr  = '0;
  logic                        wvalid  = 1'b0;
  logic                        wready;
  logic [31:0]                 wdata   = '0;
  logic                        bvalid;
  logic [1:0]                  bresp;
  logic                        arready;
  logic                        rvalid;
  logic [31:0]                 rdata;
  logic [1:0]                  rresp;
  logic [3:0]                  safety;
  int                          cycle = 0;

  always #1 clk = ~clk;
  always #2 axi_clk = ~axi_clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  anteater_ime dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .axi_clk                  (axi_clk),
    .axi_rst_n                (axi_rst_n),
    .scan_en                  (1'b0),
    .scan_in                  ('0),
    .scan_out                 (scan_out),
    .refill_valid             (refill_valid),
    .refill_ready             (refill_ready),
    .refill_addr              (refill_addr),
    .refill_data              (refill_data),
    .mb_valid                 (mb_valid),
    .mb_ready                 (mb_ready),
    .mb_data                  (mb_data),
    .res_valid                (res_valid),
    .res_ready                (1'b1),
    .res_data                 (res_data),
    .s_axi_awvalid            (awvalid),
    .s_axi_awready            (awready),
    .s_axi_awaddr             (awaddr),
    .s_axi_wvalid             (wvalid),
    .s_axi_wready             (wready),
    .s_axi_wdata              (wdata),
    .s_axi_wstrb              (4'hF),
    .s_axi_bvalid             (bvalid),
    .s_axi_bready             (1'b1),
    .s_axi_bresp              (bresp),
    .s_axi_arvalid            (1'b0),
    .s_axi_arready            (arready),
    .s_axi_araddr             (8'd0),
    .s_axi_rvalid             (rvalid),
    .s_axi_rready             (1'b1),
    .s_axi_rdata              (rdata),
    .s_axi_rresp              (rresp),
    .safety_row_retry         (safety[0]),
    .safety_ecc_corrected     (safety[1]),
    .safety_ecc_uncorrectable (safety[2]),
    .safety_lockstep_mismatch (safety[3])
  );

  // ==========================================================================
  // Picture model
  // ==========================================================================

  // Loop bounds are variables so that the simulator does not unroll them
  int                          width    = 16;
  int                          rows     = STORE_ROWS;
  int                          vertical = 16;
  int                          across   = 32;
  int                          shapes   = 9;
  logic [7:0]                  store_table [STORE_COLUMNS][STORE_ROWS][16];
  logic [7:0]                  mb_table    [MACROBLOCKS][16][16];

  // Macroblock m copies window offset (v, h), and macroblock 2 takes its
  // bottom right quadrant from a second offset so the shapes disagree.
  // Macroblock 3 meets a corrected error, 4 an uncorrectable one, and 5 and 6
  // form a row of two after the flush.
  int          mb_first  [MACROBLOCKS] = '{0, 1, 2, 3, 4, 5, 6};
  int          mb_v      [MACROBLOCKS] = '{0, -5, 3, 2, -16, 15, -1};
  int          mb_h      [MACROBLOCKS] = '{0, 7, -9, 2, -32, 31, -20};
  logic [31:0] mb_header [MACROBLOCKS] = '{32'h0, 32'h1, 32'h2, 32'h0008_0003, 32'h0003_0004, 32'h0, 32'h1};
  bit          mb_costs  [MACROBLOCKS] = '{1, 1, 1, 1, 0, 1, 1};

  function automatic logic [7:0] window_pixel(int first, int y, int x);
    return store_table[(first + x / 16) % 32][y][x % 16];
  endfunction

  task automatic build_tables();
    logic [31:0] hash;
    for (int c = 0; c < STORE_COLUMNS; c++)
      for (int r = 0; r < rows; r++)
        for (int p = 0; p < width; p++) begin
          hash = 32'(c * 4096 + r * 16 + p) * 32'h9E3779B1;
          hash = hash ^ (hash >> 15);
          hash = hash * 32'h85EBCA77;
          hash = hash ^ (hash >> 13);
          store_table[c][r][p] = hash[7:0];
        end
    for (int m = 0; m < MACROBLOCKS; m++)
      for (int y = 0; y < width; y++)
        for (int x = 0; x < width; x++)
          if (m == 2 && y >= 8 && x >= 8)
            mb_table[m][y][x] = window_pixel(mb_first[m], 16 - 12 + y, 32 + 20 + x);
          else
            mb_table[m][y][x] = window_pixel(mb_first[m], 16 + mb_v[m] + y, 32 + mb_h[m] + x);
  endtask

  // Best key per shape, in merge order
  logic [8:0][26:0] expected [MACROBLOCKS];

  task automatic model(int m);
    int quadrant [4];
    int cost [9];
    int a;
    int b;
    logic [26:0] key;
    for (int s = 0; s < shapes; s++)
      expected[m][s] = '1;
    for (int v = -vertical; v < vertical; v++) begin
      for (int h = -across; h < across; h++) begin
        quadrant = '{0, 0, 0, 0};
        for (int y = 0; y < width; y++)
          for (int x = 0; x < width; x++) begin
            a = int'(mb_table[m][y][x]);
            b = int'(window_pixel(mb_first[m], 16 + v + y, 32 + h + x));
            quadrant[(y / 8) * 2 + x / 8] += (a > b) ? a - b : b - a;
          end
        cost[0] = quadrant[0] + quadrant[1] + quadrant[2] + quadrant[3];
        cost[1] = quadrant[0] + quadrant[1];
        cost[2] = quadrant[2] + quadrant[3];
        cost[3] = quadrant[0] + quadrant[2];
        cost[4] = quadrant[1] + quadrant[3];
        cost[5] = quadrant[0];
        cost[6] = quadrant[1];
        cost[7] = quadrant[2];
        cost[8] = quadrant[3];
        for (int s = 0; s < shapes; s++) begin
          key = {16'(cost[s]), 5'(v + 16), 6'(h + 32)};
          if (key < expected[m][s])
            expected[m][s] = key;
        end
      end
    end
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================

  // Drivers change inputs and sample registered outputs at falling edges, so
  // a handshake seen there completes at the next rising edge
  task automatic axi_write(logic [7:0] address, logic [31:0] value);
    @(negedge axi_clk);
    awvalid = 1'b1;
    awaddr  = address;
    wvalid  = 1'b1;
    wdata   = value;
    while (!(awready && wready))
      @(negedge axi_clk);
    @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    while (!bvalid)
      @(negedge axi_clk);
    @(negedge axi_clk);
  endtask

  task automatic refill_columns(int first, int last);
    @(negedge clk);
    for (int c = first; c <= last; c++)
      for (int r = 0; r < STORE_ROWS; r++) begin
        refill_valid = 1'b1;
        refill_addr  = {1'(r == STORE_ROWS - 1), 5'(c), 6'(r)};
        for (int p = 0; p < 16; p++)
          refill_data[8*p +: 8] = store_table[c][r][p];
        while (!refill_ready)
          @(negedge clk);
        @(negedge clk);
      end
    refill_valid = 1'b0;
  endtask

  task automatic send_macroblocks(int first, int last);
    @(negedge clk);
    for (int m = first; m <= last; m++)
      for (int y = 0; y < 16; y++) begin
        mb_valid = 1'b1;
        for (int x = 0; x < 16; x++)
          mb_data[8*x +: 8] = mb_table[m][y][x];
        while (!mb_ready)
          @(negedge clk);
        @(negedge clk);
      end
    mb_valid = 1'b0;
  endtask

  // ==========================================================================
  // Result check
  // ==========================================================================

  int errors       = 0;
  int results      = 0;
  int beat         = 0;
  int start_cycle  = 0;
  int result_cycle [MACROBLOCKS];
  logic [4:0][63:0] beats;

  function automatic logic [26:0] field_key(logic [31:0] field);
    logic signed [5:0] h;
    logic signed [4:0] v;
    h = field[21:16];
    v = field[26:22];
    return {field[15:0], 5'(v + 16), 6'(h + 32)};
  endfunction

  task automatic check_result(int m);
    logic [8:0][31:0] field;
    field[0] = beats[0][63:32];
    field[1] = beats[1][31:0];
    field[2] = beats[1][63:32];
    field[3] = beats[2][31:0];
    field[4] = beats[2][63:32];
    field[5] = beats[3][31:0];
    field[6] = beats[3][63:32];
    field[7] = beats[4][31:0];
    field[8] = beats[4][63:32];
    $display("result %0d at cycle %0d: header %08h, 16x16 cost %0d v %0d h %0d", m, cycle,
             beats[0][31:0], field[0][15:0], $signed(field[0][26:22]), $signed(field[0][21:16]));
    $fflush();
    if (beats[0][31:0] != mb_header[m]) begin
      $display("ERROR: result %0d header %08h", m, beats[0][31:0]);
      errors++;
    end
    for (int s = 0; s < 9; s++)
      if (mb_costs[m] && (field_key(field[s]) != expected[m][s] || field[s][31:27] != 5'd0)) begin
        $display("ERROR: result %0d shape %0d field %08h, expected key %07h", m, s, field[s], expected[m][s]);
        errors++;
      end
  endtask

  always @(negedge clk) begin
    if (rst_n && res_valid) begin
      beats[beat] = res_data;
      if (beat == 0)
        result_cycle[results] = cycle;
      if (beat == RESULT_BEATS - 1) begin
        check_result(results);
        results++;
        beat = 0;
      end else begin
        beat++;
      end
    end
  end

  // Watchdog
  initial begin
    #(2 * TIMEOUT + 100);
    $display("FAIL: watchdog at cycle %0d", cycle);
    $fflush();
    $finish;
  end

  always @(negedge clk)
    if (rst_n && dut.u_sequencer.start && start_cycle == 0)
      start_cycle = cycle;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_results(int count);
    while (results < count && cycle < TIMEOUT)
      @(negedge clk);
    if (results < count) begin
      $display("ERROR: %0d of %0d results by cycle %0d", results, count, cycle);
      errors++;
    end
  endtask

  task automatic expect_signal(string name, logic [31:0] actual, logic [31:0] wanted);
    if (actual != wanted) begin
      $display("ERROR: %s is %0h, expected %0h", name, actual, wanted);
      errors++;
    end
  endtask

  initial begin
    build_tables();
    for (int m = 0; m < MACROBLOCKS; m++)
      model(m);
    repeat (4) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    axi_write(8'h04, 32'h1);

    // Three back-to-back macroblocks
    fork
      refill_columns(0, 6);
      send_macroblocks(0, 2);
    join_none
    wait_results(3);
    $display("first search start at cycle %0d, first result beat %0d cycles later",
             start_cycle, result_cycle[0] - start_cycle);
    for (int m = 1; m < 3; m++)
      $display("cycles between results %0d and %0d: %0d", m - 1, m, result_cycle[m] - result_cycle[m-1]);
    expect_signal("committed", dut.committed, 32'h0000_0078);
    expect_signal("safety", 32'(safety), 32'h0);

    // Corrected and uncorrectable memory errors
    axi_write(8'h24, 32'h8000_0005);
    fork
      refill_columns(7, 8);
      send_macroblocks(3, 3);
    join
    wait_results(4);
    axi_write(8'h24, 32'h8000_0105);
    send_macroblocks(4, 4);
    wait_results(5);
    expect_signal("safety", 32'(safety), 32'h7);
    expect_signal("corrected count", 32'(dut.corrected_count), 32'h1);

    // A retry holds the next search until the flush
    fork
      refill_columns(9, 10);
      send_macroblocks(5, 5);
    join
    repeat (700) @(negedge clk);
    expect_signal("results during retry", 32'(results), 32'h5);
    expect_signal("retry and idle", {dut.status_retry, dut.status_idle}, 32'h3);

    // Flush loads a row of two macroblocks from column 5, drops beats until resume
    axi_write(8'h10, 32'h0000_0502);
    axi_write(8'h08, 32'h1);
    repeat (8) @(negedge clk);
    expect_signal("committed after flush", dut.committed, 32'h0);
    expect_signal("retry and discarding", {dut.status_retry, dut.discarding}, 32'h1);
    send_macroblocks(0, 0);
    refill_columns(0, 0);
    axi_write(8'h08, 32'h2);
    expect_signal("discarding", 32'(dut.discarding), 32'h0);
    fork
      refill_columns(5, 10);
      send_macroblocks(5, 6);
    join
    wait_results(7);
    repeat (8) @(negedge clk);
    expect_signal("committed after row", dut.committed, 32'h0);
    expect_signal("position", {dut.position_column, dut.position_row, dut.position_macroblock}, 32'h0005_0100);

    $display("%s: %0d errors at cycle %0d", (errors == 0) ? "PASS" : "FAIL", errors, cycle);
    $fflush();
    $finish;
  end

endmodule
