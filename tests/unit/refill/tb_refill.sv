// ============================================================================
// tb_refill.sv : refill buffer, encoder and column commit unit test
// ============================================================================

module tb_refill;
  import ime_pkg::*;

  // ==========================================================================
  // Clock, reset and device under test
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #444 clk = ~clk;

  logic                          refill_valid = 1'b0;
  logic                          refill_ready_register;
  logic                          refill_ready;
  logic [REFILL_ADDR_BITS-1:0]   refill_addr  = '0;
  logic [WORD_BITS-1:0]          refill_data  = '0;
  logic                          flush        = 1'b0;
  logic                          discarding   = 1'b0;
  logic                          refill_offer;
  logic [2:0]                    refill_bank;
  logic [BANK_ADDR_BITS-1:0]     refill_bank_addr;
  logic [CODE_BITS-1:0]          refill_code;
  logic                          refill_grant;
  logic [STORE_COLUMNS-1:0]      commit_clear = '0;
  logic [STORE_COLUMNS-1:0]      committed;
  logic                          grant_enable = 1'b0;

  // The port gating of the top
  assign refill_ready = refill_ready_register & rst_n;
  assign refill_grant = refill_offer & grant_enable;

  ime_refill u_refill (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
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
  // Reference model
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // Two (72,64) extended Hamming words per stored word
  function automatic logic [CODE_BITS-1:0] encode(input logic [WORD_BITS-1:0] data);
    logic [15:0] check;
    check = '0;
    for (int word = 0; word < 2; word++) begin
      logic [7:0] bits;
      int         position;
      bits     = '0;
      position = 1;
      for (int d = 0; d < 64; d++) begin
        while ((position & (position - 1)) == 0) position++;
        for (int j = 0; j < 7; j++) begin
          if (position[j]) bits[j] ^= data[64 * word + d];
        end
        position++;
      end
      bits[7] = ^{data[64 * word +: 64], bits[6:0]};
      check[8 * word +: 8] = bits;
    end
    return {check, data};
  endfunction

  logic [REFILL_ADDR_BITS+WORD_BITS-1:0] beats[$];
  logic [STORE_COLUMNS-1:0]              model_committed = '0;
  int                                    accepted = 0;
  int                                    written  = 0;
  int                                    dropped  = 0;

  always @(posedge clk) begin
    logic [REFILL_ADDR_BITS-1:0] address;
    logic [WORD_BITS-1:0]        data;
    logic [4:0]                  column;
    logic [5:0]                  row;
    logic [STORE_COLUMNS-1:0]    set_mask;

    set_mask = '0;
    if (rst_n) begin
      // Offer and the head beat
      if (beats.size() != 0) begin
        {address, data} = beats[0];
        column = address[10:6];
        row    = address[5:0];
        if (refill_offer !== !model_committed[column]) fail("refill_offer differs from the model");
        if (refill_offer) begin
          if (refill_bank !== {column[0], row[3:2]}) fail("refill_bank differs from the model");
          if (refill_bank_addr !== {column[4:1], row[5:4], row[1:0]}) fail("refill_bank_addr differs from the model");
          if (refill_code !== encode(data)) fail("refill_code differs from the model");
        end
        if (refill_grant && !flush) begin
          void'(beats.pop_front());
          written++;
          if (address[11]) set_mask[column] = 1'b1;
        end
      end else if (refill_offer) begin
        fail("refill_offer with an empty buffer");
      end

      // Accepted beats
      if (refill_valid && refill_ready) begin
        if (discarding || flush) begin
          dropped++;
        end else begin
          beats.push_back({refill_addr, refill_data});
          accepted++;
        end
      end

      if (flush) begin
        beats.delete();
        model_committed = '0;
      end else begin
        model_committed = (model_committed & ~commit_clear) | set_mask;
      end
    end else begin
      beats.delete();
      model_committed = '0;
    end
  end

  always @(negedge clk) begin
    if (rst_n && committed !== model_committed) fail("committed differs from the model");
    if (!rst_n && refill_ready) fail("refill_ready high in reset");
    if (rst_n && refill_ready !== (beats.size() < 2)) fail("refill_ready differs from a free entry");
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Random traffic within a few columns, with commit beats and clears
  task automatic traffic(input int count, input int valid_percent, input int grant_percent);
    for (int i = 0; i < count; i++) begin
      refill_valid = ($urandom_range(99) < valid_percent);
      refill_addr  = {($urandom_range(7) == 0), 5'($urandom_range(3)), 6'($urandom_range(63))};
      refill_data  = {$urandom, $urandom, $urandom, $urandom};
      grant_enable = ($urandom_range(99) < grant_percent);
      commit_clear = ($urandom_range(5) == 0) ? 32'($urandom_range(15)) : '0;
      @(posedge clk);
      if (refill_valid && !refill_ready) begin
        // The beat stays offered until it is taken
        while (!refill_ready) begin
          #1;
          grant_enable = ($urandom_range(99) < grant_percent);
          commit_clear = ($urandom_range(3) == 0) ? 32'hF : '0;
          @(posedge clk);
        end
      end
      #1;
    end
    refill_valid = 1'b0;
    commit_clear = '0;
  endtask

  initial begin
    // Reset with a beat waiting
    refill_valid = 1'b1;
    refill_addr  = 12'h0_41;
    refill_data  = 128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978;
    cycles(4);
    rst_n = 1'b1;

    // Two beats fill the buffer while nothing is granted
    @(posedge clk);
    if (!refill_ready) fail("no beat accepted in the first cycle after reset");
    #1;
    refill_addr = 12'h0_42;
    cycles(1);
    refill_addr = 12'h0_43;
    cycles(3);
    refill_valid = 1'b0;
    if (refill_ready) fail("refill_ready high with both entries full");
    grant_enable = 1'b1;
    cycles(4);
    grant_enable = 1'b0;
    if (written != 2) fail($sformatf("%0d beats written, expected 2", written));

    // A commit beat, then a write into the committed column is held
    refill_valid = 1'b1;
    refill_addr  = {1'b1, 5'd2, 6'd47};
    cycles(1);
    refill_addr  = {1'b0, 5'd2, 6'd3};
    cycles(1);
    refill_valid = 1'b0;
    grant_enable = 1'b1;
    cycles(6);
    if (written != 3) fail("write into a committed column not held");
    commit_clear = 32'h4;
    cycles(1);
    commit_clear = '0;
    cycles(2);
    if (written != 4) fail("held write not released by the commit clear");

    // A commit set wins over a clear of the same column
    refill_valid = 1'b1;
    refill_addr  = {1'b1, 5'd9, 6'd0};
    cycles(1);
    refill_valid = 1'b0;
    commit_clear = 32'h200;
    cycles(1);
    commit_clear = '0;
    if (!committed[9]) fail("commit clear won over a commit write");

    // Sustained traffic, one beat per cycle
    grant_enable = 1'b1;
    refill_valid = 1'b1;
    for (int i = 0; i < 64; i++) begin
      refill_addr = {1'b0, 5'd20, 6'(i)};
      refill_data = {4{32'(i)}};
      @(posedge clk);
      if (!refill_ready) fail("refill_ready low in sustained traffic");
      #1;
    end
    refill_valid = 1'b0;
    cycles(4);

    // Flush empties the buffer and clears every commit, then beats are dropped
    grant_enable = 1'b0;
    refill_valid = 1'b1;
    refill_addr  = 12'h0_80;
    cycles(2);
    flush = 1'b1;
    cycles(1);
    flush = 1'b0;
    discarding = 1'b1;
    cycles(6);
    if (!refill_ready) fail("refill_ready low while discarding");
    refill_valid = 1'b0;
    discarding = 1'b0;
    grant_enable = 1'b1;
    cycles(3);

    // Random traffic
    traffic(4000, 70, 60);
    traffic(4000, 90, 30);
    grant_enable = 1'b1;
    commit_clear = '1;
    cycles(1);
    commit_clear = '0;
    cycles(8);

    // Reset in mid-traffic with a beat waiting
    refill_valid = 1'b1;
    grant_enable = 1'b0;
    cycles(3);
    rst_n = 1'b0;
    cycles(3);
    rst_n = 1'b1;
    cycles(2);
    refill_valid = 1'b0;
    grant_enable = 1'b1;
    cycles(4);

    if (beats.size() != 0) fail("beats left in the buffer");
    if (errors == 0) begin
      $display("PASS tb_refill: %0d accepted, %0d written, %0d dropped", accepted, written, dropped);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_refill: %0d errors", errors);
    end
  end

endmodule
