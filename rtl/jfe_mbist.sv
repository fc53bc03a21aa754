// -----------------------------------------------------------------------------
// jfe_mbist.sv : March C- memory BIST over the macro BIST ports
// -----------------------------------------------------------------------------

module jfe_mbist (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [7:0]  fail_mask,
  output logic        bist_en,
  output logic [7:0]  bist_men,
  output logic [7:0]  bist_wen,
  output logic [7:0]  bist_ren,
  output logic [9:0]  bist_addr,
  output logic [31:0] bist_wdata,
  input  logic [31:0] rdata0,
  input  logic [31:0] rdata1,
  input  logic [31:0] rdata2,
  input  logic [31:0] rdata3,
  input  logic [31:0] rdata4,
  input  logic [31:0] rdata5,
  input  logic [31:0] rdata6,
  input  logic [15:0] rdata7
);

  // ---------------------------------------------------------------------------
  // March C- elements
  // ---------------------------------------------------------------------------
  //   0  up    w0
  //   1  up    r0 w1
  //   2  up    r1 w0
  //   3  down  r0 w1
  //   4  down  r1 w0
  //   5  up    r0
  localparam int LAST_ELEMENT = 5;

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [9:0] address;
  logic       second_op;
  logic [2:0] drain;

  logic       descending;
  logic       has_read;
  logic       has_write;
  logic       read_value;
  logic       write_value;
  logic       op_read;
  logic       op_write;
  logic       last_op;
  logic       last_address;

  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign has_read     = (element != 3'd0);
  assign has_write    = (element != 3'(LAST_ELEMENT));
  assign read_value   = (element == 3'd2) | (element == 3'd4);
  assign write_value  = (element == 3'd1) | (element == 3'd3);
  assign op_read      = has_read & ~second_op;
  assign op_write     = has_write & (second_op | ~has_read);
  assign last_op      = ~(has_read & has_write) | second_op;
  assign last_address = descending ? (address == 10'd0) : (address == 10'd1023);

  // ---------------------------------------------------------------------------
  // Engine clock gate
  // ---------------------------------------------------------------------------
  // The engine is clocked from the start write until the edge that returns it
  // to IDLE. LEAVE drains the read check first, so once the gate closes every
  // register already holds what its input gives in IDLE.
  logic engine_enable;
  logic engine_clk;

  assign engine_enable = start | busy;

  jfe_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  // The macros take no access in the cycle before and after A_BIST_EN
  // changes, so ENTER and LEAVE hold the enable with every macro idle.
  // The clock reaches IDLE only with a start, which replaces its hold.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      element   <= '0;
      address   <= '0;
      second_op <= 1'b0;
      drain     <= '0;
      done      <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          state     <= ENTER;
          element   <= '0;
          address   <= '0;
          second_op <= 1'b0;
          done      <= 1'b0;
        end
        ENTER: begin
          state <= MARCH;
        end
        MARCH: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 10'd1 : address + 10'd1;
            end else if (element != 3'(LAST_ELEMENT)) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
            end else begin
              state <= LEAVE;
              drain <= 3'd4;
            end
          end
        end
        LEAVE: begin
          drain <= drain - 3'd1;
          if (drain == 3'd1) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // ---------------------------------------------------------------------------
  // Macro port registers
  // ---------------------------------------------------------------------------
  localparam logic [7:0] FULL_SIZE = 8'b0011_1111;

  logic [7:0] in_range;
  logic       issue;

  // Macros 6 (512 words) and 7 (256 words) sit out the upper addresses
  assign in_range = FULL_SIZE
                  | {~(address[9] | address[8]), ~address[9], 6'd0};
  assign issue    = (state == MARCH);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      bist_men   <= '0;
      bist_wen   <= '0;
      bist_ren   <= '0;
      bist_addr  <= '0;
      bist_wdata <= '0;
    end else begin
      bist_en    <= (state == ENTER) | (state == MARCH) | ((state == LEAVE) & (drain != 3'd1));
      bist_men   <= {8{issue}} & in_range;
      bist_wen   <= {8{issue & op_write}} & in_range;
      bist_ren   <= {8{issue & op_read}} & in_range;
      bist_addr  <= address;
      bist_wdata <= {32{write_value}};
    end
  end

  // ---------------------------------------------------------------------------
  // Read check
  // ---------------------------------------------------------------------------
  // Read data is registered before the compare: the 1024x32 macros leave
  // too little of the cycle after their access time for the reduction.
  logic [7:0]  check_mask   [3];
  logic        check_value  [3];
  logic [31:0] captured     [7];
  logic [15:0] captured_handler;
  logic [7:0]  mismatch;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        check_mask[s]  <= '0;
        check_value[s] <= 1'b0;
      end
    end else begin
      check_mask[0]  <= {8{issue & op_read}} & in_range;
      check_value[0] <= read_value;
      for (int s = 1; s < 3; s++) begin
        check_mask[s]  <= check_mask[s-1];
        check_value[s] <= check_value[s-1];
      end
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 7; k++) begin
        captured[k] <= '0;
      end
      captured_handler <= '0;
    end else begin
      captured[0] <= rdata0;
      captured[1] <= rdata1;
      captured[2] <= rdata2;
      captured[3] <= rdata3;
      captured[4] <= rdata4;
      captured[5] <= rdata5;
      captured[6] <= rdata6;
      captured_handler <= rdata7;
    end
  end

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      mismatch[k] = check_mask[2][k] & (captured[k] != {32{check_value[2]}});
    end
    mismatch[7] = check_mask[2][7] & (captured_handler != {16{check_value[2]}});
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_mask <= '0;
    end else if (state == IDLE) begin
      fail_mask <= '0;
    end else begin
      fail_mask <= fail_mask | mismatch;
    end
  end

  assign fail = (fail_mask != '0);

endmodule
