// -----------------------------------------------------------------------------
// jfe_native_fetch.sv : native instruction fetch from the code banks
// -----------------------------------------------------------------------------

module jfe_native_fetch (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,

  // Control
  input  logic        start,
  input  logic [31:0] boot_pc,
  input  logic        stop,
  input  logic        trap_redirect,
  input  logic [15:0] trap_handler_pc,
  input  logic        branch_redirect,
  input  logic [31:0] branch_target,

  // Instruction to ID
  output logic        id_valid,
  output logic [31:0] id_instr,
  output logic [31:0] id_pc,
  input  logic        id_take,
  output logic        id_native_first,

  // Data access to the code banks
  input  logic        code_req,
  input  logic        code_we,
  input  logic [10:0] code_addr,
  input  logic [31:0] code_wdata,
  input  logic [31:0] code_wmask,
  output logic [31:0] code_rdata,

  // Code banks
  output logic [1:0]  native_en,
  output logic        native_we,
  output logic [9:0]  native_addr,
  output logic [31:0] native_wdata,
  output logic [31:0] native_wmask,
  input  logic [31:0] native_rdata0,
  input  logic [31:0] native_rdata1
);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  // pc_read is the address the banks read this cycle (read_valid), or the one
  // still to be read. The fetch register takes the bank output after every
  // read, so an instruction that ID cannot take moves to the hold register,
  // and the word behind it is read again until ID has room.
  logic        active;
  logic [31:0] pc_read;
  logic        read_valid;
  logic        bank_q;
  logic [31:0] fetch_instr;
  logic [31:0] fetch_pc;
  logic        fetch_valid;
  logic [31:0] hold_instr;
  logic [31:0] hold_pc;
  logic        hold_valid;
  logic        await_first;

  // ---------------------------------------------------------------------------
  // Next PC
  // ---------------------------------------------------------------------------
  logic        redirect;
  logic [31:0] redirect_pc;
  logic        kill;
  logic        active_next;
  logic        hold_next;
  logic [31:0] pc_sequential;
  logic [31:0] pc_next;

  assign redirect = start | trap_redirect | branch_redirect;
  assign kill     = stop | redirect;

  always_comb begin
    if (start) begin
      redirect_pc = boot_pc;
    end else if (trap_redirect) begin
      redirect_pc = {16'd0, trap_handler_pc};
    end else begin
      redirect_pc = branch_target;
    end
  end

  assign active_next   = ~stop & (start | trap_redirect | active);
  assign hold_next     = ~kill & ~id_take & (hold_valid | fetch_valid);
  assign pc_sequential = pc_read + 32'd4;

  always_comb begin
    if (redirect) begin
      pc_next = redirect_pc;
    end else if (read_valid && !hold_next) begin
      pc_next = pc_sequential;
    end else begin
      pc_next = pc_read;
    end
  end

  // ---------------------------------------------------------------------------
  // Code bank port
  // ---------------------------------------------------------------------------
  // A load or store from the memory stage takes the banks and the fetch waits.
  // While ID stalls with the hold register full, the fetch would read the word
  // that the last cycle read, so the bank stays disabled and keeps that word
  // on its output, and the fetch register keeps it too.
  logic [10:0] bank_addr;
  logic        bank_access;
  logic        read_again;

  assign bank_addr   = code_req ? code_addr : pc_next[12:2];
  assign read_again  = read_valid & hold_next & ~code_req;
  assign bank_access = code_req | (active_next & ~read_again);

  assign native_en[0] = bank_access & ~bank_addr[10];
  assign native_en[1] = bank_access & bank_addr[10];
  assign native_we    = code_req & code_we;
  assign native_addr  = bank_addr[9:0];
  assign native_wdata = code_wdata;
  assign native_wmask = code_wmask;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  logic bank_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      read_valid  <= 1'b0;
      bank_q      <= 1'b0;
      bank_read   <= 1'b0;
      fetch_valid <= 1'b0;
      hold_valid  <= 1'b0;
      await_first <= 1'b0;
    end else begin
      active      <= active_next;
      read_valid  <= active_next & ~code_req;
      bank_q      <= bank_addr[10];
      bank_read   <= bank_access;
      fetch_valid <= read_valid & ~kill;
      hold_valid  <= hold_next;
      if (trap_redirect) begin
        await_first <= 1'b1;
      end else if (id_valid) begin
        await_first <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read address
  // ---------------------------------------------------------------------------
  // The address moves only on a redirect or after a read, so it holds while
  // the fetch is idle in Java mode.
  logic pc_enable;
  logic pc_clk;

  assign pc_enable = redirect | read_valid;

  jfe_clock_gate u_gate_pc (
    .clk         (clk),
    .enable      (pc_enable),
    .test_enable (test_enable),
    .gated_clk   (pc_clk)
  );

  always_ff @(posedge pc_clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_read <= '0;
    end else begin
      pc_read <= pc_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch register
  // ---------------------------------------------------------------------------
  // Loads in the cycle after any access to the banks, a fetch or a load or
  // store from the memory stage.
  logic fetch_clk;

  jfe_clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (bank_read),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_instr <= '0;
      fetch_pc    <= '0;
    end else begin
      fetch_instr <= bank_q ? native_rdata1 : native_rdata0;
      fetch_pc    <= pc_read;
    end
  end

  // ---------------------------------------------------------------------------
  // Hold register
  // ---------------------------------------------------------------------------
  // Takes the fetched instruction that ID does not take. The enable leaves
  // out the kill, so a killed instruction may load it behind a cleared valid
  // bit.
  logic hold_enable;
  logic hold_clk;

  assign hold_enable = fetch_valid & ~hold_valid & ~id_take;

  jfe_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_instr <= '0;
      hold_pc    <= '0;
    end else begin
      hold_instr <= fetch_instr;
      hold_pc    <= fetch_pc;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign id_valid        = hold_valid | fetch_valid;
  assign id_instr        = hold_valid ? hold_instr : fetch_instr;
  assign id_pc           = hold_valid ? hold_pc : fetch_pc;
  assign id_native_first = await_first & id_valid;
  assign code_rdata      = fetch_instr;

endmodule
