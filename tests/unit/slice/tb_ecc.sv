// ============================================================================
// tb_ecc.sv : check-bit encoder and decoder unit test
// ============================================================================

module tb_ecc;
  import ime_pkg::*;

  localparam int RANDOM_WORDS = 400;
  localparam int SINGLE_WORDS = 24;
  localparam int DOUBLE_PAIRS = 4000;
  localparam int TRIPLE_FLIPS = 4000;

  logic [WORD_BITS-1:0] data;
  logic [CODE_BITS-1:0] code;
  logic [CODE_BITS-1:0] received;
  logic [WORD_BITS-1:0] decoded;
  logic                 corrected;
  logic                 uncorrectable;
  int                   checks = 0;
  int                   errors = 0;

  ime_ecc_encode u_encode (
    .data (data),
    .code (code)
  );

  ime_ecc_decode u_decode (
    .code          (received),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // ==========================================================================
  // Behavioral code
  // ==========================================================================

  `include "ecc_model.svh"

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic expect_decode(input string                label,
                               input logic [WORD_BITS-1:0] want_data,
                               input logic                 want_corrected,
                               input logic                 want_uncorrectable);
    #1;
    checks++;
    if (decoded !== want_data || corrected !== want_corrected || uncorrectable !== want_uncorrectable) begin
      errors++;
      if (errors <= 10)
        $display("FAIL %s: code %h data %h c %b u %b, expected data %h c %b u %b",
                 label, received, decoded, corrected, uncorrectable,
                 want_data, want_corrected, want_uncorrectable);
    end
  endtask

  task automatic expect_code(input string label, input logic [CODE_BITS-1:0] want);
    #1;
    checks++;
    if (code !== want) begin
      errors++;
      if (errors <= 10)
        $display("FAIL %s: data %h code %h, expected %h", label, data, code, want);
    end
  endtask

  function automatic logic [WORD_BITS-1:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Random bit of code word w: one of its 64 data bits or 8 check bits
  function automatic int code_word_bit(int w);
    int index;
    index = int'($urandom_range(71));
    return index < 64 ? 64*w + index : WORD_BITS + 8*w + index - 64;
  endfunction

  initial begin
    logic [WORD_BITS-1:0] value;
    logic [WORD_BITS-1:0] want_data;
    logic                 want_single;
    logic                 want_double;
    int                   first;
    int                   second;
    int                   third;

    // Check bytes given by the reference model
    data = {64'hDEADBEEFCAFEF00D, 64'h0123456789ABCDEF};
    expect_code("reference model word", {16'hB89C, data});
    data = {64'h8000000000000000, 64'h0000000000000001};
    expect_code("reference model end bits", {16'hC783, data});
    data = {64'hFFFFFFFFFFFFFFFF, 64'h0000000000000000};
    expect_code("reference model ones", {16'hFF00, data});

    // Clean words
    for (int n = 0; n < RANDOM_WORDS; n++) begin
      data = random_word();
      expect_code("encode", model_encode(data));
      received = code;
      expect_decode("clean", data, 1'b0, 1'b0);
    end

    // Every single-bit error
    for (int n = 0; n < SINGLE_WORDS; n++) begin
      value = n == 0 ? '0 : n == 1 ? '1 : random_word();
      data  = value;
      #1;
      for (int b = 0; b < CODE_BITS; b++) begin
        received    = code;
        received[b] = !received[b];
        expect_decode($sformatf("single bit %0d", b), value, 1'b1, 1'b0);
      end
    end

    // Double errors within one code word, and one error in each code word
    for (int n = 0; n < DOUBLE_PAIRS; n++) begin
      value = random_word();
      data  = value;
      #1;
      received = code;
      if (n % 4 == 3) begin
        first  = code_word_bit(0);
        second = code_word_bit(1);
        received[first]  = !received[first];
        received[second] = !received[second];
        expect_decode($sformatf("one in each word %0d %0d", first, second), value, 1'b1, 1'b0);
      end else begin
        first = code_word_bit(n % 2);
        do
          second = code_word_bit(n % 2);
        while (second == first);
        received[first]  = !received[first];
        received[second] = !received[second];
        expect_decode($sformatf("double %0d %0d", first, second), received[WORD_BITS-1:0], 1'b0, 1'b1);
      end
    end

    // Syndrome beyond position 71 with odd parity: data bits at positions 65
    // and 9 and check bit 7 give syndrome 72. The word passes as read.
    value = random_word();
    data  = value;
    #1;
    received = code;
    received[57]  = !received[57];
    received[4]   = !received[4];
    received[135] = !received[135];
    expect_decode("syndrome 72", received[WORD_BITS-1:0], 1'b1, 1'b0);

    // Triple errors against the outcome table
    for (int n = 0; n < TRIPLE_FLIPS; n++) begin
      value = random_word();
      data  = value;
      #1;
      received = code;
      first  = code_word_bit(n % 2);
      second = code_word_bit(n % 2);
      third  = code_word_bit(n % 2);
      received[first]  = !received[first];
      received[second] = !received[second];
      received[third]  = !received[third];
      model_decode(received, want_data, want_single, want_double);
      expect_decode($sformatf("triple %0d %0d %0d", first, second, third), want_data, want_single, want_double);
    end

    if (errors == 0)
      $display("PASS tb_ecc: %0d checks", checks);
    else
      $fatal(1, "FAIL tb_ecc: %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
