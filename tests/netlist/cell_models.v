// -----------------------------------------------------------------------------
// cell_models.v : simulation models of cells that Liberty leaves out
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Clock gate of the macros and the register banks: the enable is
// latched while the clock is low
module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = GATE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Scan clock gate: the latch takes the enable or the scan enable
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Delay cell of the shift stagger: seven make one 2.5 ns step at the typical corner
module sg13g2_dlygate4sd3_1 (
  input  A,
  output X
);

  assign #0.357 X = A;

endmodule

// Clock multiplexer of the clock wrappers with a delay of its own while
// skew_on is set. The scan bench sets it in shift, so that the ring branch
// lags the core branch and a chain crossing between them is a hold race that
// only a lockup latch holds. Capture runs without it, as the cells have no
// clock-to-output delay that would cover the skew.
module clock_mux_delayed (
  input  A0,
  input  A1,
  input  S,
  output X
);

  bit  skew_on = 1'b0;
  wire selected;
  wire delayed;

  assign selected   = S ? A1 : A0;
  assign #0.2 delayed = selected;
  assign X          = skew_on ? delayed : selected;

endmodule
