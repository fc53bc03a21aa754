// -----------------------------------------------------------------------------
// jfe_clock_reset.sv : clock roots, shift stagger and reset synchronizers
// -----------------------------------------------------------------------------

module jfe_clock_reset (
  input  logic       clk_pad,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_n_pad,
  input  logic       ring_clk_pad,
  input  logic       ring_rst_n_pad,
  output logic [3:0] group_clk,
  output logic       macro_clk,
  output logic       ring_root,
  output logic       core_rst_n,
  output logic       ring_rst_n,
  output logic       test_enable
);

  // ---------------------------------------------------------------------------
  // Core clock
  // ---------------------------------------------------------------------------
  logic core_clk;

  jfe_clock_mux u_core_mux (
    .clk0    (clk_pad),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  // ---------------------------------------------------------------------------
  // Shift stagger
  // ---------------------------------------------------------------------------
  localparam int STEP_STAGES = 7;

  logic [3:0] test_clk_delayed;

  assign test_clk_delayed[0] = test_clk;

  for (genvar g = 1; g < 4; g++) begin : g_step
    jfe_clock_delay #(
      .STAGES (STEP_STAGES)
    ) u_delay (
      .clk_in  (test_clk_delayed[g-1]),
      .clk_out (test_clk_delayed[g])
    );
  end

  // The select changes on the falling edge of the latest test clock, taken
  // ahead of the multiplexers, so both inputs of every multiplexer are low.
  logic shift_request;
  logic stagger_sel;

  assign shift_request = test_mode & scan_en;
  assign test_enable   = shift_request;

  always_ff @(negedge test_clk_delayed[3] or negedge test_mode) begin
    if (!test_mode) begin
      stagger_sel <= 1'b0;
    end else begin
      stagger_sel <= shift_request;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift-group roots
  // ---------------------------------------------------------------------------
  for (genvar g = 0; g < 4; g++) begin : g_group
    jfe_clock_mux u_mux (
      .clk0    (core_clk),
      .clk1    (test_clk_delayed[g]),
      .select  (stagger_sel),
      .clk_out (group_clk[g])
    );
  end

  // ---------------------------------------------------------------------------
  // Macro clock, branched ahead of the group roots
  // ---------------------------------------------------------------------------
  // The macros stay unclocked in shift, so this gate's test input is tied
  // inactive.
  logic macro_enable;

  assign macro_enable = ~shift_request;

  jfe_clock_gate u_macro_gate (
    .clk         (core_clk),
    .enable      (macro_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  // ---------------------------------------------------------------------------
  // Ring clock
  // ---------------------------------------------------------------------------
  jfe_clock_mux u_ring_mux (
    .clk0    (ring_clk_pad),
    .clk1    (group_clk[0]),
    .select  (test_mode),
    .clk_out (ring_root)
  );

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  jfe_reset_sync u_core_reset (
    .clk       (group_clk[0]),
    .rst_n_pad (rst_n_pad),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  jfe_reset_sync u_ring_reset (
    .clk       (ring_root),
    .rst_n_pad (ring_rst_n_pad),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

endmodule
