// ============================================================================
// ime_bank.sv : reference bank of pixel and check-bit SRAMs
// ============================================================================

module ime_bank
  import ime_pkg::*;
(
  input  logic                      clk,
  input  logic                      ce,
  input  logic                      we,
  input  logic [BANK_ADDR_BITS-1:0] addr,
  input  logic [CODE_BITS-1:0]      wdata,
  output logic [CODE_BITS-1:0]      rdata
);

  localparam int CHECK_MACRO_BITS = 32;

  logic [CHECK_MACRO_BITS-1:0] check_wdata;
  logic [CHECK_MACRO_BITS-1:0] check_rdata;

  // Pixels
  fakeram_256x128 u_pixels (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[WORD_BITS-1:0]),
    .rd_out  (rdata[WORD_BITS-1:0])
  );

  // Check bits
  // The upper 16 bits of the check-bit macro are spare and always written as
  // zero.
  assign check_wdata = {{(CHECK_MACRO_BITS - CHECK_BITS){1'b0}}, wdata[CODE_BITS-1:WORD_BITS]};

  fakeram7_256x32 u_check (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (check_wdata),
    .rd_out  (check_rdata)
  );

  assign rdata[CODE_BITS-1:WORD_BITS] = check_rdata[CHECK_BITS-1:0];

endmodule
