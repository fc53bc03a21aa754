// -----------------------------------------------------------------------------
// jfe_regfile.sv : 31 x 32 register file with write-through
// -----------------------------------------------------------------------------

module jfe_regfile (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic [4:0]  read_addr_a,
  output logic [31:0] read_data_a,
  input  logic [4:0]  read_addr_b,
  output logic [31:0] read_data_b,
  input  logic        write_enable,
  input  logic [4:0]  write_addr,
  input  logic [31:0] write_data
);

  // ---------------------------------------------------------------------------
  // Storage, x1 to x31, one clock gate per register
  // ---------------------------------------------------------------------------
  // The gate opens only for the register that WB writes, so its enable takes
  // the place of the hold multiplexer.
  logic [31:1][31:0] regs;

  for (genvar r = 1; r < 32; r++) begin : g_reg
    logic write_select;
    logic reg_clk;

    assign write_select = write_enable && write_addr == 5'(r);

    jfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select),
      .test_enable (test_enable),
      .gated_clk   (reg_clk)
    );

    always_ff @(posedge reg_clk or negedge rst_n) begin
      if (!rst_n) begin
        regs[r] <= '0;
      end else begin
        regs[r] <= write_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------
  // A write in WB is passed straight to a read of the same register in ID.
  logic hit_a;
  logic hit_b;

  assign hit_a = write_enable && write_addr == read_addr_a;
  assign hit_b = write_enable && write_addr == read_addr_b;

  always_comb begin
    if (read_addr_a == 5'd0) begin
      read_data_a = '0;
    end else if (hit_a) begin
      read_data_a = write_data;
    end else begin
      read_data_a = regs[read_addr_a];
    end
  end

  always_comb begin
    if (read_addr_b == 5'd0) begin
      read_data_b = '0;
    end else if (hit_b) begin
      read_data_b = write_data;
    end else begin
      read_data_b = regs[read_addr_b];
    end
  end

endmodule
