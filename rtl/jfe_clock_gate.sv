// -----------------------------------------------------------------------------
// jfe_clock_gate.sv : latch-based clock gate cell wrapper
// -----------------------------------------------------------------------------

module jfe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The test enable is taken ahead of the cell's latch, so in scan shift the
  // gate input is a constant 1 and the case analysis removes every
  // functional enable path from the shift timing.
  logic gate_enable;

  assign gate_enable = enable | test_enable;

  sg13g2_lgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_enable),
    .GCLK (gated_clk)
  );

endmodule
