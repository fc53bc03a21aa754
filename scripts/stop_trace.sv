// -----------------------------------------------------------------------------
// stop_trace.sv : trap-path cycle of each ring stop
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module jfe_stop_trace;

  // Cycles of the core clock since power-up
  int cycle = 0;

  always @(posedge jfe_stop_tb.dut.u_core.core_clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Signals of the design
  // ---------------------------------------------------------------------------
  wire        ra_req         = jfe_stop_tb.dut.u_core.u_memory_stage.ra_req;
  wire        ra_we          = jfe_stop_tb.dut.u_core.u_memory_stage.ra_we;
  wire [31:0] ra_addr        = jfe_stop_tb.dut.u_core.u_memory_stage.ra_addr;
  wire [31:0] ra_wdata       = jfe_stop_tb.dut.u_core.u_memory_stage.ra_wdata;
  wire        ring_insert    = jfe_stop_tb.dut.u_core.u_memory_stage.ring_insert;
  wire        ring_stop      = jfe_stop_tb.dut.u_core.u_memory_stage.ring_stop;
  wire        stop_taken     = jfe_stop_tb.dut.u_core.u_memory_stage.stop_taken;
  wire        stop_requested = jfe_stop_tb.dut.u_core.u_memory_stage.stop_requested;
  wire        m_valid        = jfe_stop_tb.dut.u_core.u_memory_stage.m_valid;
  wire        mem_stall      = jfe_stop_tb.dut.u_core.u_memory_stage.mem_stall;
  wire        ex_valid       = jfe_stop_tb.dut.u_core.u_memory_stage.ex_valid;
  wire        m_ring         = jfe_stop_tb.dut.u_core.u_memory_stage.m_ring;
  wire [2:0]  m_region       = jfe_stop_tb.dut.u_core.u_memory_stage.m_region;
  wire        fd_trap        = jfe_stop_tb.dut.u_core.u_fold_decoder.fd_trap;
  wire [12:0] window_pc      = jfe_stop_tb.dut.u_core.u_fold_decoder.window_pc;
  wire [7:0]  trap_opcode    = jfe_stop_tb.dut.u_core.u_fold_decoder.fd_trap_bytes[7:0];
  wire        fd_held        = jfe_stop_tb.dut.u_core.u_fold_decoder.uop_valid
                             & ~jfe_stop_tb.dut.u_core.u_fold_decoder.id_ready;

  // The trap that FD would raise but for the stop request
  wire held_trap = jfe_stop_tb.dut.u_core.u_fold_decoder.java_mode
                 & jfe_stop_tb.dut.u_core.u_fold_decoder.core_running
                 & stop_requested
                 & ~jfe_stop_tb.dut.u_core.u_fold_decoder.wait_branch
                 & (jfe_stop_tb.dut.u_core.u_fold_decoder.step == 3'd0)
                 & jfe_stop_tb.dut.u_core.u_fold_decoder.head_trap
                 & jfe_stop_tb.dut.u_core.u_fold_decoder.window_ready;

  // A ring write of 0 to CORE_CTRL offered by the agent
  wire stop_offer = ra_req & ra_we & (ra_addr[31:28] == 4'hF) & (ra_addr[11:0] == 12'h000) & ~ra_wdata[0];

  // ---------------------------------------------------------------------------
  // Events of one stop
  // ---------------------------------------------------------------------------
  int          offered = -1;
  int          inserted = -1;
  int          left = -1;
  int          raised = -1;
  logic [12:0] raised_pc = '0;
  logic [7:0]  raised_opcode = '0;
  int          held = -1;
  logic [12:0] held_pc = '0;
  logic [7:0]  held_opcode = '0;
  int          held_by_write = 0;
  int          ex_by_write = 0;
  string       waits = "";

  function automatic string region_name(input logic [2:0] region);
    case (region)
      3'd0:    return "none";
      3'd1:    return "code";
      3'd2:    return "data";
      3'd3:    return "stack";
      3'd4:    return "applet";
      3'd5:    return "handler";
      3'd6:    return "xsram";
      default: return "ctrl";
    endcase
  endfunction

  always @(posedge jfe_stop_tb.dut.u_core.core_clk) begin
    int    trap;
    string trap_text;

    if (fd_trap) begin
      raised        = cycle;
      raised_pc     = window_pc;
      raised_opcode = trap_opcode;
    end

    // The write from its offer to the memory stage
    if (stop_offer && offered < 0 && inserted < 0) begin
      offered       = cycle;
      waits         = "";
      held          = -1;
      held_by_write = 0;
      ex_by_write   = 0;
    end
    if (stop_offer && inserted < 0 && !ring_insert && m_valid)
      waits = {waits, " ", m_ring ? "ring" : region_name(m_region)};
    if (ring_insert && stop_offer)
      inserted = cycle;

    // Cycles in which the write holds an instruction in EX, and in which FD
    // cannot pass a group to ID behind it
    if ((ring_insert && stop_offer) || (inserted >= 0 && left < 0 && m_ring && mem_stall)) begin
      if (ex_valid)
        ex_by_write++;
      if (fd_held)
        held_by_write++;
    end
    if (ring_stop)
      left = cycle;
    if (held_trap && held < 0 && left >= 0) begin
      held        = cycle;
      held_pc     = window_pc;
      held_opcode = trap_opcode;
    end

    // Edge S ends the cycle in which the write leaves MEM, so the request is
    // first set in the next cycle, which is trap cycle S + 2 - (trap cycle 1)
    if (stop_taken && left >= 0) begin
      if (held >= 0) begin
        trap       = held;
        trap_text  = $sformatf("trap of opcode %02h at %04h held back at cycle %0d", held_opcode, held_pc, held);
      end else begin
        trap       = raised;
        trap_text  = $sformatf("trap of opcode %02h at %04h raised at cycle %0d", raised_opcode, raised_pc, raised);
      end
      if (trap >= 0)
        trap_text = $sformatf("%s; write in MEM in trap cycles %0d to %0d; request in trap cycle %0d",
                              trap_text, inserted + 2 - trap, left + 1 - trap, left + 2 - trap);
      else
        trap_text = "no trap";
      $display("STOP TRACE %s: write offered at cycle %0d, in MEM from %0d, leaves at %0d; %s; stop at cycle %0d; EX held %0d and FD held %0d cycles by the write;%s",
               jfe_stop_tb.experiment_what, offered, inserted + 1, left, trap_text, cycle, ex_by_write, held_by_write,
               (waits == "") ? " MEM free" : {" waited behind", waits});
      offered  = -1;
      inserted = -1;
      left     = -1;
      held     = -1;
    end
  end

  // A core reset starts a run, and no trap of the last run counts
  always @(negedge jfe_stop_tb.dut.u_core.core_rst_n) begin
    raised   = -1;
    offered  = -1;
    inserted = -1;
    left     = -1;
    held     = -1;
  end

endmodule

bind jfe_stop_tb jfe_stop_trace u_stop_trace ();
