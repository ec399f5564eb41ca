// ============================================================================
// ime_core_registers.sv : phase flag, command strobes, errors, counters
// ============================================================================

module ime_core_registers
  import ime_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // AXI domain
  input  logic                                      phase_toggle,
  input  logic                                      control_search_enable,
  input  logic                                      request_flush,
  input  logic                                      request_resume,
  input  logic                                      request_clear_counters,
  input  logic [3:1]                                request_error_clear,
  input  logic                                      request_inject_arm,
  input  logic [7:0]                                request_inject_bit,
  input  logic                                      request_inject_double,
  input  logic                                      request_inject_lockstep,

  // Sequencer
  output logic                                      search_enable,
  output logic                                      command_flush,
  output logic                                      command_resume,
  input  logic                                      status_retry,
  input  logic                                      result_done,

  // Fault injection
  output logic                                      inject_arm,
  output logic [7:0]                                inject_bit,
  output logic                                      inject_double,
  output logic                                      inject_lockstep,

  // Error events
  input  logic [LANES-1:0]                          lane_ecc_corrected,
  input  logic [LANES-1:0]                          lane_ecc_uncorrectable,
  input  logic [LANES-1:0]                          lane_ecc_uncorrectable_b,
  input  logic                                      search_errors_valid,
  input  logic                                      search_mismatch,

  // Error status and counters
  output logic [3:0]                                error_status,
  output logic [15:0]                               corrected_count,
  output logic [15:0]                               uncorrectable_count,
  output logic [15:0]                               mismatch_count,
  output logic [15:0]                               macroblock_count,

  // Safety outputs
  output logic                                      safety_row_retry,
  output logic                                      safety_ecc_corrected,
  output logic                                      safety_ecc_uncorrectable,
  output logic                                      safety_lockstep_mismatch
);

  // ==========================================================================
  // Phase flag
  // ==========================================================================

  // The toggle flips on every shared edge, so it differs from its copy only in
  // the clk cycle that starts on a shared edge, and the registered difference
  // marks the next cycle, which ends on a shared edge. Neither flop is reset,
  // so the phase stays aligned through a core reset.
  logic                                             phase_copy;
  logic                                             phase;

  always_ff @(posedge clk) begin
    phase_copy <= phase_toggle;
    phase      <= phase_toggle ^ phase_copy;
  end

  // ==========================================================================
  // Command and injection strobes
  // ==========================================================================

  logic                                             clear_counters;
  logic [3:1]                                       error_clear;

  assign command_flush   = phase & request_flush;
  assign command_resume  = phase & request_resume;
  assign clear_counters  = phase & request_clear_counters;
  assign error_clear     = {3{phase}} & request_error_clear;
  assign inject_arm      = phase & request_inject_arm;
  assign inject_bit      = request_inject_bit;
  assign inject_double   = request_inject_double;
  assign inject_lockstep = request_inject_lockstep;

  // Search enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_enable <= 1'b0;
    end else begin
      search_enable <= control_search_enable;
    end
  end

  // ==========================================================================
  // Error events
  // ==========================================================================

  // Lane flags registered on arrival
  logic [LANES-1:0]                                 corrected_event;
  logic [LANES-1:0]                                 uncorrectable_event;
  logic [LANES-1:0]                                 uncorrectable_event_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_event       <= '0;
      uncorrectable_event   <= '0;
      uncorrectable_event_b <= '0;
    end else begin
      corrected_event       <= lane_ecc_corrected;
      uncorrectable_event   <= lane_ecc_uncorrectable;
      uncorrectable_event_b <= lane_ecc_uncorrectable_b;
    end
  end

  // Engine A's flags delayed to engine B's load
  logic [ENGINE_B_DELAY-1:0][LANES-1:0]             uncorrectable_event_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncorrectable_event_delay <= '0;
    end else begin
      uncorrectable_event_delay <= {uncorrectable_event_delay[ENGINE_B_DELAY-2:0], uncorrectable_event};
    end
  end

  // Each error sets its status bit once, at the load of its word. Engine B
  // loads the same word 2 cycles after engine A, so its flag adds only a word
  // that engine A's lane found correctable or clean. The comparator's flags of
  // the checked search are not used here, because they would report every
  // error again when its result is formed.
  logic                                             corrected_seen;
  logic                                             uncorrectable_seen;
  logic                                             mismatch_seen;

  assign corrected_seen     = |corrected_event;
  assign uncorrectable_seen = (|uncorrectable_event)
                            | (|(uncorrectable_event_b & ~uncorrectable_event_delay[ENGINE_B_DELAY-1]));
  assign mismatch_seen      = search_errors_valid & search_mismatch;

  // ==========================================================================
  // Error status
  // ==========================================================================

  // A new event wins over a clear in the same cycle, so no event is lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_status <= '0;
    end else begin
      error_status[0] <= status_retry;
      error_status[1] <= (error_status[1] & ~error_clear[1]) | corrected_seen;
      error_status[2] <= (error_status[2] & ~error_clear[2]) | uncorrectable_seen;
      error_status[3] <= (error_status[3] & ~error_clear[3]) | mismatch_seen;
    end
  end

  assign safety_row_retry         = error_status[0];
  assign safety_ecc_corrected     = error_status[1];
  assign safety_ecc_uncorrectable = error_status[2];
  assign safety_lockstep_mismatch = error_status[3];

  // ==========================================================================
  // Counters
  // ==========================================================================

  function automatic logic [2:0] flag_count(input logic [LANES-1:0] flags);
    logic [2:0] count;
    count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      count = count + {2'b00, flags[lane]};
    end
    return count;
  endfunction

  logic [16:0]                                      corrected_total;
  logic [16:0]                                      uncorrectable_total;
  logic [16:0]                                      mismatch_total;

  assign corrected_total     = {1'b0, corrected_count} + {14'd0, flag_count(corrected_event)};
  assign uncorrectable_total = {1'b0, uncorrectable_count} + {14'd0, flag_count(uncorrectable_event)};
  assign mismatch_total      = {1'b0, mismatch_count} + {16'd0, mismatch_seen};

  // Error counters saturate, and a clear wins over an event in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      corrected_count     <= '0;
      uncorrectable_count <= '0;
      mismatch_count      <= '0;
    end else begin
      corrected_count     <= corrected_total[16]     ? 16'hFFFF : corrected_total[15:0];
      uncorrectable_count <= uncorrectable_total[16] ? 16'hFFFF : uncorrectable_total[15:0];
      mismatch_count      <= mismatch_total[16]      ? 16'hFFFF : mismatch_total[15:0];
    end
  end

  // Results delivered since reset, wrapping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macroblock_count <= '0;
    end else if (result_done) begin
      macroblock_count <= macroblock_count + 16'd1;
    end
  end

endmodule
