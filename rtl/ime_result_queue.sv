// ============================================================================
// ime_result_queue.sv : result beats, two-result queue and result port
// ============================================================================

module ime_result_queue
  import ime_pkg::*;
#(
  localparam int SHAPES   = 9,
  localparam int KEY_BITS = 27
)(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      flush,

  // Checked result
  input  logic                                      checked_valid,
  input  logic [SHAPES-1:0][KEY_BITS-1:0]           checked_key,
  input  logic [2:0]                                search_errors,
  input  logic [7:0]                                search_macroblock,
  input  logic [7:0]                                search_row,

  // Result port
  output logic                                      res_valid,
  input  logic                                      res_ready,
  output logic [RESULT_BITS-1:0]                    res_data,

  // Sequencer
  output logic                                      result_done
);

  localparam int ENTRIES     = 2;
  localparam int FIELD_BITS  = RESULT_BITS / 2;
  localparam int LAST_BEAT   = RESULT_BEATS - 1;
  localparam int BEAT_BITS   = $clog2(RESULT_BEATS);

  // Error bits
  localparam int CORRECTED     = 0;
  localparam int UNCORRECTABLE = 1;
  localparam int MISMATCH      = 2;

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [ENTRIES-1:0][SHAPES-1:0][KEY_BITS-1:0]     entry_key;
  logic [ENTRIES-1:0][2:0]                          entry_errors;
  logic [ENTRIES-1:0][7:0]                          entry_macroblock;
  logic [ENTRIES-1:0][7:0]                          entry_row;
  logic [ENTRIES-1:0]                               entry_full;
  logic                                             write_pointer;
  logic                                             read_pointer;
  logic [BEAT_BITS-1:0]                             beat;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                            entry_enable;
    logic                            entry_clk;
    logic [SHAPES-1:0][KEY_BITS-1:0] key;
    logic [2:0]                      errors;
    logic [7:0]                      macroblock;
    logic [7:0]                      row;

    assign entry_enable = (checked_valid && write_pointer == 1'(e)) || !rst_n;

    ime_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key        <= checked_key;
      errors     <= search_errors;
      macroblock <= search_macroblock;
      row        <= search_row;
    end

    assign entry_key[e]        = key;
    assign entry_errors[e]     = errors;
    assign entry_macroblock[e] = macroblock;
    assign entry_row[e]        = row;
  end

  // ==========================================================================
  // Beat formatting
  // ==========================================================================

  logic [SHAPES-1:0][KEY_BITS-1:0]                  head_key;
  logic [2:0]                                       head_errors;
  logic [7:0]                                       head_macroblock;
  logic [7:0]                                       head_row;
  logic [2*RESULT_BEATS-1:0][FIELD_BITS-1:0]        field;
  logic [RESULT_BITS-1:0]                           beat_word;

  assign head_key        = read_pointer ? entry_key[1] : entry_key[0];
  assign head_errors     = read_pointer ? entry_errors[1] : entry_errors[0];
  assign head_macroblock = read_pointer ? entry_macroblock[1] : entry_macroblock[0];
  assign head_row        = read_pointer ? entry_row[1] : entry_row[0];

  assign field[0] = FIELD_BITS'({head_errors[CORRECTED],
                                 head_errors[MISMATCH],
                                 head_errors[UNCORRECTABLE],
                                 head_errors[MISMATCH] || head_errors[UNCORRECTABLE],
                                 head_row,
                                 head_macroblock});

  // Row and column are stored offset by 16 and 32, so inverting their top
  // bit gives v and h in two's complement.
  for (genvar shape = 0; shape < SHAPES; shape++) begin : g_field
    assign field[shape+1] = FIELD_BITS'({~head_key[shape][10],
                                         head_key[shape][9:6],
                                         ~head_key[shape][5],
                                         head_key[shape][4:0],
                                         head_key[shape][26:11]});
  end

  assign beat_word = (beat == 3'd0) ? {field[1], field[0]}
                   : (beat == 3'd1) ? {field[3], field[2]}
                   : (beat == 3'd2) ? {field[5], field[4]}
                   : (beat == 3'd3) ? {field[7], field[6]}
                   :                  {field[9], field[8]};

  // ==========================================================================
  // Result port
  // ==========================================================================

  // res_ready arrives 356 ps into the cycle. It enters only through
  // port_load, the load enable of the port register and the queue state,
  // and every other term comes from registers.
  logic                                             port_last;
  logic                                             port_load;

  assign port_load = !res_valid || res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      res_valid     <= 1'b0;
      port_last     <= 1'b0;
      beat          <= '0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      entry_full    <= '0;
      result_done   <= 1'b0;
    end else begin
      result_done <= res_valid && res_ready && port_last;

      if (port_load) begin
        res_valid <= entry_full[read_pointer];
        port_last <= entry_full[read_pointer] && beat == BEAT_BITS'(LAST_BEAT);
      end

      if (port_load && entry_full[read_pointer]) begin
        if (beat == BEAT_BITS'(LAST_BEAT)) begin
          beat                     <= '0;
          read_pointer             <= !read_pointer;
          entry_full[read_pointer] <= 1'b0;
        end else begin
          beat <= beat + 1'b1;
        end
      end

      if (checked_valid) begin
        write_pointer             <= !write_pointer;
        entry_full[write_pointer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      res_data <= beat_word;
    end
  end

endmodule
