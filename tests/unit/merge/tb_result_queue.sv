// ============================================================================
// tb_result_queue.sv : result queue formatting and back-pressure test
// ============================================================================

`timescale 1ns/1ps

module tb_result_queue;
  import ime_pkg::*;

  localparam int SHAPES   = 9;
  localparam int KEY_BITS = 27;
  localparam int RESULTS  = 200;

  typedef logic [SHAPES-1:0][KEY_BITS-1:0] keys_t;

  // ==========================================================================
  // Clock, reset and unit under test
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.444 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 100000) begin
      $display("FAIL tb_result_queue: time-out at cycle %0d", cycle);
      $finish;
    end
  end

  logic                   flush = 1'b0;
  logic                   checked_valid = 1'b0;
  keys_t                  checked_key;
  logic [2:0]             search_errors;
  logic [7:0]             search_macroblock;
  logic [7:0]             search_row;
  logic                   res_valid;
  logic                   res_ready = 1'b0;
  logic [RESULT_BITS-1:0] res_data;
  logic                   result_done;

  ime_result_queue u_result_queue (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .flush(flush),
    .checked_valid(checked_valid), .checked_key(checked_key), .search_errors(search_errors),
    .search_macroblock(search_macroblock), .search_row(search_row),
    .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data), .result_done(result_done)
  );

  // ==========================================================================
  // Reference beats
  // ==========================================================================

  logic [RESULT_BITS-1:0] expected_beats[$];

  function automatic logic [31:0] shape_field(input logic [KEY_BITS-1:0] key);
    logic [5:0] h;
    logic [4:0] v;
    h = 6'(int'(key[5:0]) - 32);
    v = 5'(int'(key[10:6]) - 16);
    return {5'b0, v, h, key[26:11]};
  endfunction

  task automatic push_result();
    logic [31:0] header;
    checked_valid     = 1'b1;
    search_errors     = 3'($urandom);
    search_macroblock = 8'($urandom);
    search_row        = 8'($urandom);
    for (int shape = 0; shape < SHAPES; shape++) begin
      checked_key[shape] = KEY_BITS'($urandom);
    end
    header = {12'b0, search_errors[0], search_errors[2], search_errors[1],
              search_errors[1] | search_errors[2], search_row, search_macroblock};
    expected_beats.push_back({shape_field(checked_key[0]), header});
    for (int b = 1; b < RESULT_BEATS; b++) begin
      expected_beats.push_back({shape_field(checked_key[2*b]), shape_field(checked_key[2*b-1])});
    end
  endtask

  // ==========================================================================
  // Sequencer and receiver
  // ==========================================================================

  // The sequencer starts a search only while fewer than two results are
  // outstanding. The receiver's ready follows the phase of the test.
  int   outstanding  = 0;
  int   pushed       = 0;
  int   delivered    = 0;
  int   beats_taken  = 0;
  int   beats_checked = 0;
  int   ready_mode   = 0;
  int   push_percent = 30;
  int   push_limit   = 2;
  logic held_valid   = 1'b0;
  logic [RESULT_BITS-1:0] held_data;
  logic done_due     = 1'b0;

  always @(negedge clk) begin
    checked_valid = 1'b0;

    if (!rst_n || flush) begin
      held_valid = 1'b0;
      done_due   = 1'b0;
    end else begin
      // Holding while not ready
      if (held_valid && (!res_valid || res_data !== held_data)) begin
        $display("FAIL cycle %0d: beat changed while res_ready was low", cycle);
        errors++;
      end

      if (result_done != done_due) begin
        $display("FAIL cycle %0d: result_done %b, expected %b", cycle, result_done, done_due);
        errors++;
      end
      if (result_done) begin
        outstanding--;
        delivered++;
      end

      case (ready_mode)
        0:       res_ready = 1'b1;
        1:       res_ready = 1'($urandom_range(1));
        default: res_ready = (cycle % 29) > 21;
      endcase

      done_due = 1'b0;
      if (res_valid && res_ready) begin
        if (expected_beats.size() == 0) begin
          $display("FAIL cycle %0d: unexpected beat %h", cycle, res_data);
          errors++;
        end else begin
          if (res_data !== expected_beats[0]) begin
            $display("FAIL cycle %0d: beat %h, expected %h", cycle, res_data, expected_beats[0]);
            errors++;
          end
          void'(expected_beats.pop_front());
          beats_checked++;
          beats_taken++;
          done_due = (beats_taken % RESULT_BEATS == 0);
        end
      end
      held_valid = res_valid && !res_ready;
      held_data  = res_data;

      if (outstanding < 2 && pushed < push_limit && $urandom_range(99) < push_percent) begin
        push_result();
        outstanding++;
        pushed++;
      end
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  int first_valid;
  int last_valid;
  int valid_run;

  initial begin
    void'($urandom(5));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Two results back to back leave in ten consecutive cycles
    push_percent = 100;
    valid_run    = 0;
    first_valid  = -1;
    while (delivered < 2) begin
      @(negedge clk);
      if (res_valid) begin
        valid_run++;
        if (first_valid < 0) begin
          first_valid = cycle;
        end
        last_valid = cycle;
      end
    end
    if (valid_run != 2 * RESULT_BEATS || last_valid - first_valid + 1 != valid_run) begin
      $display("FAIL two queued results took %0d valid cycles over %0d", valid_run, last_valid - first_valid + 1);
      errors++;
    end

    // Random ready, then long stalls
    push_percent = 30;
    push_limit   = RESULTS;
    ready_mode   = 1;
    wait (pushed == RESULTS / 2);
    ready_mode   = 2;
    wait (pushed == RESULTS);
    wait (delivered == RESULTS);
    if (expected_beats.size() != 0) begin
      $display("FAIL %0d beats left", expected_beats.size());
      errors++;
    end

    // Flush and reset in mid-result empty the queue
    ready_mode   = 3;
    push_percent = 100;
    push_limit   = RESULTS + 2;
    wait (pushed == RESULTS + 2);
    push_percent = 0;
    repeat (6) @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    expected_beats.delete();
    outstanding = 0;
    @(negedge clk);
    if (res_valid) begin
      $display("FAIL res_valid after flush");
      errors++;
    end

    ready_mode   = 0;
    push_percent = 100;
    push_limit   = RESULTS + 3;
    wait (pushed == RESULTS + 3);
    push_percent = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    expected_beats.delete();
    outstanding = 0;
    delivered = 0;
    beats_taken = 0;
    @(negedge clk);
    if (res_valid) begin
      $display("FAIL res_valid after reset");
      errors++;
    end

    // The queue works again from its first entry
    push_percent = 100;
    push_limit   = RESULTS + 4;
    wait (delivered == 1);
    repeat (4) @(negedge clk);

    if (errors == 0) begin
      $display("PASS tb_result_queue: %0d results, %0d beats checked", pushed, beats_checked);
    end else begin
      $display("FAIL tb_result_queue: %0d errors", errors);
    end
    $finish;
  end

endmodule
