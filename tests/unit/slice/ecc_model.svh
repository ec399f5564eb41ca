// ============================================================================
// ecc_model.svh : behavioral check-bit code for the unit tests
// ============================================================================

// Positions are counted here again, without the package functions, so that
// the test does not share the design's own table.
function automatic int position_of(int data_bit);
  int count;
  count = 0;
  for (int p = 1; p < 72; p++) begin
    if ($countones(p) != 1) begin
      if (count == data_bit)
        return p;
      count++;
    end
  end
  return 0;
endfunction

function automatic logic [7:0] model_check(logic [63:0] word);
  logic [7:0] check;
  check = '0;
  for (int d = 0; d < 64; d++)
    if (word[d])
      check[6:0] = check[6:0] ^ 7'(position_of(d));
  check[7] = ^{word, check[6:0]};
  return check;
endfunction

function automatic logic [CODE_BITS-1:0] model_encode(logic [WORD_BITS-1:0] value);
  return {model_check(value[127:64]), model_check(value[63:0]), value};
endfunction

// Outcome table of the decoder, one code word
task automatic model_decode_word(input  logic [63:0] word,
                                 input  logic [7:0]  check,
                                 output logic [63:0] result,
                                 output logic        single,
                                 output logic        double);
  logic [6:0] syndrome;
  logic       parity;
  syndrome = model_check(word)[6:0] ^ check[6:0];
  parity   = ^{word, check};
  result   = word;
  single   = parity;
  double   = !parity && syndrome != 0;
  if (parity) begin
    for (int d = 0; d < 64; d++)
      if (position_of(d) == int'(syndrome))
        result[d] = !result[d];
  end
endtask

task automatic model_decode(input  logic [CODE_BITS-1:0] word,
                            output logic [WORD_BITS-1:0] result,
                            output logic                 single,
                            output logic                 double);
  logic [63:0] low;
  logic [63:0] high;
  logic        low_single;
  logic        high_single;
  logic        low_double;
  logic        high_double;
  model_decode_word(word[63:0], word[135:128], low, low_single, low_double);
  model_decode_word(word[127:64], word[143:136], high, high_single, high_double);
  result = {high, low};
  single = low_single | high_single;
  double = low_double | high_double;
endtask
