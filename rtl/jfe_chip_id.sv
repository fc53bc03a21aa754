// -----------------------------------------------------------------------------
// jfe_chip_id.sv : chip identification word from tie cells
// -----------------------------------------------------------------------------

module jfe_chip_id #(
  parameter logic [15:0] PART      = 16'h4A46,
  parameter logic [7:0]  BASE_REV  = 8'h05,
  parameter logic [7:0]  METAL_REV = 8'h00
) (
  output logic [31:0] id
);

  localparam logic [23:0] FIXED = {PART, BASE_REV};

  // Part number and base-layer revision
  for (genvar i = 0; i < 24; i++) begin : g_fixed
    if (FIXED[i]) begin : g_high
      (* keep *) sg13g2_tiehi u_tie (
        .L_HI (id[i + 8])
      );
    end else begin : g_low
      (* keep *) sg13g2_tielo u_tie (
        .L_LO (id[i + 8])
      );
    end
  end

  // Metal revision
  // Each bit has both tie cells side by side, so that a metal-only change
  // moves its net from one to the other.
  for (genvar i = 0; i < 8; i++) begin : g_metal
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_tie_high (
      .L_HI (high)
    );

    (* keep *) sg13g2_tielo u_tie_low (
      .L_LO (low)
    );

    if (METAL_REV[i]) begin : g_high
      assign id[i] = high;
    end else begin : g_low
      assign id[i] = low;
    end
  end

endmodule
