// -----------------------------------------------------------------------------
// jfe_trap_unit.sv : Java mode, handler lookup and trap registers
// -----------------------------------------------------------------------------

module jfe_trap_unit (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        core_running,
  input  logic        java_enter,
  output logic        java_mode,
  input  logic        fd_trap,
  input  logic [12:0] fd_trap_pc,
  input  logic [31:0] fd_trap_bytes,
  input  logic [12:0] fd_trap_next_pc,
  output logic        ht_req,
  output logic [7:0]  ht_addr,
  input  logic        ht_gnt,
  input  logic        ht_rvalid,
  input  logic [15:0] ht_rdata,
  output logic        trap_redirect,
  output logic [15:0] trap_handler_pc,
  output logic        trap_busy,
  input  logic        id_native_first,
  output logic [12:0] trap_pc,
  output logic [31:0] trap_bytes,
  output logic [12:0] trap_next_pc,
  output logic [15:0] trap_cycles,
  input  logic        counters_clear
);

  // ---------------------------------------------------------------------------
  // Trap sequence
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    TRAP_IDLE    = 2'd0,
    TRAP_REQUEST = 2'd1,
    TRAP_LOOKUP  = 2'd2
  } trap_state_t;

  trap_state_t state;
  logic        measuring;
  logic [15:0] elapsed;

  // The lookup leaves in the trap cycle itself, so the handler table read
  // overlaps the decision.
  assign ht_req          = fd_trap | (state == TRAP_REQUEST);
  assign ht_addr         = fd_trap ? fd_trap_bytes[7:0] : trap_bytes[7:0];
  assign trap_redirect   = (state == TRAP_LOOKUP) & ht_rvalid;
  assign trap_handler_pc = ht_rdata;
  assign trap_busy       = state != TRAP_IDLE;

  // A stop waits for the lookup, so the reset to idle acts only on a core
  // that is already stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TRAP_IDLE;
    end else if (~core_running) begin
      state <= TRAP_IDLE;
    end else begin
      case (state)
        TRAP_IDLE: begin
          if (fd_trap)
            state <= ht_gnt ? TRAP_LOOKUP : TRAP_REQUEST;
        end
        TRAP_REQUEST: begin
          if (ht_gnt)
            state <= TRAP_LOOKUP;
        end
        default: begin
          if (ht_rvalid)
            state <= TRAP_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Java mode
  // ---------------------------------------------------------------------------
  // A trap or a stop leaves Java mode; the queue then drops its bytes. A
  // resume in Java mode enters in the cycle its write leaves MEM, while RUN
  // is still 0, so the entry comes first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      java_mode <= 1'b0;
    else if (java_enter)
      java_mode <= 1'b1;
    else if (fd_trap | ~core_running)
      java_mode <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Trap information registers
  // ---------------------------------------------------------------------------
  // The trap request does not depend on the issue decision, and it already
  // drives the handler table's enable, which the macro samples earlier than
  // this gate does.
  logic information_clk;

  jfe_clock_gate u_gate_information (
    .clk         (clk),
    .enable      (fd_trap),
    .test_enable (test_enable),
    .gated_clk   (information_clk)
  );

  always_ff @(posedge information_clk or negedge rst_n) begin
    if (!rst_n) begin
      trap_pc      <= '0;
      trap_bytes   <= '0;
      trap_next_pc <= '0;
    end else begin
      trap_pc      <= fd_trap_pc;
      trap_bytes   <= fd_trap_bytes;
      trap_next_pc <= fd_trap_next_pc;
    end
  end

  // ---------------------------------------------------------------------------
  // Trap latency
  // ---------------------------------------------------------------------------
  // The trap cycle counts as one, the cycle the handler's first instruction
  // sits in ID is the last one counted. A stop waits for the entry, so only
  // a core reset cuts a trap short.
  logic elapsed_enable;
  logic elapsed_clk;
  logic elapsed_full;

  assign elapsed_enable = fd_trap | measuring;
  assign elapsed_full   = &elapsed;

  jfe_clock_gate u_gate_elapsed (
    .clk         (clk),
    .enable      (elapsed_enable),
    .test_enable (test_enable),
    .gated_clk   (elapsed_clk)
  );

  always_ff @(posedge elapsed_clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      elapsed   <= '0;
    end else if (fd_trap) begin
      measuring <= 1'b1;
      elapsed   <= 16'd1;
    end else if (~core_running) begin
      measuring <= 1'b0;
    end else if (id_native_first) begin
      measuring <= 1'b0;
    end else begin
      elapsed <= elapsed + {15'd0, ~elapsed_full};
    end
  end

  // Latency of the last trap
  logic cycles_enable;
  logic cycles_clk;

  assign cycles_enable = counters_clear | (measuring & id_native_first);

  jfe_clock_gate u_gate_cycles (
    .clk         (clk),
    .enable      (cycles_enable),
    .test_enable (test_enable),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      trap_cycles <= '0;
    end else if (counters_clear) begin
      trap_cycles <= '0;
    end else begin
      trap_cycles <= elapsed + 16'd1;
    end
  end

endmodule
