// ============================================================================
// tb_fourstate.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns / 1fs

module tb_fourstate;

  import ime_pkg::*;

  // ==========================================================================
  // Run lengths and timing
  // ==========================================================================

  // The core period of 888.889 ps is split into 444.445 ps high and 444.444 ps
  // low, because 1 fs is the finest step and half the period is not a whole
  // number of them.
  localparam realtime CLK_HIGH          = 0.444445;
  localparam realtime CLK_LOW           = 0.444444;
  localparam realtime INPUT_DELAY       = 0.100;
  localparam int      RESET_AXI_CYCLES  = 4;
  localparam int      SETTLE_AXI_CYCLES = 2;
  localparam int      RUN_CORE_CYCLES   = 50;
  localparam int      MAX_MESSAGES      = 20;
  localparam int      CONTROL_BITS      = 12 + SCAN_CHAINS;
  localparam int      DATA_BITS         = RESULT_BITS + 32 + 2 + 2;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic                        clk;
  logic                        rst_n;
  logic                        axi_clk;
  logic                        axi_rst_n;
  logic                        scan_en;
  logic [SCAN_CHAINS-1:0]      scan_in;
  logic [SCAN_CHAINS-1:0]      scan_out;
  logic                        refill_valid;
  logic                        refill_ready;
  logic [REFILL_ADDR_BITS-1:0] refill_addr;
  logic [WORD_BITS-1:0]        refill_data;
  logic                        mb_valid;
  logic                        mb_ready;
  logic [WORD_BITS-1:0]        mb_data;
  logic                        res_valid;
  logic                        res_ready;
  logic [RESULT_BITS-1:0]      res_data;
  logic                        s_axi_awvalid;
  logic                        s_axi_awready;
  logic [7:0]                  s_axi_awaddr;
  logic                        s_axi_wvalid;
  logic                        s_axi_wready;
  logic [31:0]                 s_axi_wdata;
  logic [3:0]                  s_axi_wstrb;
  logic                        s_axi_bvalid;
  logic                        s_axi_bready;
  logic [1:0]                  s_axi_bresp;
  logic                        s_axi_arvalid;
  logic                        s_axi_arready;
  logic [7:0]                  s_axi_araddr;
  logic                        s_axi_rvalid;
  logic                        s_axi_rready;
  logic [31:0]                 s_axi_rdata;
  logic [1:0]                  s_axi_rresp;
  logic                        safety_row_retry;
  logic                        safety_ecc_corrected;
  logic                        safety_ecc_uncorrectable;
  logic                        safety_lockstep_mismatch;

  anteater_ime u_dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_clk toggles in the same step as every clk rise, so its rising edges
  // fall on every other clk rising edge with no delta between them.
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #CLK_LOW;
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #CLK_HIGH;
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Output groups
  // ==========================================================================

  string control_names [CONTROL_BITS];
  logic  [CONTROL_BITS-1:0] control;
  logic  [7:0]              handshake;
  logic  [DATA_BITS-1:0]    data;

  assign handshake = {refill_ready, mb_ready, res_valid, s_axi_awready, s_axi_wready,
                      s_axi_arready, s_axi_bvalid, s_axi_rvalid};

  assign control   = {handshake, safety_row_retry, safety_ecc_corrected,
                      safety_ecc_uncorrectable, safety_lockstep_mismatch, scan_out};

  assign data      = {res_data, s_axi_rdata, s_axi_bresp, s_axi_rresp};

  initial begin
    control_names[CONTROL_BITS-1]  = "refill_ready";
    control_names[CONTROL_BITS-2]  = "mb_ready";
    control_names[CONTROL_BITS-3]  = "res_valid";
    control_names[CONTROL_BITS-4]  = "s_axi_awready";
    control_names[CONTROL_BITS-5]  = "s_axi_wready";
    control_names[CONTROL_BITS-6]  = "s_axi_arready";
    control_names[CONTROL_BITS-7]  = "s_axi_bvalid";
    control_names[CONTROL_BITS-8]  = "s_axi_rvalid";
    control_names[CONTROL_BITS-9]  = "safety_row_retry";
    control_names[CONTROL_BITS-10] = "safety_ecc_corrected";
    control_names[CONTROL_BITS-11] = "safety_ecc_uncorrectable";
    control_names[CONTROL_BITS-12] = "safety_lockstep_mismatch";
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      control_names[chain] = $sformatf("scan_out[%0d]", chain);
  end

  function automatic int unknown_bits(logic [DATA_BITS-1:0] value, int width);
    int count;
    count = 0;
    for (int position = 0; position < width; position++)
      if ($isunknown(value[position]))
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Edge checks
  // ==========================================================================

  // Each check runs at a clk edge, before the edge's register updates land,
  // so it sees the outputs as they settled over the preceding half cycle.
  bit in_reset;
  bit checking;
  bit finished;
  int errors;
  int reset_edges;
  int checked_edges;
  int unknown_counts [CONTROL_BITS];

  task automatic report_error(string message);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("ERROR %0t %s", $realtime, message);
  endtask

  always @(posedge clk or negedge clk) begin
    if (in_reset) begin
      reset_edges++;
      for (int position = 0; position < 8; position++)
        if (handshake[position] !== 1'b0)
          report_error($sformatf("%s is %b during reset",
                                 control_names[SCAN_CHAINS + 4 + position], handshake[position]));
    end

    if (checking) begin
      checked_edges++;
      for (int position = 0; position < CONTROL_BITS; position++)
        if ($isunknown(control[position])) begin
          unknown_counts[position]++;
          report_error($sformatf("%s is %b after reset", control_names[position], control[position]));
        end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    refill_valid  = 1'b0;
    refill_addr   = '0;
    refill_data   = '0;
    mb_valid      = 1'b0;
    mb_data       = '0;
    res_ready     = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b1;
    in_reset      = 1'b1;
    $timeformat(-9, 3, " ns", 0);

    // Reset
    repeat (RESET_AXI_CYCLES)
      @(posedge axi_clk);
    #INPUT_DELAY;
    in_reset  = 1'b0;
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    // Settle
    repeat (SETTLE_AXI_CYCLES)
      @(posedge axi_clk);
    #INPUT_DELAY;
    checking = 1'b1;
    $display("INFO data output bits unknown at start of check: %0d of %0d (res_data %0d, s_axi_rdata %0d, s_axi_bresp %0d, s_axi_rresp %0d)",
             unknown_bits(data, DATA_BITS), DATA_BITS,
             unknown_bits(data >> 36, RESULT_BITS), unknown_bits(data >> 4, 32),
             unknown_bits(data >> 2, 2), unknown_bits(data, 2));

    // Idle run
    repeat (RUN_CORE_CYCLES)
      @(posedge clk);
    @(negedge clk);
    checking = 1'b0;
    finished = 1'b1;
    $display("INFO data output bits unknown at end of check: %0d of %0d (res_data %0d, s_axi_rdata %0d, s_axi_bresp %0d, s_axi_rresp %0d)",
             unknown_bits(data, DATA_BITS), DATA_BITS,
             unknown_bits(data >> 36, RESULT_BITS), unknown_bits(data >> 4, 32),
             unknown_bits(data >> 2, 2), unknown_bits(data, 2));

    // Verdict
    for (int position = CONTROL_BITS - 1; position >= 0; position--)
      if (unknown_counts[position] != 0)
        $display("INFO %s unknown at %0d of %0d checked edges",
                 control_names[position], unknown_counts[position], checked_edges);
    $display("INFO %0d edges checked in reset, %0d after reset, %0d errors",
             reset_edges, checked_edges, errors);
    if (reset_edges == 0 || checked_edges < 2 * RUN_CORE_CYCLES)
      report_error("too few edges checked");
    if (errors != 0)
      $fatal(1, "%0d four-state errors", errors);
    $finish;
  end

  // A run that stops before the verdict, for example on a design $finish,
  // leaves finished clear and fails.
  final begin
    if (finished && errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
  end

endmodule
