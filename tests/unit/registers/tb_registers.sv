// ============================================================================
// tb_registers.sv : AXI slave, phase flag and strobe unit test
// ============================================================================

module tb_registers;
  import ime_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam int CLK_HALF = 444;

  logic clk       = 1'b0;
  logic axi_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic axi_rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  // Top's reset register
  // The core's units and the write response follow rst_n one clk cycle late,
  // as in the top.
  logic reset_n = 1'b0;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Rising edges of axi_clk fall on every other rising edge of clk
  initial begin
    #(CLK_HALF);
    forever begin
      axi_clk = ~axi_clk;
      #(2 * CLK_HALF);
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        phase_toggle;
  logic        control_search_enable;
  logic [7:0]  geometry_macroblocks;
  logic [4:0]  geometry_first_column;
  logic        request_flush;
  logic        request_resume;
  logic        request_clear_counters;
  logic [3:1]  request_error_clear;
  logic        request_inject_arm;
  logic [7:0]  request_inject_bit;
  logic        request_inject_double;
  logic        request_inject_lockstep;

  logic        search_enable;
  logic        command_flush;
  logic        command_resume;
  logic        inject_arm;
  logic [7:0]  inject_bit;
  logic        inject_double;
  logic        inject_lockstep;
  logic [3:0]  error_status;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [15:0] mismatch_count;
  logic [15:0] macroblock_count;
  logic        safety_row_retry;
  logic        safety_ecc_corrected;
  logic        safety_ecc_uncorrectable;
  logic        safety_lockstep_mismatch;

  logic        status_retry           = 1'b0;
  logic        result_done            = 1'b0;
  logic [3:0]  lane_ecc_corrected     = '0;
  logic [3:0]  lane_ecc_uncorrectable = '0;
  logic [3:0]  lane_ecc_uncorrectable_b = '0;
  logic        search_errors_valid    = 1'b0;
  logic        search_mismatch        = 1'b0;
  logic        inject_armed_memory    = 1'b0;

  ime_axi_registers u_axi (
    .axi_clk                 (axi_clk),
    .axi_rst_n               (axi_rst_n),
    .rst_n                   (rst_n),
    .core_reset_n            (reset_n),
    .s_axi_awvalid           (s_axi_awvalid),
    .s_axi_awready           (s_axi_awready),
    .s_axi_awaddr            (s_axi_awaddr),
    .s_axi_wvalid            (s_axi_wvalid),
    .s_axi_wready            (s_axi_wready),
    .s_axi_wdata             (s_axi_wdata),
    .s_axi_wstrb             (4'hF),
    .s_axi_bvalid            (s_axi_bvalid),
    .s_axi_bready            (s_axi_bready),
    .s_axi_bresp             (s_axi_bresp),
    .s_axi_arvalid           (s_axi_arvalid),
    .s_axi_arready           (s_axi_arready),
    .s_axi_araddr            (s_axi_araddr),
    .s_axi_rvalid            (s_axi_rvalid),
    .s_axi_rready            (s_axi_rready),
    .s_axi_rdata             (s_axi_rdata),
    .s_axi_rresp             (s_axi_rresp),
    .phase_toggle            (phase_toggle),
    .control_search_enable   (control_search_enable),
    .geometry_macroblocks    (geometry_macroblocks),
    .geometry_first_column   (geometry_first_column),
    .request_flush           (request_flush),
    .request_resume          (request_resume),
    .request_clear_counters  (request_clear_counters),
    .request_error_clear     (request_error_clear),
    .request_inject_arm      (request_inject_arm),
    .request_inject_bit      (request_inject_bit),
    .request_inject_double   (request_inject_double),
    .request_inject_lockstep (request_inject_lockstep),
    .status_idle             (1'b1),
    .status_flush_pending    (1'b0),
    .discarding              (1'b1),
    .inject_armed_memory     (inject_armed_memory),
    .inject_armed_lockstep   (1'b0),
    .error_status            (error_status),
    .corrected_count         (corrected_count),
    .uncorrectable_count     (uncorrectable_count),
    .mismatch_count          (mismatch_count),
    .macroblock_count        (macroblock_count),
    .position_macroblock     (8'h12),
    .position_row            (8'h34),
    .position_column         (5'h15)
  );

  ime_core_registers u_core (
    .clk                      (clk),
    .rst_n                    (reset_n),
    .phase_toggle             (phase_toggle),
    .control_search_enable    (control_search_enable),
    .request_flush            (request_flush),
    .request_resume           (request_resume),
    .request_clear_counters   (request_clear_counters),
    .request_error_clear      (request_error_clear),
    .request_inject_arm       (request_inject_arm),
    .request_inject_bit       (request_inject_bit),
    .request_inject_double    (request_inject_double),
    .request_inject_lockstep  (request_inject_lockstep),
    .search_enable            (search_enable),
    .command_flush            (command_flush),
    .command_resume           (command_resume),
    .status_retry             (status_retry),
    .result_done              (result_done),
    .inject_arm               (inject_arm),
    .inject_bit               (inject_bit),
    .inject_double            (inject_double),
    .inject_lockstep          (inject_lockstep),
    .lane_ecc_corrected       (lane_ecc_corrected),
    .lane_ecc_uncorrectable   (lane_ecc_uncorrectable),
    .lane_ecc_uncorrectable_b (lane_ecc_uncorrectable_b),
    .search_errors_valid      (search_errors_valid),
    .search_mismatch          (search_mismatch),
    .error_status             (error_status),
    .corrected_count          (corrected_count),
    .uncorrectable_count      (uncorrectable_count),
    .mismatch_count           (mismatch_count),
    .macroblock_count         (macroblock_count),
    .safety_row_retry         (safety_row_retry),
    .safety_ecc_corrected     (safety_ecc_corrected),
    .safety_ecc_uncorrectable (safety_ecc_uncorrectable),
    .safety_lockstep_mismatch (safety_lockstep_mismatch)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  task automatic expect_equal(input string name, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s is 0x%08h, expected 0x%08h", name, seen, wanted));
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Even clk edges are shared with axi_clk
  int clk_edge = 0;

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
  end

  // Command and injection strobes act only at a shared edge
  int flush_count  = 0;
  int resume_count = 0;
  int arm_count    = 0;
  int clear_count  = 0;
  logic [9:0] armed_fields;

  always @(posedge clk) begin
    if (command_flush || command_resume || inject_arm || u_core.clear_counters) begin
      if (clk_edge % 2 != 0) begin
        fail("core strobe at an edge that axi_clk does not share");
      end
    end

    // Units in reset ignore the strobes
    if (reset_n && command_flush) flush_count++;
    if (reset_n && command_resume) resume_count++;
    if (reset_n && u_core.clear_counters) clear_count++;
    if (reset_n && inject_arm) begin
      arm_count++;
      armed_fields = {inject_lockstep, inject_double, inject_bit};
      inject_armed_memory <= ~inject_lockstep;
    end
  end

  // A clear of the counters wins over events in the same cycle
  always @(posedge clk) begin
    if (reset_n && u_core.clear_counters) begin
      #1;
      expect_equal("corrected_count after clear", 32'(corrected_count), 0);
      expect_equal("uncorrectable_count after clear", 32'(uncorrectable_count), 0);
      expect_equal("mismatch_count after clear", 32'(mismatch_count), 0);
    end
  end

  // An event wins over a clear of its status bit in the same cycle
  int status_races = 0;
  int uncorrectable_reports = 0;

  always @(posedge clk) begin
    if (reset_n && u_core.uncorrectable_seen) uncorrectable_reports++;
  end

  always @(posedge clk) begin
    if (reset_n && u_core.error_clear[1] && u_core.corrected_seen) begin
      status_races++;
      #1;
      if (!error_status[1]) fail("status clear won over an event in the same cycle");
    end
  end

  // Readies are low in the AXI reset and from the axi_clk edge that samples
  // rst_n low to the edge that samples it high. Valids are low in the AXI
  // reset.
  logic core_reset_sampled = 1'b1;

  always @(posedge axi_clk) begin
    core_reset_sampled <= !rst_n;
  end

  always @(negedge clk) begin
    if ((core_reset_sampled || !axi_rst_n) && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail("AXI ready high during a reset");
    end
    if (!axi_rst_n && (s_axi_bvalid || s_axi_rvalid)) begin
      fail("AXI valid high during the AXI reset");
    end
  end

  // Responses are held until taken
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic [1:0]  last_bresp  = '0;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [31:0] last_rdata  = '0;

  always @(posedge axi_clk) begin
    if (axi_rst_n) begin
      if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp !== last_bresp)) begin
        fail("write response dropped or changed before it was taken");
      end
      if (last_rvalid && !last_rready && (!s_axi_rvalid || s_axi_rdata !== last_rdata)) begin
        fail("read response dropped or changed before it was taken");
      end
    end
    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bresp  = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
    last_rdata  = s_axi_rdata;
  end

  // Handshake times in axi_clk edges
  int axi_edge = 0;
  int aw_edge  = 0;
  int w_edge   = 0;
  int b_edge   = 0;
  int ar_edge  = 0;

  always @(posedge axi_clk) begin
    axi_edge <= axi_edge + 1;
    if (s_axi_awvalid && s_axi_awready) aw_edge = axi_edge;
    if (s_axi_wvalid && s_axi_wready) w_edge = axi_edge;
    if (s_axi_bvalid && s_axi_bready) b_edge = axi_edge;
    if (s_axi_arvalid && s_axi_arready) ar_edge = axi_edge;
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  localparam logic [7:0] ID                  = 8'h00;
  localparam logic [7:0] CONTROL             = 8'h04;
  localparam logic [7:0] COMMAND             = 8'h08;
  localparam logic [7:0] STATUS              = 8'h0C;
  localparam logic [7:0] ROW_GEOMETRY        = 8'h10;
  localparam logic [7:0] ERROR_STATUS        = 8'h14;
  localparam logic [7:0] CORRECTED_COUNT     = 8'h18;
  localparam logic [7:0] UNCORRECTABLE_COUNT = 8'h1C;
  localparam logic [7:0] MISMATCH_COUNT      = 8'h20;
  localparam logic [7:0] INJECT              = 8'h24;
  localparam logic [7:0] MACROBLOCK_COUNT    = 8'h28;
  localparam logic [7:0] POSITION            = 8'h2C;

  localparam int TOGETHER      = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST    = 2;

  task automatic send_address(input logic [7:0] address, input int delay);
    repeat (delay) @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    do @(posedge axi_clk); while (!s_axi_awready);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 8'hXX;
  endtask

  task automatic send_data(input logic [31:0] data, input int delay);
    repeat (delay) @(posedge axi_clk);
    #1;
    s_axi_wvalid = 1'b1;
    s_axi_wdata  = data;
    do @(posedge axi_clk); while (!s_axi_wready);
    #1;
    s_axi_wvalid = 1'b0;
    s_axi_wdata  = 32'hXXXX_XXXX;
  endtask

  task automatic take_response(output logic [1:0] response, input int delay);
    do @(posedge axi_clk); while (!s_axi_bvalid);
    repeat (delay) @(posedge axi_clk);
    #1;
    s_axi_bready = 1'b1;
    do @(posedge axi_clk); while (!s_axi_bvalid);
    response = s_axi_bresp;
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input int order,
                           input int bready_delay, output logic [1:0] response);
    fork
      send_address(address, order == DATA_FIRST ? 3 : 0);
      send_data(data, order == ADDRESS_FIRST ? 3 : 0);
      take_response(response, bready_delay);
    join
  endtask

  task automatic write_okay(input logic [7:0] address, input logic [31:0] data, input int order);
    logic [1:0] response;
    axi_write(address, data, order, 0, response);
    expect_equal($sformatf("write response of 0x%02h", address), 32'(response), 0);
  endtask

  task automatic axi_read(input logic [7:0] address, input int rready_delay, output logic [31:0] data);
    #1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    do @(posedge axi_clk); while (!s_axi_arready);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 8'hXX;
    do @(posedge axi_clk); while (!s_axi_rvalid);
    repeat (rready_delay) @(posedge axi_clk);
    #1;
    s_axi_rready = 1'b1;
    do @(posedge axi_clk); while (!s_axi_rvalid);
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00) fail("read response not OKAY");
    #1;
    s_axi_rready = 1'b0;
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    axi_read(address, 0, data);
    expect_equal($sformatf("register 0x%02h", address), data, wanted);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Counted in clk edges from the write's handshake, the request loads at
  // edge 2 and the core takes it at edge 4. A one-cycle core reset that
  // begins after edge 2 holds the core's units in reset at edge 4, so the
  // request is lost and answered with SLVERR.
  task automatic short_reset_write(input int start, input int parity);
    logic [1:0] response;
    logic [1:0] wanted;
    int         flushes;
    repeat (parity) @(posedge axi_clk);
    flushes = flush_count;
    wanted  = (start == 2) ? 2'b10 : 2'b00;
    fork
      axi_write(COMMAND, 32'h1, TOGETHER, 0, response);
      begin
        @(posedge axi_clk);
        while (!(s_axi_awvalid && s_axi_awready)) @(posedge axi_clk);
        #1;
        repeat (start) @(posedge clk);
        #1;
        rst_n = 1'b0;
        @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
    join
    expect_equal($sformatf("write with a short rst_n (%0d, %0d)", start, parity), 32'(response), 32'(wanted));
    core_cycles(4);
    expect_equal($sformatf("flushes after a short rst_n (%0d, %0d)", start, parity), flush_count,
                 flushes + (wanted == 2'b00 ? 1 : 0));
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  logic [1:0]  response;
  logic [31:0] data;
  int          flushes;
  int          resumes;
  int          edge_mark;

  initial begin
    // Both resets with every request waiting
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_awaddr  = CONTROL;
    s_axi_wdata   = 32'h1;
    s_axi_araddr  = ID;
    repeat (6) @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b1;
    rst_n     = 1'b1;
    edge_mark = axi_edge;

    // Access in the first cycle after both resets end, which is one axi_clk
    // period after the edge that samples rst_n high
    @(posedge axi_clk);
    if (s_axi_awready || s_axi_wready || s_axi_arready) fail("AXI ready high at the edge that samples rst_n high");
    @(posedge axi_clk);
    if (!(s_axi_awready && s_axi_wready && s_axi_arready)) fail("no access in the first cycle after reset");
    #1;
    if (aw_edge != edge_mark + 1) fail("write not accepted in the first AXI cycle after reset");
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    take_response(response, 0);
    expect_equal("first write response", 32'(response), 0);
    s_axi_rready = 1'b1;
    do @(posedge axi_clk); while (!s_axi_rvalid);
    expect_equal("first read", s_axi_rdata, 32'h1AE0_0001);
    #1;
    s_axi_rready = 1'b0;

    // Reset values
    read_expect(ID, 32'h1AE0_0001);
    read_expect(ROW_GEOMETRY, 32'd120);
    read_expect(CONTROL, 32'h1);
    read_expect(ERROR_STATUS, 32'h0);
    read_expect(INJECT, 32'h0);
    read_expect(STATUS, 32'h5);
    read_expect(POSITION, 32'h0015_3412);
    read_expect(8'h30, 32'h0);
    read_expect(8'hFC, 32'h0);

    // Write orders
    write_okay(ROW_GEOMETRY, 32'h0000_112D, ADDRESS_FIRST);
    read_expect(ROW_GEOMETRY, 32'h0000_112D);
    expect_equal("geometry_macroblocks", 32'(geometry_macroblocks), 32'h2D);
    expect_equal("geometry_first_column", 32'(geometry_first_column), 32'h11);
    write_okay(ROW_GEOMETRY, 32'hFFFF_E0FF, DATA_FIRST);
    read_expect(ROW_GEOMETRY, 32'h0000_00FF);
    write_okay(CONTROL, 32'h0, TOGETHER);
    read_expect(CONTROL, 32'h0);
    core_cycles(2);
    expect_equal("search_enable", 32'(search_enable), 0);
    write_okay(CONTROL, 32'h1, DATA_FIRST);
    core_cycles(2);
    expect_equal("search_enable", 32'(search_enable), 1);
    write_okay(8'h34, 32'hFFFF_FFFF, TOGETHER);
    read_expect(8'h34, 32'h0);

    // Back-pressure on the write response holds off the next write
    fork
      begin
        axi_write(CONTROL, 32'h0, TOGETHER, 5, response);
        expect_equal("held write response", 32'(response), 0);
        edge_mark = b_edge;
      end
      begin
        repeat (2) @(posedge axi_clk);
        fork
          send_address(ROW_GEOMETRY, 0);
          send_data(32'h0000_0A05, 0);
        join
      end
    join
    take_response(response, 0);
    expect_equal("second write response", 32'(response), 0);
    if (aw_edge <= edge_mark || w_edge <= edge_mark) fail("second write accepted before the first response was taken");
    read_expect(CONTROL, 32'h0);
    read_expect(ROW_GEOMETRY, 32'h0000_0A05);

    // Back-pressure on the read response holds off the next read
    fork
      begin
        axi_read(MACROBLOCK_COUNT, 6, data);
        expect_equal("held read", data, 32'h0);
      end
      begin
        repeat (2) @(posedge axi_clk);
        read_expect(ID, 32'h1AE0_0001);
      end
    join

    // A write and a read of one register in the same cycle
    fork
      write_okay(CONTROL, 32'h1, TOGETHER);
      read_expect(CONTROL, 32'h0);
    join
    read_expect(CONTROL, 32'h1);

    // Each command bit acts exactly once
    write_okay(COMMAND, 32'h1, TOGETHER);
    core_cycles(8);
    expect_equal("flushes", flush_count, 1);
    expect_equal("resumes", resume_count, 0);
    write_okay(COMMAND, 32'h2, ADDRESS_FIRST);
    core_cycles(8);
    expect_equal("flushes", flush_count, 1);
    expect_equal("resumes", resume_count, 1);
    write_okay(COMMAND, 32'h7, DATA_FIRST);
    core_cycles(8);
    expect_equal("flushes", flush_count, 2);
    expect_equal("resumes", resume_count, 2);
    expect_equal("counter clears", clear_count, 1);
    read_expect(COMMAND, 32'h0);

    // Injection is armed exactly once with its fields
    write_okay(INJECT, 32'h8000_0155, TOGETHER);
    core_cycles(8);
    expect_equal("injection arms", arm_count, 1);
    expect_equal("armed fields", 32'(armed_fields), 32'h155);
    read_expect(INJECT, 32'h8000_0155);
    write_okay(INJECT, 32'h0000_0203, TOGETHER);
    core_cycles(8);
    expect_equal("injection arms", arm_count, 1);

    // Error events, status and counters
    @(posedge clk);
    #1;
    lane_ecc_corrected = 4'b1011;
    @(posedge clk);
    #1;
    lane_ecc_corrected = 4'b1111;
    lane_ecc_uncorrectable = 4'b0100;
    core_cycles(2);
    lane_ecc_corrected = 4'b0000;
    lane_ecc_uncorrectable = 4'b0000;
    search_errors_valid = 1'b1;
    search_mismatch = 1'b1;
    result_done = 1'b1;
    core_cycles(1);
    search_errors_valid = 1'b0;
    search_mismatch = 1'b0;
    core_cycles(1);
    result_done = 1'b0;
    status_retry = 1'b1;
    core_cycles(3);
    read_expect(CORRECTED_COUNT, 32'd11);
    read_expect(UNCORRECTABLE_COUNT, 32'd2);
    read_expect(MISMATCH_COUNT, 32'd1);
    read_expect(MACROBLOCK_COUNT, 32'd2);
    read_expect(ERROR_STATUS, 32'hF);
    read_expect(STATUS, 32'h1D);
    if (!(safety_row_retry && safety_ecc_corrected && safety_ecc_uncorrectable && safety_lockstep_mismatch)) begin
      fail("safety outputs do not follow ERROR_STATUS");
    end

    // Write 1 to clear, with the retry bit read-only
    write_okay(ERROR_STATUS, 32'h2, TOGETHER);
    read_expect(ERROR_STATUS, 32'hD);
    if (safety_ecc_corrected) fail("safety_ecc_corrected not cleared");
    write_okay(ERROR_STATUS, 32'hF, TOGETHER);
    read_expect(ERROR_STATUS, 32'h1);
    status_retry = 1'b0;
    core_cycles(2);
    read_expect(ERROR_STATUS, 32'h0);
    if (safety_row_retry || safety_ecc_uncorrectable || safety_lockstep_mismatch) begin
      fail("safety outputs not cleared");
    end

    // An event wins over its status clear, a counter clear wins over events
    lane_ecc_corrected = 4'b1111;
    write_okay(ERROR_STATUS, 32'h2, TOGETHER);
    write_okay(COMMAND, 32'h4, TOGETHER);
    expect_equal("counter clears", clear_count, 2);
    lane_ecc_corrected = 4'b0000;
    read_expect(ERROR_STATUS, 32'h2);
    expect_equal("status clears met by an event", status_races, 1);

    // Engine B's flag adds only a word that engine A did not report
    write_okay(ERROR_STATUS, 32'hF, TOGETHER);
    write_okay(COMMAND, 32'h4, TOGETHER);
    uncorrectable_reports = 0;
    lane_ecc_uncorrectable = 4'b0010;
    core_cycles(1);
    lane_ecc_uncorrectable = 4'b0000;
    core_cycles(1);
    lane_ecc_uncorrectable_b = 4'b0010;
    core_cycles(1);
    lane_ecc_uncorrectable_b = 4'b0000;
    core_cycles(4);
    expect_equal("reports of a word both engines saw", uncorrectable_reports, 1);
    lane_ecc_uncorrectable = 4'b0001;
    core_cycles(1);
    lane_ecc_uncorrectable = 4'b0000;
    core_cycles(1);
    lane_ecc_uncorrectable_b = 4'b1000;
    core_cycles(1);
    lane_ecc_uncorrectable_b = 4'b0000;
    core_cycles(4);
    expect_equal("reports of two words on different lanes", uncorrectable_reports, 3);
    read_expect(UNCORRECTABLE_COUNT, 32'd2);
    write_okay(ERROR_STATUS, 32'h4, TOGETHER);
    read_expect(ERROR_STATUS, 32'h0);
    lane_ecc_uncorrectable_b = 4'b0100;
    core_cycles(1);
    lane_ecc_uncorrectable_b = 4'b0000;
    core_cycles(4);
    expect_equal("reports of a word only engine B saw", uncorrectable_reports, 4);
    read_expect(ERROR_STATUS, 32'h4);
    read_expect(UNCORRECTABLE_COUNT, 32'd2);
    write_okay(ERROR_STATUS, 32'h4, TOGETHER);

    // Saturation
    lane_ecc_corrected = 4'b1111;
    core_cycles(16400);
    lane_ecc_corrected = 4'b0000;
    read_expect(CORRECTED_COUNT, 32'hFFFF);
    write_okay(COMMAND, 32'h4, TOGETHER);
    read_expect(CORRECTED_COUNT, 32'h0);

    // Core reset alone during a held read and with requests waiting
    fork
      begin
        axi_read(ID, 10, data);
        expect_equal("read held across rst_n", data, 32'h1AE0_0001);
      end
      begin
        repeat (2) @(posedge axi_clk);
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        @(posedge axi_clk);
        #1;
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = COMMAND;
        s_axi_wvalid  = 1'b1;
        s_axi_wdata   = 32'h1;
        core_cycles(8);
        rst_n = 1'b1;
        edge_mark = axi_edge;
        flushes = flush_count;
        do @(posedge axi_clk); while (!(s_axi_awvalid && s_axi_awready));
        #1;
        if (aw_edge != edge_mark + 1) fail("write not accepted in the first AXI cycle after rst_n");
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
      end
    join
    take_response(response, 0);
    expect_equal("write after rst_n", 32'(response), 0);
    core_cycles(4);
    expect_equal("flushes", flush_count, flushes + 1);
    read_expect(ERROR_STATUS, 32'h0);
    read_expect(MACROBLOCK_COUNT, 32'h0);
    read_expect(CONTROL, 32'h1);
    expect_equal("search_enable after rst_n", 32'(search_enable), 1);

    // A request presented as rst_n falls is taken at the edge that samples
    // the reset, and its strobe meets the reset
    flushes = flush_count;
    @(posedge clk);
    #1;
    rst_n         = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = COMMAND;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'h1;
    edge_mark     = axi_edge;
    @(posedge axi_clk);
    if (!(s_axi_awready && s_axi_wready)) fail("AXI ready low before the edge that samples rst_n low");
    #1;
    if (aw_edge != edge_mark || w_edge != edge_mark) fail("write not taken at the edge that samples rst_n low");
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    take_response(response, 0);
    expect_equal("write taken as rst_n falls", 32'(response), 32'h2);
    rst_n = 1'b1;
    core_cycles(4);
    expect_equal("flushes", flush_count, flushes);

    // A request that meets rst_n is lost and answered with SLVERR
    flushes = flush_count;
    fork
      axi_write(COMMAND, 32'h1, TOGETHER, 0, response);
      begin
        @(posedge axi_clk);
        while (!(s_axi_awvalid && s_axi_awready)) @(posedge axi_clk);
        #1;
        rst_n = 1'b0;
        core_cycles(5);
        rst_n = 1'b1;
      end
    join
    expect_equal("write meeting rst_n", 32'(response), 32'h2);
    core_cycles(4);
    expect_equal("flushes", flush_count, flushes);

    // One-cycle core resets around the request's edge
    for (int start = 0; start < 4; start++) begin
      for (int parity = 0; parity < 2; parity++) begin
        short_reset_write(start, parity);
      end
    end

    // AXI reset alone during a held read, core state kept
    write_okay(ROW_GEOMETRY, 32'h0000_0203, TOGETHER);
    result_done = 1'b1;
    core_cycles(3);
    result_done = 1'b0;
    flushes = flush_count;
    resumes = resume_count;
    fork
      begin
        #1;
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = MACROBLOCK_COUNT;
        do @(posedge axi_clk); while (!s_axi_arready);
        #1;
        s_axi_arvalid = 1'b0;
      end
      begin
        repeat (3) @(posedge axi_clk);
        #1;
        axi_rst_n = 1'b0;
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = ROW_GEOMETRY;
        repeat (3) @(posedge axi_clk);
        #1;
        axi_rst_n = 1'b1;
        edge_mark = axi_edge;
      end
    join
    @(posedge axi_clk);
    if (!(s_axi_arvalid && s_axi_arready)) fail("no read in the first AXI cycle after axi_rst_n");
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    do @(posedge axi_clk); while (!s_axi_rvalid);
    expect_equal("ROW_GEOMETRY after axi_rst_n", s_axi_rdata, 32'd120);
    #1;
    s_axi_rready = 1'b0;
    read_expect(MACROBLOCK_COUNT, 32'd3);
    read_expect(CONTROL, 32'h0);
    core_cycles(2);
    expect_equal("search_enable after axi_rst_n", 32'(search_enable), 0);
    expect_equal("flushes", flush_count, flushes);
    expect_equal("resumes", resume_count, resumes);

    // Result
    core_cycles(4);
    if (errors == 0) begin
      $display("PASS tb_registers: %0d flushes, %0d resumes, %0d arms, %0d clears",
               flush_count, resume_count, arm_count, clear_count);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_registers: %0d errors", errors);
    end
  end

  // Time limit
  initial begin
    #(100_000_000);
    $fatal(1, "FAIL tb_registers: time limit");
  end

endmodule
