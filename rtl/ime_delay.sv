// ============================================================================
// ime_delay.sv : fixed delay line of registers
// ============================================================================

module ime_delay #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1,
  parameter bit RESET  = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (RESET && !rst_n) begin
      stage <= '0;
    end else begin
      stage[0] <= data_in;
      for (int s = 1; s < STAGES; s++)
        stage[s] <= stage[s-1];
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
