// ============================================================================
// icg_model.sv : behavioral clock gate for local RTL simulation
// ============================================================================

// Sign-off brings its own model of kit cells, so this file stays out of the
// design's file list and serves only local testbench builds.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
