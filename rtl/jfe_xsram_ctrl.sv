// -----------------------------------------------------------------------------
// jfe_xsram_ctrl.sv : 16-bit SDR external SRAM port
// -----------------------------------------------------------------------------

module jfe_xsram_ctrl (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        xs_req,
  input  logic        xs_we,
  input  logic [1:0]  xs_size,
  input  logic [17:0] xs_addr,
  input  logic [31:0] xs_wdata,
  output logic        xs_ready,
  output logic [31:0] xs_rdata,
  output logic [16:0] sram_addr,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  output logic [1:0]  sram_bw_n,
  output logic [15:0] sram_dq_out,
  output logic [15:0] sram_dq_oe,
  input  logic [15:0] sram_dq_in
);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    UPPER,
    WRITE_LAST,
    READ_WAIT1,
    READ_WAIT2,
    READ_LOWER,
    READ_LAST
  } state_t;

  state_t state;
  state_t state_next;

  logic word;
  logic start;

  assign word  = (xs_size == 2'd2);
  assign start = (state == IDLE) & xs_req;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (xs_req) begin
          if (word) begin
            state_next = UPPER;
          end else if (xs_we) begin
            state_next = WRITE_LAST;
          end else begin
            state_next = READ_WAIT1;
          end
        end
      end
      UPPER: begin
        if (xs_we) begin
          state_next = IDLE;
        end else begin
          state_next = READ_WAIT2;
        end
      end
      WRITE_LAST: state_next = IDLE;
      READ_WAIT1: state_next = READ_WAIT2;
      READ_WAIT2: state_next = word ? READ_LOWER : READ_LAST;
      READ_LOWER: state_next = READ_LAST;
      READ_LAST:  state_next = IDLE;
      default:    state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer fields
  // ---------------------------------------------------------------------------
  logic        transfer;
  logic        second;
  logic [16:0] transfer_addr;
  logic [1:0]  transfer_bw_n;
  logic [15:0] transfer_data;

  assign transfer = start | (state == UPPER);
  assign second   = (state == UPPER);

  always_comb begin
    transfer_addr = xs_addr[17:1];
    transfer_data = xs_addr[1] ? xs_wdata[31:16] : xs_wdata[15:0];
    transfer_bw_n = 2'b00;
    if (word) begin
      transfer_addr = {xs_addr[17:2], second};
      transfer_data = second ? xs_wdata[31:16] : xs_wdata[15:0];
    end
    if (xs_size == 2'd0) begin
      transfer_bw_n = xs_addr[0] ? 2'b01 : 2'b10;
    end
  end

  // ---------------------------------------------------------------------------
  // Pad registers
  // ---------------------------------------------------------------------------
  logic        ce_n_q;
  logic        we_n_q;
  logic        oe_n_q;
  logic [1:0]  bw_n_q;
  logic [16:0] addr_q;
  logic [15:0] dq_out_q;
  logic [15:0] dq_oe_q;
  logic [15:0] dq_in_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ce_n_q   <= 1'b1;
      we_n_q   <= 1'b1;
      oe_n_q   <= 1'b1;
      bw_n_q   <= 2'b11;
      addr_q   <= '0;
      dq_out_q <= '0;
      dq_oe_q  <= '0;
    end else begin
      ce_n_q  <= ~transfer;
      we_n_q  <= ~(transfer & xs_we);
      oe_n_q  <= ~(transfer & ~xs_we);
      dq_oe_q <= {16{transfer & xs_we}};
      if (transfer) begin
        addr_q   <= transfer_addr;
        bw_n_q   <= transfer_bw_n;
        dq_out_q <= transfer_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dq_in_q <= '0;
    end else begin
      dq_in_q <= sram_dq_in;
    end
  end

  // Test mode acts after the registers, so shifted data never turns the
  // scan-in pads into outputs or enables the external SRAM. The data drivers
  // leave the bus with the strobes, on the core reset's edge, so no write
  // cycle reaches the SRAM without its data.
  assign sram_ce_n   = ce_n_q | test_mode;
  assign sram_we_n   = we_n_q | test_mode;
  assign sram_oe_n   = oe_n_q | test_mode;
  assign sram_dq_oe  = dq_oe_q & {16{~test_mode}};
  assign sram_addr   = addr_q;
  assign sram_bw_n   = bw_n_q;
  assign sram_dq_out = dq_out_q;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // The lower half-word is away from the pads, so it alone of the port's
  // registers takes a gate. Its enable replaces the hold.
  logic        lower_load;
  logic        lower_clk;
  logic [15:0] lower_q;

  assign lower_load = (state == READ_LOWER);

  jfe_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (lower_load),
    .test_enable (test_enable),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge lower_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_q <= '0;
    end else begin
      lower_q <= dq_in_q;
    end
  end

  // A half or byte read returns its half-word in both lanes
  assign xs_rdata = word ? {dq_in_q, lower_q} : {dq_in_q, dq_in_q};
  // Stores complete as their last half-word goes to the pad registers
  assign xs_ready = ((state == UPPER) & xs_we) | (state == WRITE_LAST) | (state == READ_LAST);

endmodule
