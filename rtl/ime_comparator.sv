// ============================================================================
// ime_comparator.sv : engine comparison and search error flags
// ============================================================================

module ime_comparator
  import ime_pkg::*;
#(
  localparam int SHAPES   = 9,
  localparam int KEY_BITS = 27
)(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Merge A
  input  logic [SHAPES-1:0][KEY_BITS-1:0]           best_key_a,
  input  logic                                      done_a,
  input  logic                                      done_search_id_a,

  // Merge B
  input  logic [SHAPES-1:0][KEY_BITS-1:0]           best_key_b,
  input  logic                                      done_b,
  input  logic                                      done_search_id_b,

  // Lane error flags
  input  logic [LANES-1:0]                          lane_ecc_corrected_a,
  input  logic [LANES-1:0]                          lane_ecc_uncorrectable_a,
  input  logic                                      lane_ecc_search_id_a,
  input  logic [LANES-1:0]                          lane_ecc_uncorrectable_b,
  input  logic                                      lane_ecc_search_id_b,

  // Lockstep injection
  input  logic                                      inject_arm,
  input  logic                                      inject_lockstep,
  output logic                                      inject_lockstep_armed,

  // Checked result
  output logic                                      checked_valid,
  output logic [SHAPES-1:0][KEY_BITS-1:0]           checked_key,
  output logic                                      checked_search_id,
  output logic [2:0]                                search_errors,
  output logic                                      retry_event
);

  // Key fields
  localparam int SHAPE_16X16   = 0;
  localparam int COST_LSB      = 11;

  // Error bits
  localparam int CORRECTED     = 0;
  localparam int UNCORRECTABLE = 1;
  localparam int MISMATCH      = 2;

  // ==========================================================================
  // Engine A delay
  // ==========================================================================

  // Only the done pulse is delayed. Merge A holds its keys and search_id
  // until its next search ends, at least 512 cycles later, so they are
  // still valid when engine B finishes.
  logic [ENGINE_B_DELAY-1:0]                        done_a_delay;
  logic                                             compare;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_a_delay <= '0;
    end else begin
      done_a_delay <= {done_a_delay[ENGINE_B_DELAY-2:0], done_a};
    end
  end

  assign compare = done_a_delay[ENGINE_B_DELAY-1];

  // ==========================================================================
  // Error flags by search
  // ==========================================================================

  // The loads of the next search begin while the previous search is still
  // in the merge pipeline, so the flags are kept per search_id. A flag that
  // arrives as its entry is read belongs to the search after next and is
  // kept.
  logic [1:0]                                       corrected_seen;
  logic [1:0]                                       uncorrectable_seen;
  logic                                             corrected_a;
  logic                                             uncorrectable_a;
  logic                                             uncorrectable_b;

  assign corrected_a     = |lane_ecc_corrected_a;
  assign uncorrectable_a = |lane_ecc_uncorrectable_a;
  assign uncorrectable_b = |lane_ecc_uncorrectable_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_seen     <= '0;
      uncorrectable_seen <= '0;
    end else begin
      for (int id = 0; id < 2; id++) begin
        corrected_seen[id]     <= (corrected_seen[id] && !(compare && done_search_id_a == 1'(id)))
                                || (corrected_a && lane_ecc_search_id_a == 1'(id));
        uncorrectable_seen[id] <= (uncorrectable_seen[id] && !(compare && done_search_id_a == 1'(id)))
                                || (uncorrectable_a && lane_ecc_search_id_a == 1'(id))
                                || (uncorrectable_b && lane_ecc_search_id_b == 1'(id));
      end
    end
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  logic [SHAPES-1:0][KEY_BITS-1:0]                  compared_key_b;
  logic                                             mismatch;
  logic                                             stray_done_b;
  logic                                             search_corrected;
  logic                                             search_uncorrectable;

  assign compared_key_b = best_key_b
                        ^ ((SHAPES*KEY_BITS)'(inject_lockstep_armed) << (SHAPE_16X16*KEY_BITS + COST_LSB));

  // Engine B must finish exactly with the delayed engine A, on the same
  // search, with the same keys.
  assign mismatch             = !done_b
                             || done_search_id_b != done_search_id_a
                             || compared_key_b != best_key_a;
  assign stray_done_b         = done_b && !compare;
  assign search_corrected     = corrected_seen[done_search_id_a];
  assign search_uncorrectable = uncorrectable_seen[done_search_id_a];

  // ==========================================================================
  // Lockstep injection
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_lockstep_armed <= 1'b0;
    end else if (inject_arm) begin
      inject_lockstep_armed <= inject_lockstep;
    end else if (compare) begin
      inject_lockstep_armed <= 1'b0;
    end
  end

  // ==========================================================================
  // Checked result
  // ==========================================================================

  // A done of engine B without engine A's is reported as a mismatch and a
  // retry, but it carries no result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_valid <= 1'b0;
      search_errors <= '0;
      retry_event   <= 1'b0;
    end else begin
      checked_valid                <= compare;
      search_errors[CORRECTED]     <= compare && search_corrected;
      search_errors[UNCORRECTABLE] <= compare && search_uncorrectable;
      search_errors[MISMATCH]      <= (compare && mismatch) || stray_done_b;
      retry_event                  <= (compare && (mismatch || search_uncorrectable)) || stray_done_b;
    end
  end

  assign checked_key       = best_key_a;
  assign checked_search_id = done_search_id_a;

endmodule
