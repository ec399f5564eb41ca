// ============================================================================
// tb_anteater_ime.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_anteater_ime;

  // ==========================================================================
  // Sizes and script commands
  // ==========================================================================

  localparam int REFILL_DEPTH  = 16384;
  localparam int MB_DEPTH      = 2048;
  localparam int RESULT_DEPTH  = 1024;
  localparam int SCRIPT_DEPTH  = 1024;
  localparam int RESULT_SLOTS  = RESULT_DEPTH / 5;
  localparam int MAX_ERRORS    = 8;
  localparam int AXI_TIMEOUT   = 4000;
  localparam int POLL_TIMEOUT  = 20000;
  localparam int WAIT_TIMEOUT  = 20000;

  localparam logic [7:0] OP_END            = 8'h00;
  localparam logic [7:0] OP_REFILL_LIMIT   = 8'h01;
  localparam logic [7:0] OP_MB_LIMIT       = 8'h02;
  localparam logic [7:0] OP_WAIT_REFILL    = 8'h03;
  localparam logic [7:0] OP_WAIT_MB        = 8'h04;
  localparam logic [7:0] OP_WAIT_RESULTS   = 8'h05;
  localparam logic [7:0] OP_WAIT_CYCLES    = 8'h06;
  localparam logic [7:0] OP_AXI_WRITE      = 8'h07;
  localparam logic [7:0] OP_AXI_READ       = 8'h08;
  localparam logic [7:0] OP_MASK           = 8'h09;
  localparam logic [7:0] OP_AXI_POLL       = 8'h0A;
  localparam logic [7:0] OP_RESULT_MODE    = 8'h0B;
  localparam logic [7:0] OP_REFILL_MODE    = 8'h0C;
  localparam logic [7:0] OP_MB_MODE        = 8'h0D;
  localparam logic [7:0] OP_AXI_MODE       = 8'h0E;
  localparam logic [7:0] OP_SAFETY         = 8'h0F;
  localparam logic [7:0] OP_REFILL_POINTER = 8'h10;
  localparam logic [7:0] OP_MB_POINTER     = 8'h11;
  localparam logic [7:0] OP_RESULT_POINTER = 8'h12;
  localparam logic [7:0] OP_CORE_RESET_ON  = 8'h13;
  localparam logic [7:0] OP_CORE_RESET_OFF = 8'h14;
  localparam logic [7:0] OP_AXI_RESET_ON   = 8'h15;
  localparam logic [7:0] OP_AXI_RESET_OFF  = 8'h16;
  localparam logic [7:0] OP_PREPARE_WRITE  = 8'h17;
  localparam logic [7:0] OP_PREPARE_READ   = 8'h18;
  localparam logic [7:0] OP_AXI_DONE       = 8'h19;
  localparam logic [7:0] OP_WRITE_READ     = 8'h1A;
  localparam logic [7:0] OP_FIGURE_MB      = 8'h1B;
  localparam logic [7:0] OP_RESULT_GAP     = 8'h1C;
  localparam logic [7:0] OP_STEADY         = 8'h1D;
  localparam logic [7:0] OP_WATCHDOG       = 8'h1E;
  localparam logic [7:0] OP_RESULT_COUNT   = 8'h1F;
  localparam logic [7:0] OP_REFILL_COUNT   = 8'h20;
  localparam logic [7:0] OP_STREAMS        = 8'h21;
  localparam logic [7:0] OP_EXPECT         = 8'h22;
  localparam logic [7:0] OP_RESET_WRITE    = 8'h23;
  localparam logic [7:0] OP_RESET_READ     = 8'h24;
  localparam logic [7:0] OP_PULSE_ON       = 8'h25;
  localparam logic [7:0] OP_PULSE_OFF      = 8'h26;
  localparam logic [7:0] OP_RELEASE        = 8'h27;
  localparam logic [7:0] OP_WAIT_SAFETY    = 8'h28;
  localparam logic [7:0] OP_CLEAR_PLANNED  = 8'h29;
  localparam logic [7:0] OP_CLEAR_OFFSET   = 8'h2A;
  localparam logic [7:0] OP_COVER          = 8'h2B;

  localparam logic [1:0] OKAY              = 2'b00;

  // Registers and bits that the safety shadow follows
  localparam logic [7:0] ADDRESS_COMMAND      = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS       = 8'h0C;
  localparam logic [7:0] ADDRESS_ERROR_STATUS = 8'h14;
  localparam logic [7:0] ADDRESS_INJECT       = 8'h24;
  localparam int         RETRY                = 0;
  localparam int         CORRECTED            = 1;
  localparam int         UNCORRECTABLE        = 2;
  localparam int         MISMATCH             = 3;

  // Edge that first samples a reset change
  localparam logic [1:0] EDGE_SHARED       = 2'd1;
  localparam logic [1:0] EDGE_BETWEEN      = 2'd2;

  // Clk edges from a write's handshake to the edge at which the core takes
  // its strobe
  localparam int         STROBE_EDGE       = 4;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic          clk                      = 1'b0;
  logic          axi_clk                  = 1'b0;
  logic          rst_n                    = 1'b0;
  logic          axi_rst_n                = 1'b0;
  logic          scan_en                  = 1'b0;
  logic [39:0]   scan_in                  = '0;
  wire  [39:0]   scan_out;

  logic          refill_valid             = 1'b0;
  wire           refill_ready;
  logic [11:0]   refill_addr              = '0;
  logic [127:0]  refill_data              = '0;

  logic          mb_valid                 = 1'b0;
  wire           mb_ready;
  logic [127:0]  mb_data                  = '0;

  wire           res_valid;
  logic          res_ready                = 1'b0;
  wire  [63:0]   res_data;

  logic          s_axi_awvalid            = 1'b0;
  wire           s_axi_awready;
  logic [7:0]    s_axi_awaddr             = '0;
  logic          s_axi_wvalid             = 1'b0;
  wire           s_axi_wready;
  logic [31:0]   s_axi_wdata              = '0;
  logic [3:0]    s_axi_wstrb              = 4'hF;
  wire           s_axi_bvalid;
  logic          s_axi_bready             = 1'b0;
  wire  [1:0]    s_axi_bresp;
  logic          s_axi_arvalid            = 1'b0;
  wire           s_axi_arready;
  logic [7:0]    s_axi_araddr             = '0;
  wire           s_axi_rvalid;
  logic          s_axi_rready             = 1'b0;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;

  wire           safety_row_retry;
  wire           safety_ecc_corrected;
  wire           safety_ecc_uncorrectable;
  wire           safety_lockstep_mismatch;

  anteater_ime dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .axi_clk                  (axi_clk),
    .axi_rst_n                (axi_rst_n),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in),
    .scan_out                 (scan_out),
    .refill_valid             (refill_valid),
    .refill_ready             (refill_ready),
    .refill_addr              (refill_addr),
    .refill_data              (refill_data),
    .mb_valid                 (mb_valid),
    .mb_ready                 (mb_ready),
    .mb_data                  (mb_data),
    .res_valid                (res_valid),
    .res_ready                (res_ready),
    .res_data                 (res_data),
    .s_axi_awvalid            (s_axi_awvalid),
    .s_axi_awready            (s_axi_awready),
    .s_axi_awaddr             (s_axi_awaddr),
    .s_axi_wvalid             (s_axi_wvalid),
    .s_axi_wready             (s_axi_wready),
    .s_axi_wdata              (s_axi_wdata),
    .s_axi_wstrb              (s_axi_wstrb),
    .s_axi_bvalid             (s_axi_bvalid),
    .s_axi_bready             (s_axi_bready),
    .s_axi_bresp              (s_axi_bresp),
    .s_axi_arvalid            (s_axi_arvalid),
    .s_axi_arready            (s_axi_arready),
    .s_axi_araddr             (s_axi_araddr),
    .s_axi_rvalid             (s_axi_rvalid),
    .s_axi_rready             (s_axi_rready),
    .s_axi_rdata              (s_axi_rdata),
    .s_axi_rresp              (s_axi_rresp),
    .safety_row_retry         (safety_row_retry),
    .safety_ecc_corrected     (safety_ecc_corrected),
    .safety_ecc_uncorrectable (safety_ecc_uncorrectable),
    .safety_lockstep_mismatch (safety_lockstep_mismatch)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks change in one step, so every axi_clk rising edge is a clk
  // rising edge, as the two come from one source.
  real period_ns   = 0.888889;
  bit  shared_edge = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      shared_edge = ~axi_clk;
      clk         = 1'b1;
      axi_clk     = ~axi_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [143:0] refill_beats [REFILL_DEPTH];
  logic [127:0] mb_beats     [MB_DEPTH];
  logic [63:0]  result_beats [RESULT_DEPTH];
  logic [63:0]  script       [SCRIPT_DEPTH];
  string        test_name    = "";

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int unsigned  cycle           = 0;
  int unsigned  axi_cycle       = 0;
  int unsigned  watchdog_limit  = 200000;
  int           errors          = 0;
  int           step            = 0;

  // Streams
  int           refill_total    = 0;
  int           refill_next     = 0;
  int           refill_limit    = 0;
  int           refill_mode     = 0;
  bit           refill_offered  = 1'b0;
  int           mb_total        = 0;
  int           mb_next         = 0;
  int           mb_limit        = 0;
  int           mb_mode         = 0;
  bit           mb_offered      = 1'b0;
  int           result_total    = 0;
  int           result_next     = 0;
  int           result_beat     = 0;
  int           result_mode     = 0;
  int unsigned  beats_seen      = 0;
  bit           core_force      = 1'b0;
  bit           result_held_low = 1'b0;
  int unsigned  result_first    [RESULT_SLOTS];
  int unsigned  result_last     [RESULT_SLOTS];

  // Result hold check
  bit           hold_pending    = 1'b0;
  logic [63:0]  hold_data       = '0;

  // AXI master
  int           axi_mode        = 0;
  bit           write_busy      = 1'b0;
  bit           aw_done         = 1'b0;
  bit           w_done          = 1'b0;
  logic [7:0]   write_addr      = '0;
  logic [31:0]  write_data      = '0;
  logic [3:0]   write_strobe    = 4'hF;
  logic [1:0]   write_resp      = '0;
  int unsigned  write_cycle     = 0;
  bit           read_busy       = 1'b0;
  bit           ar_done         = 1'b0;
  logic [7:0]   read_addr       = '0;
  logic [31:0]  read_data       = '0;
  logic [1:0]   read_resp       = '0;
  int unsigned  ar_cycle        = 0;
  bit           b_pending       = 1'b0;
  logic [1:0]   b_held          = '0;
  bit           r_pending       = 1'b0;
  logic [33:0]  r_held          = '0;

  // AXI domain's view of the core reset
  bit           core_reset_seen = 1'b1;
  bit           readies_due     = 1'b0;

  // Short core reset
  int unsigned  pulse_start     = 0;
  int unsigned  pulse_edge      = 0;
  bit           core_was_reset  = 1'b0;
  bit           core_released   = 1'b0;

  // Core domain's reset register. The design's register may power up either
  // way, so this copy starts high and the safety checks begin one edge after it
  // has sampled rst_n low.
  bit           core_reset_n    = 1'b1;

  // Accesses presented with a core reset, and the response expected
  bit           reset_write     = 1'b0;
  logic [7:0]   reset_waddr     = '0;
  logic [31:0]  reset_wdata     = '0;
  logic [1:0]   reset_wresp     = '0;
  bit           reset_read      = 1'b0;
  logic [7:0]   reset_raddr     = '0;
  logic [31:0]  reset_rvalue    = '0;

  // Prepared accesses for resets and same-cycle tests
  bit           prepared_write  = 1'b0;
  logic [7:0]   prepared_waddr  = '0;
  logic [31:0]  prepared_wdata  = '0;
  bit           prepared_read   = 1'b0;
  logic [7:0]   prepared_raddr  = '0;
  logic [31:0]  prepared_rvalue = '0;
  logic [31:0]  mask            = 32'hFFFF_FFFF;

  // Safety shadow of ERROR_STATUS
  bit           safety_started           = 1'b0;
  bit           safety_in_reset          = 1'b0;
  logic [3:0]   safety_expected          = '0;
  int           safety_sources [4]       = '{0, 0, 0, 0};
  int           safety_pending [4]       = '{0, 0, 0, 0};
  bit   [3:0]   safety_clearing          = '0;
  bit   [3:0]   safety_cleared           = '0;
  bit           safety_aw_held           = 1'b0;
  bit           safety_w_held            = 1'b0;
  logic [7:0]   safety_aw_address        = '0;
  logic [31:0]  safety_w_data            = '0;
  bit           safety_write_open        = 1'b0;
  logic [7:0]   safety_write_address     = '0;
  logic [31:0]  safety_write_data        = '0;
  bit           safety_write_reset       = 1'b0;
  bit           safety_flush_done        = 1'b0;
  bit           safety_read_open         = 1'b0;
  logic [7:0]   safety_read_address      = '0;
  bit           safety_read_after_flush  = 1'b0;
  logic [15:0]  safety_read_values       = '0;

  // Clears of ERROR_STATUS placed against a result header
  int unsigned  release_cycle            = 0;
  int unsigned  header_delay             = 0;
  int           clear_target             = 0;
  int unsigned  planned_strobe           = 0;
  int unsigned  clear_strobe             = 0;
  bit   [31:0]  clear_offsets            = '0;

  // Stall patterns, xorshift
  logic [31:0]  pattern_refill     = 32'h1357_9BDF;
  logic [31:0]  pattern_mb         = 32'h2468_ACE1;
  logic [31:0]  pattern_result     = 32'h0F1E_2D3C;
  logic [31:0]  pattern_axi        = 32'h5A5A_1234;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // Nothing may print after the verdict, because $finish takes effect only at
  // the end of the time step.
  bit finished = 1'b0;

  task automatic finish_run(input bit pass);
    if (finished)
      return;
    finished = 1'b1;
    $display("%0d result beats checked, %0d refill and %0d macroblock beats sent, %0d cycles, %0d errors",
             beats_seen, refill_next, mb_next, cycle, errors);
    if (pass && errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic report(input string text);
    if (finished)
      return;
    errors++;
    $display("ERROR %s cycle %0d step %0d: %s", test_name, cycle, step, text);
    if (errors >= MAX_ERRORS)
      finish_run(1'b0);
  endtask

  function automatic logic [31:0] next_pattern(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Mode 0 always, 1 one in two, 2 one in four, 3 one in eight, 4 never
  function automatic bit chance(input int mode, input logic [31:0] value);
    case (mode)
      0:       return 1'b1;
      1:       return value[7];
      2:       return value[8:7] == 2'b00;
      3:       return value[9:7] == 3'b000;
      default: return 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Input drivers, away from the rising edge
  // ==========================================================================

  always @(negedge clk) begin

    // Refill
    pattern_refill = next_pattern(pattern_refill);
    if (refill_next < refill_total &&
        (core_force || (refill_next < refill_limit && (refill_offered || chance(refill_mode, pattern_refill))))) begin
      refill_valid   = 1'b1;
      refill_addr    = refill_beats[refill_next][139:128];
      refill_data    = refill_beats[refill_next][127:0];
      refill_offered = 1'b1;
    end else begin
      refill_valid   = 1'b0;
      refill_offered = 1'b0;
    end

    // Macroblock
    pattern_mb = next_pattern(pattern_mb);
    if (mb_next < mb_total &&
        (core_force || (mb_next < mb_limit && (mb_offered || chance(mb_mode, pattern_mb))))) begin
      mb_valid   = 1'b1;
      mb_data    = mb_beats[mb_next];
      mb_offered = 1'b1;
    end else begin
      mb_valid   = 1'b0;
      mb_offered = 1'b0;
    end

    // Result
    pattern_result = next_pattern(pattern_result);
    res_ready = core_force ? !result_held_low : chance(result_mode, pattern_result);

    // AXI
    pattern_axi = next_pattern(pattern_axi);
    s_axi_awvalid = write_busy && !aw_done;
    s_axi_wvalid  = write_busy && !w_done;
    s_axi_awaddr  = write_addr;
    s_axi_wdata   = write_data;
    s_axi_wstrb   = write_strobe;
    s_axi_bready  = write_busy && aw_done && w_done && (axi_mode == 0 || pattern_axi[7]);
    s_axi_arvalid = read_busy && !ar_done;
    s_axi_araddr  = read_addr;
    s_axi_rready  = read_busy && ar_done && (axi_mode == 0 || pattern_axi[9]);
  end

  // ==========================================================================
  // Safety outputs
  // ==========================================================================

  // The shadow lets a bit rise only while an accepted injection may still
  // raise it, and fall only while a clear of it is in flight. In every other
  // cycle each output must hold its shadow value. An error is reported once
  // per loaded word, so a rise spends one injection, and the result that
  // carries the injection's flag spends any that found the bit already high.
  wire [3:0] safety_seen = {safety_lockstep_mismatch, safety_ecc_uncorrectable,
                            safety_ecc_corrected, safety_row_retry};

  function automatic string safety_name(input int index);
    case (index)
      RETRY:         return "safety_row_retry";
      CORRECTED:     return "safety_ecc_corrected";
      UNCORRECTABLE: return "safety_ecc_uncorrectable";
      default:       return "safety_lockstep_mismatch";
    endcase
  endfunction

  // Data bits 63:0 and check bits 135:128 form code word 0
  function automatic int code_word(input int position);
    if (position < 128)
      return position / 64;
    return (position - 128) / 8;
  endfunction

  task automatic safety_source(input int index);
    safety_sources[index]++;
    safety_pending[index]++;
    safety_cleared[index] = 1'b0;
  endtask

  task automatic safety_clear(input int index);
    safety_clearing[index] = 1'b1;
    safety_cleared[index]  = 1'b1;
  endtask

  // A double injection that spans both code words is two corrected errors
  task automatic safety_write(input logic [7:0] address, input logic [31:0] data);
    int position;
    position = int'(data[7:0]);
    if (address == ADDRESS_INJECT && data[31]) begin
      if (data[9]) begin
        safety_source(MISMATCH);
        safety_source(RETRY);
      end else if (data[8] && code_word(position) == code_word((position + 1) % 144)) begin
        safety_source(UNCORRECTABLE);
        safety_source(RETRY);
      end else
        safety_source(CORRECTED);
    end
    if (address == ADDRESS_ERROR_STATUS)
      for (int index = CORRECTED; index <= MISMATCH; index++)
        if (data[index])
          safety_clear(index);
    if (address == ADDRESS_COMMAND && data[0])
      safety_clear(RETRY);
  endtask

  task automatic check_safety();
    string why;
    for (int index = 0; index < 4; index++) begin
      if (safety_seen[index] === safety_expected[index])
        continue;
      if (safety_seen[index] === 1'b1 && safety_sources[index] > 0 && !safety_in_reset) begin
        safety_expected[index] = 1'b1;
        safety_sources[index]--;
      end else if (safety_seen[index] === 1'b0 && safety_clearing[index])
        safety_expected[index] = 1'b0;
      else begin
        if (safety_seen[index] === 1'b1 && safety_in_reset)
          why = "high after the edge at which the core domain took the reset";
        else if (safety_seen[index] === 1'b1)
          why = "rose with no injection in flight that has not yet raised it";
        else if (safety_seen[index] === 1'b0 && index == RETRY)
          why = "fell with no flush written";
        else if (safety_seen[index] === 1'b0)
          why = "fell with no write of 1 to its ERROR_STATUS bit";
        else
          why = "unknown";
        report($sformatf("%s: expected %b, seen %b, %s", safety_name(index), safety_expected[index],
                         safety_seen[index], why));
        if (!$isunknown(safety_seen[index]))
          safety_expected[index] = safety_seen[index];
      end
    end
  endtask

  // The response waits for the core to take the request, so a clear has acted
  // by the first edge that shows bvalid
  task automatic follow_safety_response();
    logic [7:0] address;
    address = safety_write_address;
    if (safety_write_reset && s_axi_bresp === OKAY)
      safety_write(address, safety_write_data);
    if (address == ADDRESS_ERROR_STATUS)
      for (int index = CORRECTED; index <= MISMATCH; index++)
        if (safety_write_data[index]) begin
          if (safety_seen[index] === 1'b1 && safety_sources[index] == 0)
            report($sformatf("%s: expected 0, seen 1, still high as the write of %h to ERROR_STATUS is answered",
                             safety_name(index), safety_write_data));
          safety_clearing[index] = 1'b0;
        end
    if (address == ADDRESS_COMMAND && safety_write_data[0])
      safety_flush_done = s_axi_bresp === OKAY;
    safety_write_open = 1'b0;
  endtask

  // Write handshakes at a shared edge
  task automatic follow_safety_writes();
    if (s_axi_awvalid && s_axi_awready) begin
      safety_aw_held    = 1'b1;
      safety_aw_address = {s_axi_awaddr[7:2], 2'b00};
    end
    if (s_axi_wvalid && s_axi_wready) begin
      safety_w_held = 1'b1;
      safety_w_data = s_axi_wdata;
    end
    if (safety_aw_held && safety_w_held) begin
      safety_write(safety_aw_address, safety_w_data);
      safety_write_address = safety_aw_address;
      safety_write_data    = safety_w_data;
      safety_write_open    = 1'b1;
      safety_write_reset   = 1'b0;
      safety_aw_held       = 1'b0;
      safety_w_held        = 1'b0;
    end
  endtask

  // A read returns the register as it stood in some cycle between its address
  // and data handshakes, so the outputs must have shown that value there.
  task automatic follow_safety_read();
    logic [1:0] retry_values;
    if (s_axi_arvalid && s_axi_arready) begin
      safety_read_open        = 1'b1;
      safety_read_address     = {s_axi_araddr[7:2], 2'b00};
      safety_read_values      = '0;
      safety_read_after_flush = safety_flush_done;
    end
    if (safety_read_open && !$isunknown(safety_seen))
      safety_read_values[safety_seen] = 1'b1;
    if (!(shared_edge && s_axi_rvalid && s_axi_rready && safety_read_open))
      return;

    safety_read_open = 1'b0;
    retry_values = {|(safety_read_values & 16'hAAAA), |(safety_read_values & 16'h5555)};
    if (safety_read_address == ADDRESS_ERROR_STATUS && !safety_read_values[s_axi_rdata[3:0]])
      report($sformatf("ERROR_STATUS read as %h, but the safety outputs {mismatch, uncorrectable, corrected, retry} never showed %b during the read (values seen %h)",
                       s_axi_rdata, s_axi_rdata[3:0], safety_read_values));
    if (safety_read_address == ADDRESS_STATUS) begin
      if (!retry_values[s_axi_rdata[4]])
        report($sformatf("STATUS read as %h, but safety_row_retry never showed %b during the read",
                         s_axi_rdata, s_axi_rdata[4]));

      // Once the flush has been carried out the retry must be gone
      if (safety_read_after_flush && !s_axi_rdata[1]) begin
        if (s_axi_rdata[4] && safety_sources[RETRY] == 0)
          report($sformatf("STATUS read as %h: the flush is carried out but the row retry is still pending", s_axi_rdata));
        safety_clearing[RETRY] = 1'b0;
        safety_flush_done      = 1'b0;
      end
    end
  endtask

  task automatic monitor_safety();
    if (safety_started)
      check_safety();

    if (shared_edge && !axi_rst_n) begin
      safety_aw_held    = 1'b0;
      safety_w_held     = 1'b0;
      safety_write_open = 1'b0;
      safety_read_open  = 1'b0;
    end else begin
      if (safety_write_open && s_axi_bvalid === 1'b1)
        follow_safety_response();
      if (shared_edge)
        follow_safety_writes();
      follow_safety_read();
    end

    // Status and armed injections are cleared at the edge
    if (!core_reset_n) begin
      safety_started     = 1'b1;
      safety_in_reset    = 1'b1;
      safety_expected    = '0;
      safety_sources     = '{0, 0, 0, 0};
      safety_pending     = '{0, 0, 0, 0};
      safety_clearing    = '0;
      safety_cleared     = '0;
      safety_flush_done  = 1'b0;
      safety_write_reset = safety_write_open;
    end else
      safety_in_reset = 1'b0;
  endtask

  // ==========================================================================
  // Core port monitor
  // ==========================================================================

  // The error that flags a result has raised its status bit before the result
  // leaves, unless a clear of that bit was written since the injection. Its
  // report is then spent, so the result itself may not raise the bit again.
  task automatic check_header_flags(input logic [63:0] header);
    logic [3:0] flags;
    flags = {header[18], header[17], header[19], header[17] | header[18]};
    for (int index = 0; index < 4; index++)
      if (flags[index]) begin
        if (safety_seen[index] !== 1'b1 && !safety_cleared[index])
          report($sformatf("result %0d carries the error flags %b, but %s is %b as it leaves",
                           result_next, header[19:16], safety_name(index), safety_seen[index]));
        if (safety_pending[index] > 0)
          safety_pending[index]--;
        if (safety_sources[index] > safety_pending[index])
          safety_sources[index] = safety_pending[index];
      end
  endtask

  task automatic check_result_beat();
    int index;
    index = result_next * 5 + result_beat;
    if (result_next >= result_total) begin
      report($sformatf("unexpected result beat %h", res_data));
      return;
    end
    if (res_data !== result_beats[index])
      report($sformatf("result %0d beat %0d: expected %h, seen %h",
                       result_next, result_beat, result_beats[index], res_data));
    if (result_beat == 0) begin
      result_first[result_next] = cycle;
      check_header_flags(result_beats[index]);
    end
    result_beat++;
    if (result_beat == 5) begin
      result_last[result_next] = cycle;
      result_beat = 0;
      result_next++;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_limit) begin
      report("watchdog: the run did not finish");
      finish_run(1'b0);
    end

    monitor_safety();

    // The core domain leaves reset one cycle after rst_n, so nothing may
    // transfer in the first cycle after the release. The reset empties both
    // input buffers and the result queue, so the second cycle must offer an
    // entry on each input and no result.
    if (rst_n && core_was_reset) begin
      if (refill_ready !== 1'b0)
        report($sformatf("refill_ready: expected 0, seen %b, in the first cycle after the core reset", refill_ready));
      if (mb_ready !== 1'b0)
        report($sformatf("mb_ready: expected 0, seen %b, in the first cycle after the core reset", mb_ready));
      if (res_valid !== 1'b0)
        report($sformatf("res_valid: expected 0, seen %b, in the first cycle after the core reset", res_valid));
    end
    if (rst_n && core_released) begin
      if (refill_ready !== 1'b1)
        report($sformatf("refill_ready: expected 1, seen %b, in the second cycle after the core reset", refill_ready));
      if (mb_ready !== 1'b1)
        report($sformatf("mb_ready: expected 1, seen %b, in the second cycle after the core reset", mb_ready));
      if (res_valid !== 1'b0)
        report($sformatf("res_valid: expected 0, seen %b, in the second cycle after the core reset", res_valid));
    end
    core_released  = rst_n && core_was_reset;
    core_was_reset = !rst_n;
    core_reset_n   = rst_n;

    if (!rst_n) begin

      // Nothing may transfer while the core is in reset
      if (refill_ready)
        report("refill_ready high in core reset");
      if (mb_ready)
        report("mb_ready high in core reset");
      if (res_valid)
        report("res_valid high in core reset");
      hold_pending = 1'b0;
    end else begin

      // Transfers
      if (refill_valid && refill_ready) begin
        refill_next++;
        refill_offered = 1'b0;
      end
      if (mb_valid && mb_ready) begin
        mb_next++;
        mb_offered = 1'b0;
      end

      // Held result
      if (hold_pending && (!res_valid || res_data !== hold_data))
        report($sformatf("result beat not held while res_ready low: %h became %b/%h", hold_data, res_valid, res_data));
      hold_pending = res_valid && !res_ready;
      hold_data    = res_data;

      if (res_valid && res_ready) begin
        beats_seen++;
        check_result_beat();
      end
    end

    // The AXI readies may stay high until the first axi_clk edge that samples
    // rst_n low, and must be low from there until the first edge that samples
    // it high. One axi_clk period later an idle slave takes what is presented.
    if (core_reset_seen && (s_axi_awready || s_axi_wready || s_axi_arready))
      report($sformatf("AXI ready high after the axi_clk edge that sampled rst_n low: awready %b, wready %b, arready %b",
                       s_axi_awready, s_axi_wready, s_axi_arready));
    if (shared_edge && readies_due && axi_rst_n &&
        (s_axi_awvalid && !s_axi_awready || s_axi_wvalid && !s_axi_wready || s_axi_arvalid && !s_axi_arready))
      report($sformatf("AXI ready low one axi_clk period after the edge that sampled rst_n high: awready %b, wready %b, arready %b",
                       s_axi_awready, s_axi_wready, s_axi_arready));
    if (shared_edge) begin
      readies_due     = core_reset_seen && rst_n;
      core_reset_seen = !rst_n;
    end
  end

  // ==========================================================================
  // AXI monitor
  // ==========================================================================

  always @(posedge axi_clk) begin
    axi_cycle++;
    if (!axi_rst_n) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        report($sformatf("AXI ready or valid high in AXI reset: awready %b, wready %b, arready %b, bvalid %b, rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      b_pending = 1'b0;
      r_pending = 1'b0;
    end else begin

      // Responses hold until taken
      if (b_pending && (!s_axi_bvalid || s_axi_bresp !== b_held))
        report("write response not held until taken");
      if (r_pending && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== r_held))
        report("read data not held until taken");
      b_pending = s_axi_bvalid && !s_axi_bready;
      b_held    = s_axi_bresp;
      r_pending = s_axi_rvalid && !s_axi_rready;
      r_held    = {s_axi_rresp, s_axi_rdata};

      // Handshakes
      if (s_axi_awvalid && s_axi_awready)
        aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        w_done = 1'b1;
      if (s_axi_awvalid && s_axi_awready || s_axi_wvalid && s_axi_wready)
        write_cycle = axi_cycle;
      if (s_axi_bvalid && s_axi_bready) begin
        write_resp = s_axi_bresp;
        write_busy = 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_done  = 1'b1;
        ar_cycle = axi_cycle;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_data = s_axi_rdata;
        read_resp = s_axi_rresp;
        read_busy = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Script command tasks
  // ==========================================================================

  // The script acts a quarter period after each rising edge, between the
  // monitors at the edge and the drivers at the falling edge.
  task automatic tick();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // Byte strobes are ignored by the slave, so they vary when AXI stalls do
  task automatic start_write(input logic [7:0] address, input logic [31:0] data);
    write_addr   = address;
    write_data   = data;
    write_strobe = (axi_mode == 0) ? 4'hF : pattern_axi[15:12];
    aw_done    = 1'b0;
    w_done     = 1'b0;
    write_busy = 1'b1;
  endtask

  task automatic start_read(input logic [7:0] address);
    read_addr = address;
    ar_done   = 1'b0;
    read_busy = 1'b1;
  endtask

  task automatic wait_write(output logic [1:0] response);
    int waited;
    waited = 0;
    while (write_busy && waited < AXI_TIMEOUT) begin
      tick();
      waited++;
    end
    if (write_busy) begin
      report($sformatf("AXI write to %h timed out", write_addr));
      finish_run(1'b0);
    end
    response = write_resp;
  endtask

  task automatic wait_read(output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    while (read_busy && waited < AXI_TIMEOUT) begin
      tick();
      waited++;
    end
    if (read_busy) begin
      report($sformatf("AXI read of %h timed out", read_addr));
      finish_run(1'b0);
    end
    data     = read_data;
    response = read_resp;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    start_write(address, data);
    wait_write(response);
    if (response !== OKAY)
      report($sformatf("write of %h to %h: response %b", data, address, response));
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    start_read(address);
    wait_read(data, response);
    if (response !== OKAY)
      report($sformatf("read of %h: response %b", address, response));
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] seen, input logic [31:0] expected);
    if ((seen & mask) !== (expected & mask))
      report($sformatf("register %h: expected %h, seen %h (mask %h)", address, expected, seen, mask));
  endtask

  function automatic int progress(input int which);
    case (which)
      0:       return refill_next;
      1:       return mb_next;
      default: return result_next;
    endcase
  endfunction

  task automatic wait_for(input int which, input int target, input int timeout);
    int    waited;
    string what;
    waited = 0;
    if (timeout == 0)
      timeout = WAIT_TIMEOUT;
    while (progress(which) < target && waited < timeout) begin
      tick();
      waited++;
    end
    if (progress(which) < target) begin
      case (which)
        0:       what = "refill beats";
        1:       what = "macroblock beats";
        default: what = "results";
      endcase
      report($sformatf("waited for %0d %s, reached %0d", target, what, progress(which)));
      finish_run(1'b0);
    end
  endtask

  task automatic start_prepared_write();
    if (prepared_write)
      start_write(prepared_waddr, prepared_wdata);
  endtask

  task automatic start_prepared_read();
    if (prepared_read)
      start_read(prepared_raddr);
  endtask

  // Wait for the phase of the next clk edge
  task automatic align_edge(input logic [1:0] which);
    if (which == EDGE_SHARED)
      while (axi_clk)
        tick();
    else if (which == EDGE_BETWEEN)
      while (!axi_clk)
        tick();
  endtask

  // Every input must be valid as a reset ends, so the first cycle after it
  // has an access on every port
  task automatic check_presented(input string domain);
    if (!refill_valid || !mb_valid || !(res_ready || result_held_low))
      report($sformatf("%s reset ends without valid refill, macroblock and result ready", domain));
    if (!(s_axi_awvalid && s_axi_wvalid && s_axi_arvalid))
      report($sformatf("%s reset ends without a pending AXI write and read", domain));
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================

  initial begin : run_script
    logic [63:0] command;
    logic [7:0]  op;
    int          a;
    logic [31:0] b;
    logic [31:0] data;
    logic [1:0]  response;
    int          waited;
    int unsigned count;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      finish_run(1'b0);
    end
    $readmemh({"tests/cases/", test_name, "_refill.hex"}, refill_beats);
    $readmemh({"tests/cases/", test_name, "_mb.hex"}, mb_beats);
    $readmemh({"tests/cases/", test_name, "_result.hex"}, result_beats);
    $readmemh({"tests/cases/", test_name, "_script.hex"}, script);
    $display("run %s, clk period %0.6f ns", test_name, period_ns);

    // Power-on reset of both domains
    repeat (16) tick();
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    tick();

    while (!finished) begin
      command = script[step];
      op      = command[63:56];
      a       = int'(command[55:32]);
      b       = command[31:0];
      case (op)

        OP_END: begin
          repeat (300) tick();
          if (result_next != a || result_beat != 0)
            report($sformatf("run ended with %0d results and %0d beats, expected %0d results",
                             result_next, result_beat, a));
          if (prepared_write || prepared_read || reset_write || reset_read || write_busy || read_busy)
            report("AXI access left open");
          finish_run(1'b1);
        end

        OP_STREAMS: begin
          if (a > REFILL_DEPTH || int'(b) > MB_DEPTH)
            report("case streams longer than the bench's memories");
          refill_total = a;
          mb_total     = int'(b);
        end

        OP_EXPECT:
          result_total = a;

        OP_WATCHDOG:
          watchdog_limit = cycle + a;

        OP_REFILL_LIMIT: begin
          if (a > refill_total)
            report("refill limit beyond the stream");
          refill_limit = a;
        end

        OP_MB_LIMIT: begin
          if (a > mb_total)
            report("macroblock limit beyond the stream");
          mb_limit = a;
        end

        OP_REFILL_POINTER: begin
          refill_next    = a;
          refill_limit   = int'(b);
          refill_offered = 1'b0;
        end

        OP_MB_POINTER: begin
          mb_next    = a;
          mb_limit   = int'(b);
          mb_offered = 1'b0;
        end

        OP_RESULT_POINTER: begin
          result_next  = a;
          result_beat  = 0;
          hold_pending = 1'b0;
        end

        OP_WAIT_REFILL:
          wait_for(0, a, int'(b));

        OP_WAIT_MB:
          wait_for(1, a, int'(b));

        OP_WAIT_RESULTS:
          wait_for(2, a, int'(b));

        OP_WAIT_CYCLES:
          repeat (a) tick();

        OP_REFILL_COUNT:
          if (refill_next != a)
            report($sformatf("refill beats accepted: expected %0d, seen %0d", a, refill_next));

        OP_RESULT_COUNT:
          if (result_next != a || result_beat != 0)
            report($sformatf("results: expected %0d, seen %0d and %0d beats", a, result_next, result_beat));

        OP_STEADY: begin
          count = beats_seen;
          repeat (a) tick();
          if (beats_seen != count)
            report($sformatf("%0d result beats arrived where none may", beats_seen - count));
        end

        OP_RESULT_MODE:
          result_mode = a;

        OP_REFILL_MODE:
          refill_mode = a;

        OP_MB_MODE:
          mb_mode = a;

        OP_AXI_MODE:
          axi_mode = a;

        OP_MASK:
          mask = b;

        OP_AXI_WRITE:
          axi_write(a[7:0], b);

        OP_AXI_READ: begin
          axi_read(a[7:0], data);
          check_read(a[7:0], data, b);
        end

        OP_AXI_POLL: begin
          waited = 0;
          axi_read(a[7:0], data);
          while ((data & mask) !== (b & mask) && waited < POLL_TIMEOUT) begin
            repeat (8) tick();
            waited += 8;
            axi_read(a[7:0], data);
          end
          check_read(a[7:0], data, b);
        end

        OP_SAFETY:
          if ({safety_lockstep_mismatch, safety_ecc_uncorrectable, safety_ecc_corrected, safety_row_retry} !== b[3:0])
            report($sformatf("safety outputs: expected %b, seen %b", b[3:0],
                             {safety_lockstep_mismatch, safety_ecc_uncorrectable, safety_ecc_corrected, safety_row_retry}));

        OP_PREPARE_WRITE: begin
          prepared_write = 1'b1;
          prepared_waddr = a[7:0];
          prepared_wdata = b;
        end

        OP_PREPARE_READ: begin
          prepared_read   = 1'b1;
          prepared_raddr  = a[7:0];
          prepared_rvalue = b;
        end

        OP_AXI_DONE: begin
          if (reset_write) begin
            wait_write(response);
            if (response !== reset_wresp)
              report($sformatf("write of %h to %h accepted before the short core reset: response %b, expected %b",
                               reset_wdata, reset_waddr, response, reset_wresp));
            reset_write = 1'b0;
          end
          if (prepared_write) begin
            wait_write(response);
            if (response !== OKAY)
              report($sformatf("write of %h to %h after reset: response %b", prepared_wdata, prepared_waddr, response));
          end
          if (prepared_read) begin
            wait_read(data, response);
            if (response !== OKAY)
              report($sformatf("read of %h after reset: response %b", prepared_raddr, response));
            check_read(prepared_raddr, data, prepared_rvalue);
          end
          prepared_write = 1'b0;
          prepared_read  = 1'b0;
        end

        // A write and a read of one register: the read returns the old value
        // unless it was accepted after the write.
        OP_WRITE_READ: begin
          start_prepared_write();
          start_prepared_read();
          wait_write(response);
          wait_read(data, response);
          if (ar_cycle <= write_cycle)
            check_read(prepared_raddr, data, b);
          else
            check_read(prepared_raddr, data, prepared_rvalue);
          prepared_write = 1'b0;
          prepared_read  = 1'b0;
        end

        OP_RESET_WRITE: begin
          reset_write = 1'b1;
          reset_waddr = a[7:0];
          reset_wresp = a[9:8];
          reset_wdata = b;
        end

        OP_RESET_READ: begin
          reset_read   = 1'b1;
          reset_raddr  = a[7:0];
          reset_rvalue = b;
        end

        // Core reset alone, with valid high on every input. The reset write is
        // accepted just before rst_n falls (b[0]) or presented with it, and the
        // reset read is presented with it, so both are taken in the cycles
        // before the AXI domain samples the reset. A result held in the queue
        // needs res_ready low through the reset (b[1]), or it would drain
        // unseen behind the gated res_valid. b[3:2] chooses the edge that first
        // samples rst_n low.
        OP_CORE_RESET_ON: begin
          if (reset_write && b[0]) begin
            start_write(reset_waddr, reset_wdata);
            waited = 0;
            while (!(aw_done && w_done) && waited < AXI_TIMEOUT) begin
              tick();
              waited++;
            end
            if (!(aw_done && w_done))
              report($sformatf("write of %h to %h before the core reset was not accepted", reset_wdata, reset_waddr));
          end else
            align_edge(b[3:2]);
          rst_n           = 1'b0;
          core_force      = 1'b1;
          result_held_low = b[1];
          if (reset_write && !b[0])
            start_write(reset_waddr, reset_wdata);
          if (reset_read)
            start_read(reset_raddr);

          waited = 0;
          while (!core_reset_seen && waited < 4) begin
            tick();
            waited++;
          end
          if (reset_write && !(aw_done && w_done))
            report($sformatf("write of %h to %h not accepted before the axi_clk edge that sampled rst_n low",
                             reset_wdata, reset_waddr));
          if (reset_read && !ar_done)
            report($sformatf("read of %h not accepted before the axi_clk edge that sampled rst_n low", reset_raddr));

          // A free channel gets its prepared access at once, so that its
          // ready is seen low from the sampling edge on
          if (!reset_write)
            start_prepared_write();
          if (!reset_read)
            start_prepared_read();

          if (reset_write) begin
            wait_write(response);
            if (response !== reset_wresp)
              report($sformatf("write of %h to %h accepted as the core reset began: response %b, expected %b",
                               reset_wdata, reset_waddr, response, reset_wresp));
          end
          if (reset_read) begin
            wait_read(data, response);
            if (response !== OKAY)
              report($sformatf("read of %h accepted as the core reset began: response %b", reset_raddr, response));
            check_read(reset_raddr, data, reset_rvalue);
          end
          if (reset_write)
            start_prepared_write();
          if (reset_read)
            start_prepared_read();
          reset_write = 1'b0;
          reset_read  = 1'b0;
          tick();
        end

        // b[1:0] chooses the edge that first samples rst_n high
        OP_CORE_RESET_OFF: begin
          align_edge(b[1:0]);
          check_presented("core");
          rst_n           = 1'b1;
          result_held_low = 1'b0;

          // Inputs held until the readies rise
          repeat (2) tick();
          core_force = 1'b0;
        end

        // Short core reset, from one edge (b[1:0]) for exactly a edges, with
        // valid high on every core input and the prepared AXI accesses
        // presented as it begins. The stream pointers are moved in between.
        // With b[2] the reset write is accepted first, and the edge is chosen
        // from the shared edge one AXI cycle after its handshake. With b[3]
        // rst_n falls exactly a edges after the edge at which the core takes
        // the reset write's strobe. With b[4] the core inputs are withdrawn
        // instead.
        OP_PULSE_ON: begin
          if (reset_write && (b[2] || b[3])) begin
            start_write(reset_waddr, reset_wdata);
            waited = 0;
            while (!(aw_done && w_done) && waited < AXI_TIMEOUT) begin
              tick();
              waited++;
            end
            if (!(aw_done && w_done))
              report($sformatf("write of %h to %h before the short core reset was not accepted", reset_wdata, reset_waddr));
            if (b[3]) begin
              pulse_edge = cycle + STROBE_EDGE + a;
              while (cycle < pulse_edge)
                tick();
            end else
              repeat (2) tick();
          end
          align_edge(b[1:0]);
          rst_n       = 1'b0;
          core_force  = !b[4];
          pulse_start = cycle;
          start_prepared_write();
          start_prepared_read();
        end

        // An AXI access may be taken before the AXI domain samples a short
        // reset, so only the core ports need a transfer waiting as it ends
        OP_PULSE_OFF: begin
          while (cycle - pulse_start < a)
            tick();
          if (core_force && (!refill_valid || !mb_valid || !res_ready))
            report("short core reset ends without valid refill, macroblock and result ready");
          rst_n = 1'b1;

          // Inputs held until the readies rise
          repeat (2) tick();
          core_force = 1'b0;
        end

        // AXI reset alone, with valid high on every input
        OP_AXI_RESET_ON: begin
          if (write_busy || read_busy)
            report("AXI access open at the AXI reset");
          axi_rst_n  = 1'b0;
          core_force = 1'b1;
          start_prepared_write();
          start_prepared_read();
          tick();
        end

        OP_AXI_RESET_OFF: begin
          check_presented("AXI");
          axi_rst_n = 1'b1;
          tick();
          core_force = 1'b0;
        end

        // Macroblock stream released (a beats) for a search whose clear of
        // ERROR_STATUS is to reach the core b edges before its result header.
        // The clear's handshake must fall on a shared edge, so the release
        // waits a cycle where needed. With b = 0 the search measures the delay
        // from release to header.
        OP_RELEASE: begin
          if (a > mb_total)
            report("macroblock limit beyond the stream");
          clear_target = int'(b);
          if (clear_target != 0) begin
            if (header_delay == 0)
              report("clear planned before the delay to the header was measured");
            if (shared_edge != ((header_delay - b) % 2 == 0))
              tick();
            planned_strobe = cycle + header_delay - b;
          end
          mb_limit      = a;
          release_cycle = cycle;
        end

        // Safety outputs awaited (b) for at most a cycles
        OP_WAIT_SAFETY: begin
          waited = 0;
          while (safety_seen !== b[3:0] && waited < a) begin
            tick();
            waited++;
          end
          if (safety_seen !== b[3:0])
            report($sformatf("safety outputs: waited for %b, seen %b", b[3:0], safety_seen));
        end

        // Write of b to ERROR_STATUS, presented so that its handshake falls
        // STROBE_EDGE edges before the planned strobe
        OP_CLEAR_PLANNED: begin
          if (cycle + STROBE_EDGE + 1 > planned_strobe)
            report($sformatf("clear planned for edge %0d, too late at edge %0d", planned_strobe, cycle));
          while (cycle + STROBE_EDGE + 1 < planned_strobe)
            tick();
          start_write(ADDRESS_ERROR_STATUS, b);
          waited = 0;
          while (!(aw_done && w_done) && waited < AXI_TIMEOUT) begin
            tick();
            waited++;
          end
          clear_strobe = cycle + STROBE_EDGE;
          wait_write(response);
          if (response !== OKAY)
            report($sformatf("write of %h to %h: response %b", b, ADDRESS_ERROR_STATUS, response));
        end

        // Edges from the clear's strobe to the header of result a, as the
        // result port shows it
        OP_CLEAR_OFFSET: begin
          if (result_next <= a)
            report("clear offset asked of a result not yet seen");
          else if (clear_target == 0)
            header_delay = result_first[a] - release_cycle;
          else begin
            count = result_first[a] - clear_strobe;
            if (!finished)
              $display("clear of ERROR_STATUS taken %0d edges before the header of result %0d", count, a);
            if (count < 32)
              clear_offsets[count] = 1'b1;
          end
        end

        OP_COVER: begin
          if ((clear_offsets & b) != b)
            report($sformatf("clears taken n edges before a header for the n set in %b, expected %b", clear_offsets, b));
          clear_offsets = '0;
        end

        OP_FIGURE_MB: begin
          if (result_next <= int'(b) || int'(b) <= a)
            report("too few results for the figure");
          else begin
            count = (result_first[b] - result_first[a] + (b - a) / 2) / (b - a);
            if (!finished)
              $display("FIGURE mb_cycles %0d", count);
          end
        end

        OP_RESULT_GAP: begin
          if (result_next <= a || a == 0)
            report("result gap asked of a result not yet seen");
          else if (result_first[a] - result_last[a - 1] < b)
            report($sformatf("result %0d came %0d cycles after result %0d, expected at least %0d",
                             a, result_first[a] - result_last[a - 1], a - 1, b));
        end

        default: begin
          report($sformatf("unknown script command %h", command));
          finish_run(1'b0);
        end
      endcase
      step++;
    end
  end

endmodule
