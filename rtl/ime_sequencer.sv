// ============================================================================
// ime_sequencer.sv : search schedule, bank access and row control
// ============================================================================

module ime_sequencer
  import ime_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Control
  input  logic                                      search_enable,
  input  logic                                      command_flush,
  input  logic                                      command_resume,
  input  logic [7:0]                                geometry_macroblocks,
  input  logic [4:0]                                geometry_first_column,
  input  logic                                      retry_event,
  input  logic                                      result_done,
  input  logic                                      checked_search_id,

  // Refill
  input  logic                                      refill_offer,
  input  logic [2:0]                                refill_bank,
  input  logic [BANK_ADDR_BITS-1:0]                 refill_bank_addr,
  input  logic [CODE_BITS-1:0]                      refill_code,
  output logic                                      refill_grant,
  input  logic [STORE_COLUMNS-1:0]                  committed,
  output logic [STORE_COLUMNS-1:0]                  commit_clear,

  // Current buffer
  input  logic                                      next_ready,
  output logic                                      next_free,

  // Flush and discard
  output logic                                      flush,
  output logic                                      discarding,

  // Bank access register
  output logic [BANKS-1:0]                          bank_enable,
  output logic [BANKS-1:0]                          bank_write,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0]      bank_addr,
  output logic [CODE_BITS-1:0]                      bank_wdata,

  // Control register
  output logic                                      lane_load,
  output logic                                      lane_load_stage,
  output logic [1:0]                                lane_load_row,
  output logic                                      lane_load_half,
  output logic [1:0]                                lane_shift,
  output logic                                      lane_step_offset,
  output logic                                      lane_compute,
  output logic                                      lane_swap,
  output logic [LANES-1:0][BANKS-1:0]               row_select,
  output logic                                      tag_compute,
  output logic                                      tag_first,
  output logic                                      tag_last,
  output logic                                      tag_search_id,
  output logic [4:0]                                tag_row,
  output logic [5:0]                                tag_column,

  // Status
  output logic                                      status_idle,
  output logic                                      status_flush_pending,
  output logic                                      status_retry,
  output logic [7:0]                                position_macroblock,
  output logic [7:0]                                position_row,
  output logic [4:0]                                position_column,
  output logic [7:0]                                search_macroblock,
  output logic [7:0]                                search_row
);

  // ==========================================================================
  // Schedule counters
  // ==========================================================================

  logic                        running;
  logic [1:0]                  strip;
  logic                        filling;
  logic [6:0]                  count;
  logic                        start_allowed;
  logic                        start;
  logic                        issue;
  logic                        last_entry;
  logic                        search_id;
  logic                        search_id_next;

  assign start          = start_allowed & ~running & ~retry_event;
  assign issue          = running | start;
  assign last_entry     = running & (strip == 2'd3) & ~filling & (count == 7'd127);
  assign search_id_next = search_id ^ start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      strip     <= 2'd0;
      filling   <= 1'b1;
      count     <= 7'd0;
      search_id <= 1'b0;
    end else begin
      search_id <= search_id_next;
      if (issue) begin
        running <= ~last_entry;
        count   <= count + 7'd1;
        if (filling && count == 7'd7) begin
          filling <= 1'b0;
          count   <= 7'd0;
        end
        if (!filling && count == 7'd127) begin
          filling <= 1'b1;
          strip   <= strip + 2'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Position and row geometry
  // ==========================================================================

  logic [7:0]                  active_macroblocks;
  logic [7:0]                  next_macroblock;
  logic [7:0]                  next_row;
  logic [4:0]                  next_column;
  logic [4:0]                  run_column;
  logic [STORE_COLUMNS-1:0]    run_clear_mask;
  logic                        row_last;
  logic [STORE_COLUMNS-1:0]    start_clear_mask;
  logic                        flush_due;

  assign row_last = (next_macroblock == active_macroblocks - 8'd1);

  // Columns whose commit ends with this search
  always_comb begin
    for (int j = 0; j < STORE_COLUMNS; j++) begin
      logic [4:0] distance;
      distance            = 5'(j) - next_column;
      start_clear_mask[j] = row_last ? (distance < 5'(WINDOW_COLUMNS)) : (distance == 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_due) begin
      active_macroblocks <= geometry_macroblocks;
      next_macroblock    <= 8'd0;
      next_row           <= 8'd0;
      next_column        <= geometry_first_column;
    end else if (start) begin
      if (row_last) begin
        active_macroblocks <= geometry_macroblocks;
        next_macroblock    <= 8'd0;
        next_row           <= next_row + 8'd1;
        next_column        <= geometry_first_column;
      end else begin
        next_macroblock    <= next_macroblock + 8'd1;
        next_column        <= next_column + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      run_column     <= next_column;
      run_clear_mask <= start_clear_mask;
    end
  end

  // Position of each outstanding search, by search_id, for the result header
  logic [1:0][7:0]             record_macroblock;
  logic [1:0][7:0]             record_row;

  always_ff @(posedge clk) begin
    if (start) begin
      record_macroblock[search_id_next] <= next_macroblock;
      record_row[search_id_next]        <= next_row;
    end
  end

  assign search_macroblock = record_macroblock[checked_search_id];
  assign search_row        = record_row[checked_search_id];

  assign position_macroblock = next_macroblock;
  assign position_row        = next_row;
  assign position_column     = next_column;

  // ==========================================================================
  // Flush, discard, retry and outstanding results
  // ==========================================================================

  logic [1:0]                  outstanding;
  logic [1:0]                  outstanding_next;
  logic                        flush_pending;
  logic                        flush_pending_next;
  logic                        discarding_next;
  logic                        retry;
  logic                        retry_next;

  assign outstanding_next   = outstanding + 2'(start) - 2'(result_done);
  assign flush_due          = flush_pending & (outstanding == 2'd0) & ~start;
  assign flush_pending_next = (flush_pending & ~flush_due) | command_flush;
  assign discarding_next    = (discarding & ~command_resume) | flush_due;
  assign retry_next         = (retry & ~flush_due) | retry_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding   <= 2'd0;
      flush_pending <= 1'b0;
      discarding    <= 1'b0;
      retry         <= 1'b0;
      flush         <= 1'b0;
    end else begin
      outstanding   <= outstanding_next;
      flush_pending <= flush_pending_next;
      discarding    <= discarding_next;
      retry         <= retry_next;
      flush         <= flush_due;
    end
  end

  assign status_idle          = (outstanding == 2'd0);
  assign status_flush_pending = flush_pending;
  assign status_retry         = retry;

  // ==========================================================================
  // Search start
  // ==========================================================================

  // A commit that the running search will clear, or that is being cleared,
  // must not count towards the next window. Otherwise a row change onto
  // overlapping columns could start on the old row's pixels.
  logic [STORE_COLUMNS-1:0]    usable;
  logic                        window_ready;

  assign usable = committed & ~commit_clear & ~(running ? run_clear_mask : '0);

  always_comb begin
    window_ready = 1'b1;
    for (int j = 0; j < WINDOW_COLUMNS; j++)
      window_ready = window_ready & usable[5'(next_column + 5'(j))];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_allowed <= 1'b0;
    else
      start_allowed <= window_ready
                     & next_ready
                     & (outstanding_next != 2'd2)
                     & search_enable
                     & ~retry_next
                     & ~flush_pending_next
                     & ~discarding_next;
  end

  // Swap has reached engine B's control register
  logic [5:0]                  swap_delay;

  always_ff @(posedge clk) begin
    if (!rst_n)
      swap_delay <= '0;
    else
      swap_delay <= {swap_delay[4:0], start};
  end

  assign next_free = swap_delay[5];

  // ==========================================================================
  // Entry decode
  // ==========================================================================

  logic [4:0]                  step_row;
  logic [1:0]                  step_k;
  logic                        fill_entry;
  logic                        compute_entry;
  logic                        read_entry;
  logic [5:0]                  read_row;
  logic [4:0]                  read_column;
  logic [4:0]                  window_column;

  assign step_row      = count[6:2];
  assign step_k        = count[1:0];
  assign fill_entry    = issue & filling;
  assign compute_entry = issue & ~filling;
  assign read_entry    = fill_entry | (compute_entry & ~step_k[1] & (step_row != 5'd31));
  assign read_row      = filling ? {4'd0, count[2:1]} : ({1'b0, step_row} + 6'd4);
  assign window_column = running ? run_column : next_column;
  assign read_column   = window_column + 5'(strip) + 5'(count[0]);

  // Bank reads of the entry
  logic [BANKS-1:0]                      read_bank;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]  read_addr;
  logic [LANES-1:0][BANKS-1:0]           select_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] group;
      logic [1:0] row_high;
      group        = 2'(b);
      row_high     = read_row[5:4] + 2'(group < read_row[3:2]);
      read_bank[b] = read_entry & (read_column[0] == b[2]);
      read_addr[b] = {read_column[4:1], row_high, read_row[1:0]};
    end
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] lane_bank;
      lane_bank      = {read_column[0], read_row[3:2] + 2'(i)};
      select_next[i] = BANKS'(1) << lane_bank;
    end
  end

  // Refill write in a free bank
  logic [BANKS-1:0]            write_bank;

  assign refill_grant = rst_n & ~flush & refill_offer & ~read_bank[refill_bank];

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      write_bank[b] = refill_grant & (refill_bank == 3'(b));
  end

  // ==========================================================================
  // Bank access register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      bank_enable <= read_bank | write_bank;
      bank_write  <= write_bank;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      bank_addr[b] <= write_bank[b] ? refill_bank_addr : read_addr[b];
    bank_wdata <= refill_code;
  end

  // ==========================================================================
  // Control register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_load        <= 1'b0;
      lane_shift       <= 2'd0;
      lane_step_offset <= 1'b0;
      lane_compute     <= 1'b0;
      lane_swap        <= 1'b0;
      tag_compute      <= 1'b0;
      tag_first        <= 1'b0;
      tag_last         <= 1'b0;
      commit_clear     <= '0;
    end else begin
      lane_load        <= read_entry;
      lane_step_offset <= compute_entry & (step_k == 2'd3) & ~step_row[0];
      lane_compute     <= compute_entry;
      lane_swap        <= start;
      tag_compute      <= compute_entry;
      tag_first        <= compute_entry & (strip == 2'd0) & (count == 7'd0);
      tag_last         <= last_entry;
      if (!compute_entry)
        lane_shift <= 2'd0;
      else if (step_k != 2'd3)
        lane_shift <= step_row[0] ? 2'd2 : 2'd1;
      else
        lane_shift <= (step_row != 5'd31) ? 2'd3 : 2'd0;
      if (last_entry)
        commit_clear <= run_clear_mask;
      else if (flush_due)
        commit_clear <= '1;
      else
        commit_clear <= '0;
    end
  end

  always_ff @(posedge clk) begin
    lane_load_stage <= ~filling;
    lane_load_row   <= count[2:1];
    lane_load_half  <= count[0];
    row_select      <= select_next;
    tag_search_id   <= search_id_next;
    tag_row         <= step_row;
    tag_column      <= {strip, step_row[0] ? ~step_k : step_k, 2'b00};
  end

endmodule
