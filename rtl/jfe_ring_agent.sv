// -----------------------------------------------------------------------------
// jfe_ring_agent.sv : core side of the ring crossing
// -----------------------------------------------------------------------------

module jfe_ring_agent (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        req,
  input  logic [7:0]  req_cmd,
  input  logic [31:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic        ring_alive,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        alive,
  output logic        ra_req,
  output logic        ra_we,
  output logic [31:0] ra_addr,
  output logic [31:0] ra_wdata,
  input  logic        ra_ack,
  input  logic [31:0] ra_rdata,
  output logic [2:0]  ring_status,
  input  logic        ring_status_clear_we,
  input  logic [2:0]  ring_status_clear
);

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------
  localparam logic [7:0] CMD_WRITE  = 8'h01;
  localparam logic [7:0] CMD_READ   = 8'h02;
  localparam logic [7:0] CMD_REPORT = 8'h04;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  logic req_sync;
  logic ring_ready;

  jfe_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  jfe_sync u_ring_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_alive),
    .q     (ring_ready)
  );

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKED
  } state_t;

  state_t state;
  logic   armed;
  logic   accept;
  logic   memory_access;
  logic   abandoned;
  logic   report;
  logic   lost;

  // A request counts only after it was seen low since reset or the last
  // transfer, so a level left over from before a core reset is never taken.
  // The low must come through a filled synchronizer: ring_ready rises only
  // once both synchronizers hold samples taken after reset.
  assign accept        = (state == IDLE) & req_sync & armed & ring_ready;
  assign memory_access = (req_cmd == CMD_WRITE) | (req_cmd == CMD_READ);
  assign report        = accept & (req_cmd == CMD_REPORT);
  assign lost          = (state == ACCESS) & ra_ack & (abandoned | ~ring_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (ring_ready & ~req_sync) begin
        alive <= 1'b1;
      end
      if (accept) begin
        armed <= 1'b0;
      end else if (ring_ready & ~req_sync) begin
        armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      ack       <= 1'b0;
      abandoned <= 1'b0;
      ra_req    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            abandoned <= 1'b0;
            if (memory_access) begin
              ra_req <= 1'b1;
              state  <= ACCESS;
            end else begin
              ack   <= 1'b1;
              state <= ACKED;
            end
          end
        end
        ACCESS: begin
          if (!ring_ready) begin
            abandoned <= 1'b1;
          end
          if (ra_ack) begin
            ra_req    <= 1'b0;
            if (lost) begin
              state <= IDLE;
            end else begin
              ack   <= 1'b1;
              state <= ACKED;
            end
          end
        end
        ACKED: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer fields
  // ---------------------------------------------------------------------------
  // The fields load only as a request is accepted, so the gate's enable
  // replaces their hold.
  logic fields_clk;

  jfe_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      ra_we    <= 1'b0;
      ra_addr  <= '0;
      ra_wdata <= '0;
    end else begin
      ra_we    <= (req_cmd == CMD_WRITE);
      ra_addr  <= req_addr;
      ra_wdata <= req_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Read word
  // ---------------------------------------------------------------------------
  // The read word has no reset: a core reset that falls after the access must
  // not clear it while the ring side may still be sampling it under ack.
  logic read_load;
  logic read_clk;

  assign read_load = (state == ACCESS) & ra_ack;

  jfe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ack_rdata <= ra_rdata;
  end

  // ---------------------------------------------------------------------------
  // RING_STATUS
  // ---------------------------------------------------------------------------
  logic [2:0] status_set;
  logic [2:0] status_clear;

  assign status_set   = ({3{report}} & req_wdata[2:0]) | {1'b0, lost, 1'b0};
  assign status_clear = {3{ring_status_clear_we}} & ring_status_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_status <= '0;
    end else begin
      ring_status <= status_set | (ring_status & ~status_clear);
    end
  end

endmodule
