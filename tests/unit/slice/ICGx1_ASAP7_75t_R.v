// ============================================================================
// ICGx1_ASAP7_75t_R.v : behavioral clock gate for unit simulation
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // Enable latch, open while the clock is low
  always @(*) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
