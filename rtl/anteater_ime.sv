// ============================================================================
// anteater_ime.sv : Anteater-IME top level
// ============================================================================

module anteater_ime
  import ime_pkg::*;
(
  // Clocks, resets and scan
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        axi_clk,
  input  logic                        axi_rst_n,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out,

  // Reference refill
  input  logic                        refill_valid,
  output logic                        refill_ready,
  input  logic [REFILL_ADDR_BITS-1:0] refill_addr,
  input  logic [WORD_BITS-1:0]        refill_data,

  // Current macroblock
  input  logic                        mb_valid,
  output logic                        mb_ready,
  input  logic [WORD_BITS-1:0]        mb_data,

  // Results
  output logic                        res_valid,
  input  logic                        res_ready,
  output logic [RESULT_BITS-1:0]      res_data,

  // AXI4-Lite
  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [7:0]                  s_axi_awaddr,
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  input  logic [31:0]                 s_axi_wdata,
  input  logic [3:0]                  s_axi_wstrb,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  output logic [1:0]                  s_axi_bresp,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  input  logic [7:0]                  s_axi_araddr,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,
  output logic [31:0]                 s_axi_rdata,
  output logic [1:0]                  s_axi_rresp,

  // Safety outputs
  output logic                        safety_row_retry,
  output logic                        safety_ecc_corrected,
  output logic                        safety_ecc_uncorrectable,
  output logic                        safety_lockstep_mismatch
);

  localparam int SLICES   = 2 * LANES;
  localparam int SHAPES   = 9;
  localparam int KEY_BITS = 27;

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Refill and sequencer
  logic                                  refill_ready_register;
  logic                                  refill_offer;
  logic [2:0]                            refill_bank;
  logic [BANK_ADDR_BITS-1:0]             refill_bank_addr;
  logic [CODE_BITS-1:0]                  refill_code;
  logic                                  refill_grant;
  logic [STORE_COLUMNS-1:0]              commit_clear;
  logic [STORE_COLUMNS-1:0]              committed;
  logic                                  flush;
  logic                                  discarding;
  logic                                  next_ready;
  logic                                  next_free;

  // Bank access register
  logic [BANKS-1:0]                      bank_enable;
  logic [BANKS-1:0]                      bank_write;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]  bank_addr;
  logic [CODE_BITS-1:0]                  bank_wdata;
  logic [BANKS-1:0][CODE_BITS-1:0]       bank_rdata;

  // Control register
  logic                                  lane_load;
  logic                                  lane_load_stage;
  logic [1:0]                            lane_load_row;
  logic                                  lane_load_half;
  logic [1:0]                            lane_shift;
  logic                                  lane_step_offset;
  logic                                  lane_compute;
  logic                                  lane_swap;
  logic [LANES-1:0][BANKS-1:0]           row_select;
  logic                                  tag_compute;
  logic                                  tag_first;
  logic                                  tag_last;
  logic                                  tag_search_id;
  logic [4:0]                            tag_row;
  logic [5:0]                            tag_column;

  // Lane inputs of both engines, slices a0 to a3 then b0 to b3
  logic [LANES-1:0][CODE_BITS-1:0]       lane_word_a;
  logic [LANES-1:0]                      lane_load_a;
  logic [LANES-1:0]                      lane_load_stage_a;
  logic [LANES-1:0][1:0]                 lane_load_row_a;
  logic [LANES-1:0]                      lane_load_half_a;
  logic [LANES-1:0][1:0]                 lane_shift_a;
  logic [LANES-1:0]                      lane_step_offset_a;
  logic [LANES-1:0]                      lane_compute_a;
  logic [LANES-1:0]                      lane_swap_a;
  logic [LANES-1:0][CODE_BITS-1:0]       lane_word_b;
  logic [LANES-1:0]                      lane_load_b;
  logic [LANES-1:0]                      lane_load_stage_b;
  logic [LANES-1:0][1:0]                 lane_load_row_b;
  logic [LANES-1:0]                      lane_load_half_b;
  logic [LANES-1:0][1:0]                 lane_shift_b;
  logic [LANES-1:0]                      lane_step_offset_b;
  logic [LANES-1:0]                      lane_compute_b;
  logic [LANES-1:0]                      lane_swap_b;
  logic [LANES-1:0]                      lane_cur_load_a;
  logic [1:0]                            lane_cur_row_a;
  logic [WORD_BITS-1:0]                  lane_cur_data_a;
  logic [LANES-1:0]                      lane_cur_load_b;
  logic [1:0]                            lane_cur_row_b;
  logic [WORD_BITS-1:0]                  lane_cur_data_b;

  // Lane outputs
  logic [LANES-1:0][LANE_SUM_BITS-1:0]   lane_sum_a;
  logic [LANES-1:0][LANE_SUM_BITS-1:0]   lane_sum_b;
  logic [LANES-1:0]                      lane_ecc_corrected_a;
  logic [LANES-1:0]                      lane_ecc_uncorrectable_a;
  logic [LANES-1:0]                      lane_ecc_corrected_b;
  logic [LANES-1:0]                      lane_ecc_uncorrectable_b;
  logic                                  ecc_search_id_a;
  logic                                  ecc_search_id_b;
  logic [LANES-1:0]                      ecc_corrected_a;
  logic [LANES-1:0]                      ecc_uncorrectable_a;
  logic [LANES-1:0]                      ecc_uncorrectable_b;

  // Merge tags
  logic                                  tag_a_compute;
  logic                                  tag_a_first;
  logic                                  tag_a_last;
  logic                                  tag_a_search_id;
  logic [4:0]                            tag_a_row;
  logic [5:0]                            tag_a_column;
  logic                                  tag_b_compute;
  logic                                  tag_b_first;
  logic                                  tag_b_last;
  logic                                  tag_b_search_id;
  logic [4:0]                            tag_b_row;
  logic [5:0]                            tag_b_column;

  // Merge, comparison and results
  logic [SHAPES-1:0][KEY_BITS-1:0]       best_key_a;
  logic                                  done_a;
  logic                                  done_search_id_a;
  logic [SHAPES-1:0][KEY_BITS-1:0]       best_key_b;
  logic                                  done_b;
  logic                                  done_search_id_b;
  logic                                  checked_valid;
  logic [SHAPES-1:0][KEY_BITS-1:0]       checked_key;
  logic                                  checked_search_id;
  logic [2:0]                            search_errors;
  logic                                  retry_event;
  logic [7:0]                            search_macroblock;
  logic [7:0]                            search_row;
  logic                                  res_valid_register;
  logic                                  result_done;

  // Registers
  logic                                  phase_toggle;
  logic                                  control_search_enable;
  logic [7:0]                            geometry_macroblocks;
  logic [4:0]                            geometry_first_column;
  logic                                  request_flush;
  logic                                  request_resume;
  logic                                  request_clear_counters;
  logic [3:1]                            request_error_clear;
  logic                                  request_inject_arm;
  logic [7:0]                            request_inject_bit;
  logic                                  request_inject_double;
  logic                                  request_inject_lockstep;
  logic                                  search_enable;
  logic                                  command_flush;
  logic                                  command_resume;
  logic                                  inject_arm;
  logic [7:0]                            inject_bit;
  logic                                  inject_double;
  logic                                  inject_lockstep;
  logic                                  inject_armed_memory;
  logic                                  inject_armed_lockstep;
  logic                                  status_idle;
  logic                                  status_flush_pending;
  logic                                  status_retry;
  logic [7:0]                            position_macroblock;
  logic [7:0]                            position_row;
  logic [4:0]                            position_column;
  logic [3:0]                            error_status;
  logic [15:0]                           corrected_count;
  logic [15:0]                           uncorrectable_count;
  logic [15:0]                           mismatch_count;
  logic [15:0]                           macroblock_count;
  logic                                  mb_ready_register;

  // ==========================================================================
  // Reset register
  // ==========================================================================

  // The reset reaches every clock gate's enable, and the top's gates are
  // clocked ahead of the registers behind them, so that the port's budget left
  // these enables 63 ps short at SS. The port is therefore registered before
  // the top's core-domain units and the slices use it, and the slices, which
  // register it again, still follow the top's units one cycle later. The AXI
  // registers take the port itself, so that their ready outputs are low from
  // the first axi_clk edge that samples it low.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Lane error flags
  // ==========================================================================

  // The slices leave reset one cycle after the top's units. In that cycle a
  // lane can still show a flag of a word loaded before its own reset, so the
  // flags are dropped while this copy of the slices' reset register is low.
  logic slice_reset_n;

  always_ff @(posedge clk) begin
    slice_reset_n <= reset_n;
  end

  assign ecc_corrected_a     = lane_ecc_corrected_a & {LANES{slice_reset_n}};
  assign ecc_uncorrectable_a = lane_ecc_uncorrectable_a & {LANES{slice_reset_n}};
  assign ecc_uncorrectable_b = lane_ecc_uncorrectable_b & {LANES{slice_reset_n}};

  // ==========================================================================
  // Port gating
  // ==========================================================================

  // A synchronous reset clears these registers only at the end of the first
  // cycle in which the reset register reads low, so each is also gated by the
  // port and by the reset register.
  assign refill_ready = refill_ready_register & rst_n & reset_n;
  assign mb_ready     = mb_ready_register & rst_n & reset_n;
  assign res_valid    = res_valid_register & rst_n & reset_n;

  // Top chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;


  // ==========================================================================
  // Refill
  // ==========================================================================

  ime_refill u_refill (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .refill_valid     (refill_valid),
    .refill_ready     (refill_ready_register),
    .refill_addr      (refill_addr),
    .refill_data      (refill_data),
    .flush            (flush),
    .discarding       (discarding),
    .refill_offer     (refill_offer),
    .refill_bank      (refill_bank),
    .refill_bank_addr (refill_bank_addr),
    .refill_code      (refill_code),
    .refill_grant     (refill_grant),
    .commit_clear     (commit_clear),
    .committed        (committed)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  ime_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .search_enable         (search_enable),
    .command_flush         (command_flush),
    .command_resume        (command_resume),
    .geometry_macroblocks  (geometry_macroblocks),
    .geometry_first_column (geometry_first_column),
    .retry_event           (retry_event),
    .result_done           (result_done),
    .checked_search_id     (checked_search_id),
    .refill_offer          (refill_offer),
    .refill_bank           (refill_bank),
    .refill_bank_addr      (refill_bank_addr),
    .refill_code           (refill_code),
    .refill_grant          (refill_grant),
    .committed             (committed),
    .commit_clear          (commit_clear),
    .next_ready            (next_ready),
    .next_free             (next_free),
    .flush                 (flush),
    .discarding            (discarding),
    .bank_enable           (bank_enable),
    .bank_write            (bank_write),
    .bank_addr             (bank_addr),
    .bank_wdata            (bank_wdata),
    .lane_load             (lane_load),
    .lane_load_stage       (lane_load_stage),
    .lane_load_row         (lane_load_row),
    .lane_load_half        (lane_load_half),
    .lane_shift            (lane_shift),
    .lane_step_offset      (lane_step_offset),
    .lane_compute          (lane_compute),
    .lane_swap             (lane_swap),
    .row_select            (row_select),
    .tag_compute           (tag_compute),
    .tag_first             (tag_first),
    .tag_last              (tag_last),
    .tag_search_id         (tag_search_id),
    .tag_row               (tag_row),
    .tag_column            (tag_column),
    .status_idle           (status_idle),
    .status_flush_pending  (status_flush_pending),
    .status_retry          (status_retry),
    .position_macroblock   (position_macroblock),
    .position_row          (position_row),
    .position_column       (position_column),
    .search_macroblock     (search_macroblock),
    .search_row            (search_row)
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  ime_crossbar u_crossbar (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .bank_rdata         (bank_rdata),
    .lane_load          (lane_load),
    .lane_load_stage    (lane_load_stage),
    .lane_load_row      (lane_load_row),
    .lane_load_half     (lane_load_half),
    .lane_shift         (lane_shift),
    .lane_step_offset   (lane_step_offset),
    .lane_compute       (lane_compute),
    .lane_swap          (lane_swap),
    .row_select         (row_select),
    .tag_compute        (tag_compute),
    .tag_first          (tag_first),
    .tag_last           (tag_last),
    .tag_search_id      (tag_search_id),
    .tag_row            (tag_row),
    .tag_column         (tag_column),
    .inject_arm         (inject_arm),
    .inject_bit         (inject_bit),
    .inject_double      (inject_double),
    .inject_lockstep    (inject_lockstep),
    .inject_armed       (inject_armed_memory),
    .lane_word_a        (lane_word_a),
    .lane_load_a        (lane_load_a),
    .lane_load_stage_a  (lane_load_stage_a),
    .lane_load_row_a    (lane_load_row_a),
    .lane_load_half_a   (lane_load_half_a),
    .lane_shift_a       (lane_shift_a),
    .lane_step_offset_a (lane_step_offset_a),
    .lane_compute_a     (lane_compute_a),
    .lane_swap_a        (lane_swap_a),
    .lane_word_b        (lane_word_b),
    .lane_load_b        (lane_load_b),
    .lane_load_stage_b  (lane_load_stage_b),
    .lane_load_row_b    (lane_load_row_b),
    .lane_load_half_b   (lane_load_half_b),
    .lane_shift_b       (lane_shift_b),
    .lane_step_offset_b (lane_step_offset_b),
    .lane_compute_b     (lane_compute_b),
    .lane_swap_b        (lane_swap_b),
    .tag_a_compute      (tag_a_compute),
    .tag_a_first        (tag_a_first),
    .tag_a_last         (tag_a_last),
    .tag_a_search_id    (tag_a_search_id),
    .tag_a_row          (tag_a_row),
    .tag_a_column       (tag_a_column),
    .tag_b_compute      (tag_b_compute),
    .tag_b_first        (tag_b_first),
    .tag_b_last         (tag_b_last),
    .tag_b_search_id    (tag_b_search_id),
    .tag_b_row          (tag_b_row),
    .tag_b_column       (tag_b_column),
    .ecc_search_id_a    (ecc_search_id_a),
    .ecc_search_id_b    (ecc_search_id_b)
  );

  // ==========================================================================
  // Current buffer
  // ==========================================================================

  ime_current_buffer u_current_buffer (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .mb_valid        (mb_valid),
    .mb_ready        (mb_ready_register),
    .mb_data         (mb_data),
    .flush           (flush),
    .discarding      (discarding),
    .next_free       (next_free),
    .next_ready      (next_ready),
    .lane_cur_load_a (lane_cur_load_a),
    .lane_cur_row_a  (lane_cur_row_a),
    .lane_cur_data_a (lane_cur_data_a),
    .lane_cur_load_b (lane_cur_load_b),
    .lane_cur_row_b  (lane_cur_row_b),
    .lane_cur_data_b (lane_cur_data_b)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Slice k holds bank k and is scan chains 4k to 4k + 3
  ime_slice u_slice_a0 (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in[3:0]),
    .scan_out               (scan_out[3:0]),
    .bank_enable            (bank_enable[0]),
    .bank_write             (bank_write[0]),
    .bank_addr              (bank_addr[0]),
    .bank_wdata             (bank_wdata),
    .bank_rdata             (bank_rdata[0]),
    .lane_word              (lane_word_a[0]),
    .lane_load              (lane_load_a[0]),
    .lane_load_stage        (lane_load_stage_a[0]),
    .lane_load_row          (lane_load_row_a[0]),
    .lane_load_half         (lane_load_half_a[0]),
    .lane_shift             (lane_shift_a[0]),
    .lane_step_offset       (lane_step_offset_a[0]),
    .lane_compute           (lane_compute_a[0]),
    .lane_swap              (lane_swap_a[0]),
    .lane_cur_load          (lane_cur_load_a[0]),
    .lane_cur_row           (lane_cur_row_a),
    .lane_cur_data          (lane_cur_data_a),
    .lane_sum               (lane_sum_a[0]),
    .lane_ecc_corrected     (lane_ecc_corrected_a[0]),
    .lane_ecc_uncorrectable (lane_ecc_uncorrectable_a[0])
  );

  ime_slice u_slice_a1 (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in[7:4]),
    .scan_out               (scan_out[7:4]),
    .bank_enable            (bank_enable[1]),
    .bank_write             (bank_write[1]),
    .bank_addr              (bank_addr[1]),
    .bank_wdata             (bank_wdata),
    .bank_rdata             (bank_rdata[1]),
    .lane_word              (lane_word_a[1]),
    .lane_load              (lane_load_a[1]),
    .lane_load_stage        (lane_load_stage_a[1]),
    .lane_load_row          (lane_load_row_a[1]),
    .lane_load_half         (lane_load_half_a[1]),
    .lane_shift             (lane_shift_a[1]),
    .lane_step_offset       (lane_step_offset_a[1]),
    .lane_compute           (lane_compute_a[1]),
    .lane_swap              (lane_swap_a[1]),
    .lane_cur_load          (lane_cur_load_a[1]),
    .lane_cur_row           (lane_cur_row_a),
    .lane_cur_data          (lane_cur_data_a),
    .lane_sum               (lane_sum_a[1]),
    .lane_ecc_corrected     (lane_ecc_corrected_a[1]),
    .lane_ecc_uncorrectable (lane_ecc_uncorrectable_a[1])
  );

  ime_slice u_slice_a2 (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in[11:8]),
    .scan_out               (scan_out[11:8]),
    .bank_enable            (bank_enable[2]),
    .bank_write             (bank_write[2]),
    .bank_addr              (bank_addr[2]),
    .bank_wdata             (bank_wdata),
    .bank_rdata             (bank_rdata[2]),
    .lane_word              (lane_word_a[2]),
    .lane_load              (lane_load_a[2]),
    .lane_load_stage        (lane_load_stage_a[2]),
    .lane_load_row          (lane_load_row_a[2]),
    .lane_load_half         (lane_load_half_a[2]),
    .lane_shift             (lane_shift_a[2]),
    .lane_step_offset       (lane_step_offset_a[2]),
    .lane_compute           (lane_compute_a[2]),
    .lane_swap              (lane_swap_a[2]),
    .lane_cur_load          (lane_cur_load_a[2]),
    .lane_cur_row           (lane_cur_row_a),
    .lane_cur_data          (lane_cur_data_a),
    .lane_sum               (lane_sum_a[2]),
    .lane_ecc_corrected     (lane_ecc_corrected_a[2]),
    .lane_ecc_uncorrectable (lane_ecc_uncorrectable_a[2])
  );

  ime_slice u_slice_a3 (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in[15:12]),
    .scan_out               (scan_out[15:12]),
    .bank_enable            (bank_enable[3]),
    .bank_write             (bank_write[3]),
    .bank_addr              (bank_addr[3]),
    .bank_wdata             (bank_wdata),
    .bank_rdata             (bank_rdata[3]),
    .lane_word              (lane_word_a[3]),
    .lane_load              (lane_load_a[3]),
    .lane_load_stage        (lane_load_stage_a[3]),
    .lane_load_row          (lane_load_row_a[3]),
    .lane_load_half         (lane_load_half_a[3]),
    .lane_shift             (lane_shift_a[3]),
    .lane_step_offset       (lane_step_offset_a[3]),
    .lane_compute           (lane_compute_a[3]),
    .lane_swap              (lane_swap_a[3]),
    .lane_cur_load          (lane_cur_load_a[3]),
    .lane_cur_row           (lane_cur_row_a),
    .lane_cur_data          (lane_cur_data_a),
    .lane_sum               (lane_sum_a[3]),
    .lane_ecc_corrected     (lane_ecc_corrected_a[3]),
    .lane_ecc_uncorrectable (lane_ecc_uncorrectable_a[3])
  );

  ime_slice u_slice_b0 (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in[19:16]),
    .scan_out               (scan_out[19:16]),
    .bank_enable            (bank_enable[4]),
    .bank_write             (bank_write[4]),
    .bank_addr              (bank_addr[4]),
    .bank_wdata             (bank_wdata),
    .bank_rdata             (bank_rdata[4]),
    .lane_word              (lane_word_b[0]),
    .lane_load              (lane_load_b[0]),
    .lane_load_stage        (lane_load_stage_b[0]),
    .lane_load_row          (lane_load_row_b[0]),
    .lane_load_half         (lane_load_half_b[0]),
    .lane_shift             (lane_shift_b[0]),
    .lane_step_offset       (lane_step_offset_b[0]),
    .lane_compute           (lane_compute_b[0]),
    .lane_swap              (lane_swap_b[0]),
    .lane_cur_load          (lane_cur_load_b[0]),
    .lane_cur_row           (lane_cur_row_b),
    .lane_cur_data          (lane_cur_data_b),
    .lane_sum               (lane_sum_b[0]),
    .lane_ecc_corrected     (lane_ecc_corrected_b[0]),
    .lane_ecc_uncorrectable (lane_ecc_uncorrectable_b[0])
  );

  ime_slice u_slice_b1 (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in[23:20]),
    .scan_out               (scan_out[23:20]),
    .bank_enable            (bank_enable[5]),
    .bank_write             (bank_write[5]),
    .bank_addr              (bank_addr[5]),
    .bank_wdata             (bank_wdata),
    .bank_rdata             (bank_rdata[5]),
    .lane_word              (lane_word_b[1]),
    .lane_load              (lane_load_b[1]),
    .lane_load_stage        (lane_load_stage_b[1]),
    .lane_load_row          (lane_load_row_b[1]),
    .lane_load_half         (lane_load_half_b[1]),
    .lane_shift             (lane_shift_b[1]),
    .lane_step_offset       (lane_step_offset_b[1]),
    .lane_compute           (lane_compute_b[1]),
    .lane_swap              (lane_swap_b[1]),
    .lane_cur_load          (lane_cur_load_b[1]),
    .lane_cur_row           (lane_cur_row_b),
    .lane_cur_data          (lane_cur_data_b),
    .lane_sum               (lane_sum_b[1]),
    .lane_ecc_corrected     (lane_ecc_corrected_b[1]),
    .lane_ecc_uncorrectable (lane_ecc_uncorrectable_b[1])
  );

  ime_slice u_slice_b2 (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in[27:24]),
    .scan_out               (scan_out[27:24]),
    .bank_enable            (bank_enable[6]),
    .bank_write             (bank_write[6]),
    .bank_addr              (bank_addr[6]),
    .bank_wdata             (bank_wdata),
    .bank_rdata             (bank_rdata[6]),
    .lane_word              (lane_word_b[2]),
    .lane_load              (lane_load_b[2]),
    .lane_load_stage        (lane_load_stage_b[2]),
    .lane_load_row          (lane_load_row_b[2]),
    .lane_load_half         (lane_load_half_b[2]),
    .lane_shift             (lane_shift_b[2]),
    .lane_step_offset       (lane_step_offset_b[2]),
    .lane_compute           (lane_compute_b[2]),
    .lane_swap              (lane_swap_b[2]),
    .lane_cur_load          (lane_cur_load_b[2]),
    .lane_cur_row           (lane_cur_row_b),
    .lane_cur_data          (lane_cur_data_b),
    .lane_sum               (lane_sum_b[2]),
    .lane_ecc_corrected     (lane_ecc_corrected_b[2]),
    .lane_ecc_uncorrectable (lane_ecc_uncorrectable_b[2])
  );

  ime_slice u_slice_b3 (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in[31:28]),
    .scan_out               (scan_out[31:28]),
    .bank_enable            (bank_enable[7]),
    .bank_write             (bank_write[7]),
    .bank_addr              (bank_addr[7]),
    .bank_wdata             (bank_wdata),
    .bank_rdata             (bank_rdata[7]),
    .lane_word              (lane_word_b[3]),
    .lane_load              (lane_load_b[3]),
    .lane_load_stage        (lane_load_stage_b[3]),
    .lane_load_row          (lane_load_row_b[3]),
    .lane_load_half         (lane_load_half_b[3]),
    .lane_shift             (lane_shift_b[3]),
    .lane_step_offset       (lane_step_offset_b[3]),
    .lane_compute           (lane_compute_b[3]),
    .lane_swap              (lane_swap_b[3]),
    .lane_cur_load          (lane_cur_load_b[3]),
    .lane_cur_row           (lane_cur_row_b),
    .lane_cur_data          (lane_cur_data_b),
    .lane_sum               (lane_sum_b[3]),
    .lane_ecc_corrected     (lane_ecc_corrected_b[3]),
    .lane_ecc_uncorrectable (lane_ecc_uncorrectable_b[3])
  );

  // ==========================================================================
  // Merges
  // ==========================================================================

  ime_merge u_merge_a (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .lane_sum       (lane_sum_a),
    .tag_compute    (tag_a_compute),
    .tag_first      (tag_a_first),
    .tag_last       (tag_a_last),
    .tag_search_id  (tag_a_search_id),
    .tag_row        (tag_a_row),
    .tag_column     (tag_a_column),
    .best_key       (best_key_a),
    .done           (done_a),
    .done_search_id (done_search_id_a)
  );

  ime_merge u_merge_b (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .lane_sum       (lane_sum_b),
    .tag_compute    (tag_b_compute),
    .tag_first      (tag_b_first),
    .tag_last       (tag_b_last),
    .tag_search_id  (tag_b_search_id),
    .tag_row        (tag_b_row),
    .tag_column     (tag_b_column),
    .best_key       (best_key_b),
    .done           (done_b),
    .done_search_id (done_search_id_b)
  );

  // ==========================================================================
  // Comparator
  // ==========================================================================

  ime_comparator u_comparator (
    .clk                      (clk),
    .rst_n                    (reset_n),
    .best_key_a               (best_key_a),
    .done_a                   (done_a),
    .done_search_id_a         (done_search_id_a),
    .best_key_b               (best_key_b),
    .done_b                   (done_b),
    .done_search_id_b         (done_search_id_b),
    .lane_ecc_corrected_a     (ecc_corrected_a),
    .lane_ecc_uncorrectable_a (ecc_uncorrectable_a),
    .lane_ecc_search_id_a     (ecc_search_id_a),
    .lane_ecc_uncorrectable_b (ecc_uncorrectable_b),
    .lane_ecc_search_id_b     (ecc_search_id_b),
    .inject_arm               (inject_arm),
    .inject_lockstep          (inject_lockstep),
    .inject_lockstep_armed    (inject_armed_lockstep),
    .checked_valid            (checked_valid),
    .checked_key              (checked_key),
    .checked_search_id        (checked_search_id),
    .search_errors            (search_errors),
    .retry_event              (retry_event)
  );

  // ==========================================================================
  // Result queue
  // ==========================================================================

  ime_result_queue u_result_queue (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .flush             (flush),
    .checked_valid     (checked_valid),
    .checked_key       (checked_key),
    .search_errors     (search_errors),
    .search_macroblock (search_macroblock),
    .search_row        (search_row),
    .res_valid         (res_valid_register),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .result_done       (result_done)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  ime_axi_registers u_axi_registers (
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
    .s_axi_wstrb             (s_axi_wstrb),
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
    .status_idle             (status_idle),
    .status_flush_pending    (status_flush_pending),
    .discarding              (discarding),
    .inject_armed_memory     (inject_armed_memory),
    .inject_armed_lockstep   (inject_armed_lockstep),
    .error_status            (error_status),
    .corrected_count         (corrected_count),
    .uncorrectable_count     (uncorrectable_count),
    .mismatch_count          (mismatch_count),
    .macroblock_count        (macroblock_count),
    .position_macroblock     (position_macroblock),
    .position_row            (position_row),
    .position_column         (position_column)
  );

  ime_core_registers u_core_registers (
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
    .lane_ecc_corrected       (ecc_corrected_a),
    .lane_ecc_uncorrectable   (ecc_uncorrectable_a),
    .lane_ecc_uncorrectable_b (ecc_uncorrectable_b),
    .search_errors_valid      (checked_valid),
    .search_mismatch          (search_errors[2]),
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

endmodule
