// ============================================================================
// lane_flags_tb.sv : lane ECC flags into results and error status
// ============================================================================

module lane_flags_tb;
  import ime_pkg::*;

  localparam int TIMEOUT = 40000;

  // Register offsets
  localparam logic [7:0] CONTROL             = 8'h04;
  localparam logic [7:0] COMMAND             = 8'h08;
  localparam logic [7:0] STATUS              = 8'h0C;
  localparam logic [7:0] ERROR_STATUS        = 8'h14;
  localparam logic [7:0] CORRECTED_COUNT     = 8'h18;
  localparam logic [7:0] UNCORRECTABLE_COUNT = 8'h1C;
  localparam logic [7:0] MISMATCH_COUNT      = 8'h20;

  // Flag kinds
  localparam int CORRECTED_A     = 0;
  localparam int UNCORRECTABLE_A = 1;
  localparam int CORRECTED_B     = 2;
  localparam int UNCORRECTABLE_B = 3;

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
  logic                        arvalid = 1'b0;
  logic                        arready;
  logic [7:0]                  araddr  = '0;
  logic                        rvalid;
  logic [31:0]                 rdata;
  logic [1:0]                  rresp;
  logic                        safety_row_retry;
  logic                        safety_ecc_corrected;
  logic                        safety_ecc_uncorrectable;
  logic                        safety_lockstep_mismatch;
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
    .s_axi_arvalid            (arvalid),
    .s_axi_arready            (arready),
    .s_axi_araddr             (araddr),
    .s_axi_rvalid             (rvalid),
    .s_axi_rready             (1'b1),
    .s_axi_rdata              (rdata),
    .s_axi_rresp              (rresp),
    .safety_row_retry         (safety_row_retry),
    .safety_ecc_corrected     (safety_ecc_corrected),
    .safety_ecc_uncorrectable (safety_ecc_uncorrectable),
    .safety_lockstep_mismatch (safety_lockstep_mismatch)
  );

  // ==========================================================================
  // Drivers
  // ==========================================================================

  int errors = 0;

  task automatic expect_value(string name, logic [31:0] actual, logic [31:0] wanted);
    if (actual !== wanted) begin
      $display("ERROR: cycle %0d: %s is %0h, expected %0h", cycle, name, actual, wanted);
      errors++;
    end
  endtask

  // Inputs change and registered outputs are sampled at falling edges, so a
  // handshake seen there completes at the next rising edge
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
    expect_value($sformatf("write response at %02h", address), 32'(bresp), 32'h0);
    @(negedge axi_clk);
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] value);
    @(negedge axi_clk);
    arvalid = 1'b1;
    araddr  = address;
    while (!arready)
      @(negedge axi_clk);
    @(negedge axi_clk);
    arvalid = 1'b0;
    while (!rvalid)
      @(negedge axi_clk);
    value = rdata;
    @(negedge axi_clk);
  endtask

  task automatic expect_register(string name, logic [7:0] address, logic [31:0] wanted);
    logic [31:0] value;
    axi_read(address, value);
    expect_value(name, value, wanted);
  endtask

  task automatic wait_status(int bit_index, logic level);
    logic [31:0] value;
    int          polls = 0;
    axi_read(STATUS, value);
    while (value[bit_index] != level && polls < 100) begin
      axi_read(STATUS, value);
      polls++;
    end
    expect_value($sformatf("STATUS bit %0d", bit_index), 32'(value[bit_index]), 32'(level));
  endtask

  // Every pass writes the same words, because the SRAM models OR a write
  // into the stored word
  task automatic refill_columns(int first, int last);
    logic [31:0] hash;
    @(negedge clk);
    for (int c = first; c <= last; c++)
      for (int r = 0; r < STORE_ROWS; r++) begin
        refill_valid = 1'b1;
        refill_addr  = {1'(r == STORE_ROWS - 1), 5'(c), 6'(r)};
        for (int p = 0; p < 16; p++) begin
          hash = 32'(c * 4096 + r * 16 + p) * 32'h9E3779B1;
          hash = hash ^ (hash >> 15);
          refill_data[8*p +: 8] = hash[7:0];
        end
        while (!refill_ready)
          @(negedge clk);
        @(negedge clk);
      end
    refill_valid = 1'b0;
  endtask

  task automatic send_macroblocks(int count);
    @(negedge clk);
    for (int m = 0; m < count; m++)
      for (int y = 0; y < 16; y++) begin
        mb_valid = 1'b1;
        for (int x = 0; x < 16; x++)
          mb_data[8*x +: 8] = 8'(37 * m + 11 * y + 5 * x);
        while (!mb_ready)
          @(negedge clk);
        @(negedge clk);
      end
    mb_valid = 1'b0;
  endtask

  // ==========================================================================
  // Results and search starts
  // ==========================================================================

  int          results = 0;
  int          starts  = 0;
  int          beat    = 0;
  logic [31:0] header [$];

  always @(negedge clk) begin
    if (rst_n && res_valid) begin
      if (beat == 0)
        header.push_back(res_data[31:0]);
      if (beat == RESULT_BEATS - 1) begin
        results++;
        beat = 0;
      end else begin
        beat++;
      end
    end
    if (!rst_n)
      beat = 0;
  end

  always @(negedge clk)
    if (rst_n && dut.u_sequencer.start)
      starts++;

  task automatic wait_results(int count);
    while (results < count && cycle < TIMEOUT)
      @(negedge clk);
    if (results < count) begin
      $display("ERROR: %0d of %0d results by cycle %0d", results, count, cycle);
      errors++;
    end
  endtask

  task automatic wait_start(int count);
    while (starts < count && cycle < TIMEOUT)
      @(negedge clk);
    if (starts < count) begin
      $display("ERROR: %0d of %0d search starts by cycle %0d", starts, count, cycle);
      errors++;
    end
  endtask

  initial begin
    #(2 * TIMEOUT + 100);
    $display("FAIL: watchdog at cycle %0d", cycle);
    $fflush();
    $finish;
  end

  // ==========================================================================
  // Flag forcing
  // ==========================================================================

  // The flags are forced on the top's nets from the slices' lane outputs, so
  // the masks in front of the comparator and the core registers both see them
  logic [LANES-1:0] forced_flags [4];

  task automatic force_flags();
    if (forced_flags[CORRECTED_A] != '0)
      force dut.lane_ecc_corrected_a = forced_flags[CORRECTED_A];
    if (forced_flags[UNCORRECTABLE_A] != '0)
      force dut.lane_ecc_uncorrectable_a = forced_flags[UNCORRECTABLE_A];
    if (forced_flags[CORRECTED_B] != '0)
      force dut.lane_ecc_corrected_b = forced_flags[CORRECTED_B];
    if (forced_flags[UNCORRECTABLE_B] != '0)
      force dut.lane_ecc_uncorrectable_b = forced_flags[UNCORRECTABLE_B];
  endtask

  task automatic release_flags();
    release dut.lane_ecc_corrected_a;
    release dut.lane_ecc_uncorrectable_a;
    release dut.lane_ecc_corrected_b;
    release dut.lane_ecc_uncorrectable_b;
  endtask

  // Under Verilator a released net keeps its forced value through the next
  // clock edge, so the nets are forced low for one more cycle before the release
  task automatic pulse_flags();
    force_flags();
    @(negedge clk);
    forced_flags = '{default: '0};
    force dut.lane_ecc_corrected_a     = '0;
    force dut.lane_ecc_uncorrectable_a = '0;
    force dut.lane_ecc_corrected_b     = '0;
    force dut.lane_ecc_uncorrectable_b = '0;
    @(negedge clk);
    release_flags();
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  string kind_name [4] = '{"corrected A", "uncorrectable A", "corrected B", "uncorrectable B"};

  // Flush clears the retry, then status and counters are cleared and the
  // next search starts from column 0 as macroblock 0 of row 0
  task automatic restart_row();
    axi_write(COMMAND, 32'h1);
    wait_status(2, 1'b1);
    axi_write(ERROR_STATUS, 32'hE);
    axi_write(COMMAND, 32'h4);
    axi_write(COMMAND, 32'h2);
    wait_status(2, 1'b0);
    expect_register("ERROR_STATUS before search", ERROR_STATUS, 32'h0);
  endtask

  task automatic flag_in_search(int kind, int lane);
    string       name;
    logic        uncorrectable;
    logic        counted;
    logic        status_output;
    logic [15:0] count;

    name          = $sformatf("%s lane %0d", kind_name[kind], lane);
    uncorrectable = (kind == UNCORRECTABLE_A || kind == UNCORRECTABLE_B);
    counted       = (kind == CORRECTED_A || kind == UNCORRECTABLE_A);
    $display("case %s at cycle %0d", name, cycle);
    restart_row();

    fork
      refill_columns(0, WINDOW_COLUMNS - 1);
      send_macroblocks(1);
    join
    wait_start(starts + 1);
    repeat (200) @(negedge clk);
    expect_value({name, ": search running"}, 32'(dut.status_idle), 32'h0);

    // Status bit and counter step two edges after the flag
    forced_flags       = '{default: '0};
    forced_flags[kind] = LANES'(1) << lane;
    fork
      pulse_flags();
      begin
        @(negedge clk);
        status_output = uncorrectable ? safety_ecc_uncorrectable : safety_ecc_corrected;
        count         = uncorrectable ? dut.uncorrectable_count : dut.corrected_count;
        expect_value({name, ": status one edge after the flag"}, 32'(status_output), 32'h0);
        expect_value({name, ": count one edge after the flag"}, 32'(count), 32'h0);
      end
    join
    status_output = uncorrectable ? safety_ecc_uncorrectable : safety_ecc_corrected;
    count         = uncorrectable ? dut.uncorrectable_count : dut.corrected_count;
    expect_value({name, ": status two edges after the flag"}, 32'(status_output), 32'h1);
    expect_value({name, ": count two edges after the flag"}, 32'(count), 32'(counted));

    wait_results(results + 1);
    expect_value({name, ": header"}, header[$], uncorrectable ? 32'h0003_0000 : 32'h0008_0000);
    expect_register({name, ": ERROR_STATUS"}, ERROR_STATUS, uncorrectable ? 32'h5 : 32'h2);
    expect_register({name, ": CORRECTED_COUNT"}, CORRECTED_COUNT, 32'(kind == CORRECTED_A));
    expect_register({name, ": UNCORRECTABLE_COUNT"}, UNCORRECTABLE_COUNT, 32'(kind == UNCORRECTABLE_A));
    expect_register({name, ": MISMATCH_COUNT"}, MISMATCH_COUNT, 32'h0);
  endtask

  // A one-cycle reset in mid-search leaves one cycle in which the top's units
  // run and the slices are still in reset. Every flag raised there is dropped.
  task automatic flags_in_slice_reset();
    $display("case flags during the slice reset at cycle %0d", cycle);
    restart_row();
    fork
      refill_columns(0, WINDOW_COLUMNS - 1);
      send_macroblocks(1);
    join
    wait_start(starts + 1);
    repeat (200) @(negedge clk);

    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    expect_value("top reset register in the forced cycle", 32'(dut.reset_n), 32'h1);
    expect_value("slice reset register in the forced cycle", 32'(dut.slice_reset_n), 32'h0);
    forced_flags = '{default: '1};
    pulse_flags();
    repeat (3) begin
      @(negedge clk);
      expect_value("safety outputs after the reset",
                   {safety_lockstep_mismatch, safety_ecc_uncorrectable, safety_ecc_corrected, safety_row_retry},
                   32'h0);
    end

    // Two clean searches cover both search_id values
    fork
      refill_columns(0, WINDOW_COLUMNS);
      send_macroblocks(2);
    join
    wait_results(results + 2);
    expect_value("first header after the reset", header[$-1], 32'h0000_0000);
    expect_value("second header after the reset", header[$], 32'h0000_0001);
    expect_register("ERROR_STATUS after the reset", ERROR_STATUS, 32'h0);
    expect_register("CORRECTED_COUNT after the reset", CORRECTED_COUNT, 32'h0);
    expect_register("UNCORRECTABLE_COUNT after the reset", UNCORRECTABLE_COUNT, 32'h0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    forced_flags = '{default: '0};
    repeat (4) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    axi_write(CONTROL, 32'h1);

    for (int lane = 0; lane < LANES; lane++)
      flag_in_search(UNCORRECTABLE_A, lane);
    for (int lane = 0; lane < LANES; lane++)
      flag_in_search(CORRECTED_A, lane);
    for (int lane = 0; lane < LANES; lane++)
      flag_in_search(UNCORRECTABLE_B, lane);
    flags_in_slice_reset();

    $display("%s: %0d errors at cycle %0d", (errors == 0) ? "PASS" : "FAIL", errors, cycle);
    $fflush();
    $finish;
  end

endmodule
