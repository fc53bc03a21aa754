// -----------------------------------------------------------------------------
// jfe_stack_cache.sv : stack-top register cache, spill/fill, Java registers
// -----------------------------------------------------------------------------

module jfe_stack_cache #(
  parameter int STACK_CACHE_DEPTH = 15
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  output logic [8:0]  top,
  output logic [44:0] top_index,
  output logic [4:0]  count_valid,
  output logic [4:0]  count_reserved,
  output logic [10:0] local_offset,
  output logic [4:0]  bottom_index,
  output logic [8:0]  jlv,
  input  logic        fd_step,
  input  logic [2:0]  fd_delta,
  input  logic [1:0]  fd_alloc,
  input  logic        fd_need_room,
  input  logic        fd_need_fill,
  input  logic [2:0]  fd_bytecodes,
  input  logic        fd_issue_cycle,
  input  logic        fd_writes,
  input  logic        fd_store_out,
  input  logic        fd_trap,
  input  logic [12:0] fd_trap_pc,
  input  logic [12:0] window_pc,
  input  logic        java_mode,
  input  logic        java_enter,
  input  logic [12:0] java_enter_pc,
  input  logic        core_running,
  input  logic [4:0]  rd_index_a,
  input  logic [4:0]  rd_index_b,
  output logic [31:0] rd_data_a,
  output logic [31:0] rd_data_b,
  input  logic        wb_valid,
  input  logic [8:0]  wb_slot,
  input  logic [31:0] wb_data,
  input  logic [3:0]  inflight_valid,
  input  logic [35:0] inflight_slot,
  input  logic [1:0]  id_read_valid,
  input  logic [17:0] id_read_slot,
  input  logic        su_req,
  input  logic        su_we,
  input  logic [11:0] su_addr,
  input  logic [31:0] su_wdata,
  output logic        su_ready,
  output logic [31:0] su_rdata,
  output logic        sm_en,
  output logic        sm_we,
  output logic [8:0]  sm_addr,
  output logic [31:0] sm_wdata,
  input  logic [31:0] sm_rdata,
  input  logic [12:0] trap_pc,
  input  logic [31:0] trap_bytes,
  input  logic [12:0] trap_next_pc,
  input  logic [15:0] trap_cycles,
  output logic        counters_clear
);

  import jfe_pkg::*;

  localparam int         DEPTH       = STACK_CACHE_DEPTH;
  localparam logic [4:0] DEPTH_5     = 5'(DEPTH);
  localparam logic [4:0] LAST_INDEX  = 5'(DEPTH - 1);
  localparam logic [4:0] LOW_WATER   = 5'(DEPTH - 5);
  localparam logic [8:0] DEPTH_SLOTS = 9'(DEPTH);

  // ---------------------------------------------------------------------------
  // Index arithmetic
  // ---------------------------------------------------------------------------
  function automatic logic [4:0] index_up(input logic [4:0] index);
    return (index == LAST_INDEX) ? 5'd0 : index + 5'd1;
  endfunction

  function automatic logic [4:0] index_down(input logic [4:0] index);
    return (index == 5'd0) ? LAST_INDEX : index - 5'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0][31:0] data_reg;
  logic [DEPTH-1:0][8:0]  tag;
  logic [DEPTH-1:0]       tag_valid;
  logic [9:0]             jsp;
  logic [4:0]             top_reg_index;
  logic [9:0]             bottom;
  logic [4:0]             bottom_reg_index;
  logic [4:0]             count;
  logic [10:0]            lv_offset;
  logic [8:0]             lv_slot;
  logic                   fill_1;
  logic                   fill_2;
  logic                   fill_3;
  logic                   read_1;
  logic                   read_2;
  logic [31:0]            sm_rdata_q;

  // FD raises fd_step, fd_need_room and fd_need_fill only while Java mode
  // runs, so this registered flag stands in for them in the gate enables
  // and keeps the enables off the fold decoder's one-cycle loop.
  logic java_running;

  assign java_running = java_mode & core_running;

  // ---------------------------------------------------------------------------
  // Top of stack tables
  // ---------------------------------------------------------------------------
  // Entry j is the register of slot jsp + j - 6, j = 0..8.
  always_comb begin
    for (int j = 0; j < 9; j++) begin
      logic [6:0] sum;
      sum = {2'd0, top_reg_index} + 7'(j) - 7'd6;
      if (sum[6])
        sum = sum + 7'(DEPTH);
      else if (sum >= 7'(DEPTH))
        sum = sum - 7'(DEPTH);
      top_index[5*j +: 5] = sum[4:0];
    end
  end

  logic [4:0] index_minus_2;
  logic [4:0] index_minus_1;
  logic [4:0] index_top;
  logic [4:0] index_plus_1;
  logic [4:0] index_plus_2;
  logic [1:0] pending;

  assign index_minus_2 = top_index[20 +: 5];
  assign index_minus_1 = top_index[25 +: 5];
  assign index_top     = top_index[30 +: 5];
  assign index_plus_1  = top_index[35 +: 5];
  assign index_plus_2  = top_index[40 +: 5];

  assign pending        = {1'b0, fill_1} + {1'b0, fill_2} + {1'b0, fill_3};
  assign top            = jsp[8:0];
  assign count_valid    = count;
  assign count_reserved = count + {3'd0, pending};
  assign local_offset   = lv_offset;
  assign bottom_index   = bottom_reg_index;
  assign jlv            = lv_slot;

  // ---------------------------------------------------------------------------
  // Write-back lookup
  // ---------------------------------------------------------------------------
  // A write-back lands in the register still tagged with its slot, which
  // keeps the write-through for a popped or spilled slot that ID reads. It is
  // also written to the stack memory below the bottom, and when FD issued it
  // as a store to a local at or above the top. A popped temporary at the same
  // slot must not reach the stack memory, so FD's flag, not the slot, decides.
  logic [DEPTH-1:0] wb_hit;
  logic             wb_below;
  logic             wb_register;
  logic             wb_memory;

  always_comb begin
    for (int r = 0; r < DEPTH; r++)
      wb_hit[r] = tag_valid[r] & (tag[r] == wb_slot);
  end

  // Every micro-op that writes a slot reaches WB in issue order, so one flag
  // per such micro-op waits in a queue. FD gives it in the cycle after the
  // issue, at least three cycles ahead of the write-back. At most four are
  // in flight (ID, EX, MEM, WB). A Java entry finds the pipeline free of Java
  // write-backs and restarts the queue.
  logic [3:0] store_flag;
  logic [1:0] flag_head;
  logic [1:0] flag_tail;
  logic       flag_load;
  logic       flag_clk;

  assign flag_load = java_enter | fd_writes | wb_valid;

  jfe_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_load),
    .test_enable (test_enable),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_flag <= '0;
      flag_head  <= '0;
      flag_tail  <= '0;
    end else if (java_enter) begin
      flag_head <= '0;
      flag_tail <= '0;
    end else begin
      if (fd_writes) begin
        store_flag[flag_tail] <= fd_store_out;
        flag_tail             <= flag_tail + 2'd1;
      end
      if (wb_valid)
        flag_head <= flag_head + 2'd1;
    end
  end

  assign wb_below    = {1'b0, wb_slot} < bottom;
  assign wb_register = wb_valid & (|wb_hit);
  assign wb_memory   = wb_valid & (wb_below | store_flag[flag_head]);

  // ---------------------------------------------------------------------------
  // Read ports with write-through
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] read_port(input logic [DEPTH-1:0][31:0] regs, input logic [DEPTH-1:0] hit,
                                            input logic write, input logic [31:0] write_data, input logic [4:0] index);
    logic [31:0] value;
    value = 32'd0;
    for (int r = 0; r < DEPTH; r++) begin
      if (index == 5'(r))
        value = (write & hit[r]) ? write_data : regs[r];
    end
    return value;
  endfunction

  assign rd_data_a = read_port(data_reg, wb_hit, wb_register, wb_data, rd_index_a);
  assign rd_data_b = read_port(data_reg, wb_hit, wb_register, wb_data, rd_index_b);

  // ---------------------------------------------------------------------------
  // Stack unit port decode
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    SU_IDLE  = 3'd0,
    SU_CHECK = 3'd1,
    SU_EXEC  = 3'd2,
    SU_WAIT1 = 3'd3,
    SU_WAIT2 = 3'd4,
    SU_DONE  = 3'd5
  } su_state_t;

  su_state_t   su_state;
  logic        su_write;
  logic [11:0] su_offset;
  logic [31:0] su_data;
  logic [4:0]  su_index;
  logic        su_in_window;
  logic        su_from_memory;
  logic [31:0] su_result;

  // A read of STACK_PUSH and a write to STACK_POP act as unlisted offsets.
  // In Java mode only the ring reaches this port, and the accesses that move
  // the window or local 0 then complete at once without effect, because FD
  // owns the window until Java mode ends.
  logic su_region;
  logic su_is_jsp;
  logic su_is_push;
  logic su_is_pop;
  logic su_is_top;
  logic su_is_jlv_write;
  logic su_stack_op;
  logic su_refused;

  assign su_region       = ~su_offset[11];
  assign su_is_jsp       = su_offset[11] & (su_offset[7:0] == REG_JSP[7:0]);
  assign su_is_push      = su_offset[11] & (su_offset[7:0] == REG_STACK_PUSH[7:0]) & su_write;
  assign su_is_pop       = su_offset[11] & (su_offset[7:0] == REG_STACK_POP[7:0]) & ~su_write;
  assign su_is_top       = su_offset[11] & (su_offset[7:0] == REG_STACK_TOP[7:0]);
  assign su_is_jlv_write = su_offset[11] & (su_offset[7:0] == REG_JLV[7:0]) & su_write;
  assign su_stack_op     = (su_is_jsp & su_write) | su_is_push | su_is_pop | su_is_top;
  assign su_refused      = java_mode & (su_stack_op | su_is_jlv_write);

  // ---------------------------------------------------------------------------
  // Engine decisions
  // ---------------------------------------------------------------------------
  logic su_exec;
  logic su_active;
  logic su_flush;
  logic su_need_room;
  logic su_need_fill;
  logic su_empty;
  logic su_memory_access;
  logic su_register_write;
  logic su_push_done;
  logic su_pop_done;
  logic su_flush_done;
  logic spill;
  logic fill_start;
  logic fill_commit;
  logic fill_hazard;
  logic [9:0] fill_bottom;
  logic [8:0] fill_slot;
  logic [8:0] fill_alias;

  assign su_exec   = su_state == SU_EXEC;
  assign su_active = su_state != SU_IDLE;
  assign su_empty  = jsp == 10'd0;

  assign su_flush     = su_exec & su_is_jsp & su_write;
  assign su_need_room = su_exec & ((su_flush & (count != 5'd0)) | (su_is_push & (count == DEPTH_5)));
  assign su_need_fill = su_exec & (su_is_pop | su_is_top) & (count == 5'd0) & (bottom != 10'd0);

  assign su_memory_access  = su_exec & su_region & ~su_in_window & ~wb_memory;
  assign su_flush_done     = su_flush & (count == 5'd0);
  assign su_push_done      = su_exec & su_is_push & (count != DEPTH_5);
  assign su_pop_done       = su_exec & su_is_pop & (count != 5'd0) & (pending == 2'd0);
  assign su_register_write = su_exec & su_write & ((su_region & su_in_window) | su_is_push | (su_is_top & (count != 5'd0) & (pending == 2'd0)));

  // spill: one entry a cycle, never while fills are in flight
  assign spill = ((fd_need_room & ~su_active) | su_need_room) & (count != 5'd0) & (pending == 2'd0) & ~wb_memory;

  // fill: the slot below the reserved bottom, which must have no write in flight,
  // into a register whose popped slot nobody reads or writes any more
  assign fill_bottom = bottom - {8'd0, pending};
  assign fill_slot   = fill_bottom[8:0] - 9'd1;
  assign fill_alias  = fill_slot + DEPTH_SLOTS;

  always_comb begin
    fill_hazard = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (inflight_valid[k] & ((inflight_slot[9*k +: 9] == fill_slot) | (inflight_slot[9*k +: 9] == fill_alias)))
        fill_hazard = 1'b1;
    end
    for (int k = 0; k < 2; k++) begin
      if (id_read_valid[k] & (id_read_slot[9*k +: 9] == fill_alias))
        fill_hazard = 1'b1;
    end
  end

  assign fill_start = (su_need_fill | ((fd_need_fill | (count_reserved <= LOW_WATER)) & ~su_active & ~su_req))
                    & (fill_bottom != 10'd0)
                    & (count_reserved < DEPTH_5)
                    & (pending != 2'd3)
                    & ~fill_hazard
                    & ~wb_memory
                    & ~spill;
  assign fill_commit = fill_3;

  // ---------------------------------------------------------------------------
  // Engine read and write ports
  // ---------------------------------------------------------------------------
  logic [4:0]  engine_read_index;
  logic [31:0] engine_read_data;
  logic        engine_write;
  logic [4:0]  engine_write_index;
  logic [31:0] engine_write_data;

  always_comb begin
    engine_read_index = su_index;
    if (spill)
      engine_read_index = bottom_reg_index;
    else if (su_is_pop | su_is_top)
      engine_read_index = index_minus_1;
  end

  assign engine_read_data = read_port(data_reg, wb_hit, wb_register, wb_data, engine_read_index);

  always_comb begin
    engine_write       = 1'b0;
    engine_write_index = su_index;
    engine_write_data  = su_data;
    if (fill_commit) begin
      engine_write       = 1'b1;
      engine_write_index = index_down(bottom_reg_index);
      engine_write_data  = sm_rdata_q;
    end else if (su_register_write) begin
      engine_write = 1'b1;
      if (su_is_push)
        engine_write_index = index_top;
      else if (su_is_top)
        engine_write_index = index_minus_1;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers and tags
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0] alloc_hit;
  logic [8:0]       alloc_slot_0;
  logic [8:0]       alloc_slot_1;

  assign alloc_slot_0 = jsp[8:0];
  assign alloc_slot_1 = jsp[8:0] + 9'd1;

  always_comb begin
    for (int r = 0; r < DEPTH; r++) begin
      alloc_hit[r] = fd_step & (((fd_alloc != 2'd0) & (index_top == 5'(r))) | ((fd_alloc == 2'd2) & (index_plus_1 == 5'(r))));
    end
  end

  // One gate per register, opened by an engine write or a write-back that
  // hits its tag, so its enable takes the place of the hold multiplexer.
  for (genvar r = 0; r < DEPTH; r++) begin : g_data
    logic        engine_select;
    logic        data_write;
    logic        data_clk;
    logic [31:0] entry_data;

    assign engine_select = engine_write & (engine_write_index == 5'(r));
    assign data_write    = engine_select | (wb_register & wb_hit[r]);

    jfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_write),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= '0;
      end else if (engine_select) begin
        entry_data <= engine_write_data;
      end else begin
        entry_data <= wb_data;
      end
    end

    assign data_reg[r] = entry_data;
  end

  // One gate per tag. An allocation only reaches the registers of slots jsp
  // and jsp + 1, so the enable takes them from the top table of the
  // registered top index, with java_running in place of fd_step. The hold
  // multiplexer stays for the cycles without an allocation.
  for (genvar r = 0; r < DEPTH; r++) begin : g_tag
    logic       tag_fill;
    logic       tag_push;
    logic       tag_alloc;
    logic       tag_load;
    logic       tag_clk;
    logic [8:0] entry_tag;
    logic       entry_valid;

    assign tag_fill  = fill_commit & (index_down(bottom_reg_index) == 5'(r));
    assign tag_push  = su_push_done & (index_top == 5'(r));
    assign tag_alloc = java_running & ((index_top == 5'(r)) | (index_plus_1 == 5'(r)));
    assign tag_load  = su_flush_done | tag_fill | tag_push | tag_alloc;

    jfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_load),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_tag   <= '0;
        entry_valid <= 1'b0;
      end else if (su_flush_done) begin
        entry_valid <= 1'b0;
      end else if (tag_fill) begin
        entry_tag   <= bottom[8:0] - 9'd1;
        entry_valid <= 1'b1;
      end else if (tag_push) begin
        entry_tag   <= jsp[8:0];
        entry_valid <= 1'b1;
      end else if (alloc_hit[r]) begin
        entry_tag   <= (index_top == 5'(r)) ? alloc_slot_0 : alloc_slot_1;
        entry_valid <= 1'b1;
      end
    end

    assign tag[r]       = entry_tag;
    assign tag_valid[r] = entry_valid;
  end

  // ---------------------------------------------------------------------------
  // Window pointers
  // ---------------------------------------------------------------------------
  logic [2:0] count_step;

  always_comb begin
    count_step = 3'd0;
    if (fd_step)
      count_step = fd_delta;
    else if (su_push_done)
      count_step = 3'd1;
    else if (su_pop_done)
      count_step = 3'h7;
  end

  // Every pointer that moves with the top picks one of five precomputed values,
  // which keeps adders out of the fold decoder's loop.
  function automatic logic [10:0] step(input logic [10:0] value, input logic [2:0] delta);
    logic [10:0] result;
    case (delta)
      3'd1:    result = value + 11'd1;
      3'd2:    result = value + 11'd2;
      3'h7:    result = value - 11'd1;
      3'h6:    result = value - 11'd2;
      default: result = value;
    endcase
    return result;
  endfunction

  logic [4:0]  count_adjusted;
  logic [9:0]  jsp_stepped;

  assign count_adjusted = count + {4'd0, fill_commit} - {4'd0, spill};
  assign jsp_stepped    = 10'(step({1'b0, jsp}, count_step));

  // The window and local 0 move only on a Java step, a spill or fill, or a
  // stack unit access. The enable is taken from registered state, because
  // fd_step and the spill for room lie on the fold decoder's loop, so the
  // hold multiplexers stay.
  logic window_load;
  logic window_clk;

  assign window_load = java_running | su_exec | fill_commit;

  jfe_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      jsp              <= '0;
      top_reg_index    <= '0;
      bottom           <= '0;
      bottom_reg_index <= '0;
      count            <= '0;
    end else if (su_flush_done) begin
      jsp              <= su_data[9:0];
      bottom           <= su_data[9:0];
      bottom_reg_index <= top_reg_index;
      count            <= '0;
    end else begin
      jsp   <= jsp_stepped;
      count <= count_adjusted + {{2{count_step[2]}}, count_step};
      case (count_step)
        3'd1:    top_reg_index <= index_plus_1;
        3'd2:    top_reg_index <= index_plus_2;
        3'h7:    top_reg_index <= index_minus_1;
        3'h6:    top_reg_index <= index_minus_2;
        default: top_reg_index <= top_reg_index;
      endcase
      if (spill) begin
        bottom           <= bottom + 10'd1;
        bottom_reg_index <= index_up(bottom_reg_index);
      end else if (fill_commit) begin
        bottom           <= bottom - 10'd1;
        bottom_reg_index <= index_down(bottom_reg_index);
      end
    end
  end

  // local 0 against the bottom
  logic jlv_write;

  assign jlv_write = su_exec & su_is_jlv_write;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      lv_slot   <= '0;
      lv_offset <= '0;
    end else if (su_flush_done) begin
      lv_offset <= {2'd0, lv_slot} - {1'b0, su_data[9:0]};
    end else if (jlv_write) begin
      lv_slot   <= su_data[8:0];
      lv_offset <= {2'd0, su_data[8:0]} - {1'b0, bottom};
    end else if (spill) begin
      lv_offset <= lv_offset - 11'd1;
    end else if (fill_commit) begin
      lv_offset <= lv_offset + 11'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stack memory port
  // ---------------------------------------------------------------------------
  // Requests leave from flops because the macro clock runs ahead. Priority:
  // write-back below the window, spill, fill, stack unit port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_en <= 1'b0;
      sm_we <= 1'b0;
    end else begin
      sm_en <= wb_memory | spill | fill_start | su_memory_access;
      sm_we <= wb_memory | spill | (~fill_start & su_memory_access & su_write);
    end
  end

  // Address and data gate. Spills and fills for FD come only in Java mode,
  // and a background fill only below the low-water mark, so the enable
  // comes from registered state and the hold multiplexers stay.
  logic request_load;
  logic request_clk;

  assign request_load = java_running | su_exec | wb_memory | ((count_reserved <= LOW_WATER) & (fill_bottom != 10'd0));

  jfe_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_addr  <= '0;
      sm_wdata <= '0;
    end else if (wb_memory) begin
      sm_addr  <= wb_slot;
      sm_wdata <= wb_data;
    end else if (spill) begin
      sm_addr  <= bottom[8:0];
      sm_wdata <= engine_read_data;
    end else if (fill_start) begin
      sm_addr  <= fill_slot;
    end else if (su_memory_access) begin
      sm_addr  <= su_offset[10:2];
      sm_wdata <= su_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_1 <= 1'b0;
      fill_2 <= 1'b0;
      fill_3 <= 1'b0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      fill_1 <= fill_start;
      fill_2 <= fill_1;
      fill_3 <= fill_2;
      read_1 <= fill_start | (su_memory_access & ~su_write);
      read_2 <= read_1;
    end
  end

  // read data, clocked only when it arrives
  logic read_clk;

  jfe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_2),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_rdata_q <= '0;
    end else begin
      sm_rdata_q <= sm_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Java registers and counters
  // ---------------------------------------------------------------------------
  logic [12:0] jpc;
  logic [31:0] cnt_cycles;
  logic [31:0] cnt_uops;
  logic [31:0] cnt_issue_cycles;
  logic [31:0] cnt_bytecodes;
  logic [31:0] cnt_stack_entries;
  logic [31:0] cnt_stack_stalls;
  logic [31:0] cnt_traps;
  logic        su_control_write;
  logic        jpc_write;
  logic        jpc_load;
  logic        jpc_clk;

  assign su_control_write = su_exec & su_write & su_offset[11];
  assign counters_clear   = su_control_write & (su_offset[7:0] == REG_CNT_CLEAR[7:0]);
  assign jpc_write        = su_control_write & (su_offset[7:0] == REG_JPC[7:0]);
  assign jpc_load         = java_enter | fd_trap | (java_mode & ~core_running) | jpc_write;

  jfe_clock_gate u_jpc_gate (
    .clk         (clk),
    .enable      (jpc_load),
    .test_enable (test_enable),
    .gated_clk   (jpc_clk)
  );

  // A stop in Java mode leaves its stop point here in the next cycle, while
  // Java mode is still on and RUN is already 0.
  always_ff @(posedge jpc_clk or negedge rst_n) begin
    if (!rst_n) begin
      jpc <= '0;
    end else if (java_enter) begin
      jpc <= java_enter_pc;
    end else if (fd_trap) begin
      jpc <= fd_trap_pc;
    end else if (java_mode & ~core_running) begin
      jpc <= window_pc;
    end else begin
      jpc <= su_data[12:0];
    end
  end

  // Events are registered first, so the counters see them one cycle late
  // and the adders stay off the engine's decision paths.
  logic       event_cycle;
  logic       event_uop;
  logic       event_issue_cycle;
  logic [2:0] event_bytecodes;
  logic       event_stack_entry;
  logic       event_stack_stall;
  logic       event_trap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_cycle       <= 1'b0;
      event_uop         <= 1'b0;
      event_issue_cycle <= 1'b0;
      event_bytecodes   <= '0;
      event_stack_entry <= 1'b0;
      event_stack_stall <= 1'b0;
      event_trap        <= 1'b0;
    end else begin
      event_cycle       <= core_running;
      event_uop         <= fd_step;
      event_issue_cycle <= fd_issue_cycle;
      event_bytecodes   <= fd_step ? fd_bytecodes : 3'd0;
      event_stack_entry <= spill | fill_commit;
      event_stack_stall <= fd_need_room | fd_need_fill;
      event_trap        <= fd_trap;
    end
  end

  // The cycle count moves in nearly every cycle and stays on the core clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_cycles <= '0;
    end else if (counters_clear) begin
      cnt_cycles <= '0;
    end else begin
      cnt_cycles <= cnt_cycles + {31'd0, event_cycle};
    end
  end

  // Each event counter has its own gate, opened by its registered event or
  // a clear, in place of the hold multiplexer.
  logic [5:0][2:0]  counter_step;
  logic [5:0][31:0] counter;

  assign counter_step[0] = {2'd0, event_uop};
  assign counter_step[1] = {2'd0, event_issue_cycle};
  assign counter_step[2] = event_bytecodes;
  assign counter_step[3] = {2'd0, event_stack_entry};
  assign counter_step[4] = {2'd0, event_stack_stall};
  assign counter_step[5] = {2'd0, event_trap};

  for (genvar k = 0; k < 6; k++) begin : g_counter
    logic counter_load;
    logic counter_clk;

    assign counter_load = counters_clear | (counter_step[k] != 3'd0);

    jfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_load),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[k] <= '0;
      end else if (counters_clear) begin
        counter[k] <= '0;
      end else begin
        counter[k] <= counter[k] + {29'd0, counter_step[k]};
      end
    end
  end

  assign cnt_uops          = counter[0];
  assign cnt_issue_cycles  = counter[1];
  assign cnt_bytecodes     = counter[2];
  assign cnt_stack_entries = counter[3];
  assign cnt_stack_stalls  = counter[4];
  assign cnt_traps         = counter[5];

  // ---------------------------------------------------------------------------
  // Stack unit port
  // ---------------------------------------------------------------------------
  logic [31:0] control_read;

  always_comb begin
    case (su_offset[7:0])
      REG_JPC[7:0]:               control_read = {19'd0, java_mode ? window_pc : jpc};
      REG_JSP[7:0]:               control_read = {22'd0, jsp};
      REG_JLV[7:0]:               control_read = {23'd0, lv_slot};
      REG_TRAP_PC[7:0]:           control_read = {19'd0, trap_pc};
      REG_TRAP_BYTES[7:0]:        control_read = trap_bytes;
      REG_TRAP_NEXT_PC[7:0]:      control_read = {19'd0, trap_next_pc};
      REG_CNT_CYCLES[7:0]:        control_read = cnt_cycles;
      REG_CNT_UOPS[7:0]:          control_read = cnt_uops;
      REG_CNT_ISSUE_CYCLES[7:0]:  control_read = cnt_issue_cycles;
      REG_CNT_BYTECODES[7:0]:     control_read = cnt_bytecodes;
      REG_CNT_STACK_ENTRIES[7:0]: control_read = cnt_stack_entries;
      REG_CNT_STACK_STALLS[7:0]:  control_read = cnt_stack_stalls;
      REG_CNT_TRAPS[7:0]:         control_read = cnt_traps;
      REG_TRAP_CYCLES[7:0]:       control_read = {16'd0, trap_cycles};
      default:                    control_read = 32'd0;
    endcase
  end

  // slot position inside the window, counted from the bottom register
  logic [9:0] su_distance;
  logic [5:0] su_index_sum;

  assign su_distance  = {1'b0, su_offset[10:2]} - bottom;
  assign su_index_sum = {1'b0, bottom_reg_index} + {1'b0, su_distance[4:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      su_state <= SU_IDLE;
    end else begin
      case (su_state)
        SU_IDLE: begin
          if (su_req)
            su_state <= SU_CHECK;
        end
        SU_CHECK: begin
          if (su_refused)
            su_state <= SU_DONE;
          else if (pending == 2'd0)
            su_state <= SU_EXEC;
        end
        SU_EXEC: begin
          if (su_region) begin
            if (su_in_window) begin
              su_state <= SU_DONE;
            end else if (~wb_memory) begin
              su_state <= su_write ? SU_DONE : SU_WAIT1;
            end
          end else if (su_is_jsp & su_write) begin
            if (su_flush_done)
              su_state <= SU_DONE;
          end else if (su_is_push) begin
            if (su_push_done)
              su_state <= SU_DONE;
          end else if (su_is_pop | su_is_top) begin
            if (su_empty) begin
              su_state <= SU_DONE;
            end else if ((count != 5'd0) & (pending == 2'd0)) begin
              su_state <= SU_DONE;
            end
          end else begin
            su_state <= SU_DONE;
          end
        end
        SU_WAIT1: su_state <= SU_WAIT2;
        SU_WAIT2: su_state <= SU_DONE;
        default:  su_state <= SU_IDLE;
      endcase
    end
  end

  // request, taken once per access in place of the hold multiplexer
  logic su_accept;
  logic su_request_clk;

  assign su_accept = (su_state == SU_IDLE) & su_req;

  jfe_clock_gate u_su_request_gate (
    .clk         (clk),
    .enable      (su_accept),
    .test_enable (test_enable),
    .gated_clk   (su_request_clk)
  );

  always_ff @(posedge su_request_clk or negedge rst_n) begin
    if (!rst_n) begin
      su_write  <= 1'b0;
      su_offset <= '0;
      su_data   <= '0;
    end else begin
      su_write  <= su_we;
      su_offset <= su_addr;
      su_data   <= su_wdata;
    end
  end

  // window check and result, clocked in the check and execute states
  logic su_result_load;
  logic su_result_clk;

  assign su_result_load = (su_state == SU_CHECK) | su_exec;

  jfe_clock_gate u_su_result_gate (
    .clk         (clk),
    .enable      (su_result_load),
    .test_enable (test_enable),
    .gated_clk   (su_result_clk)
  );

  always_ff @(posedge su_result_clk or negedge rst_n) begin
    if (!rst_n) begin
      su_index       <= '0;
      su_in_window   <= 1'b0;
      su_from_memory <= 1'b0;
      su_result      <= '0;
    end else if (su_state == SU_CHECK) begin
      su_in_window <= su_distance < {5'd0, count};
      su_index     <= (su_index_sum >= 6'(DEPTH)) ? 5'(su_index_sum - 6'(DEPTH)) : su_index_sum[4:0];
      if (su_refused) begin
        su_from_memory <= 1'b0;
        su_result      <= 32'd0;
      end
    end else begin
      su_from_memory <= 1'b0;
      su_result      <= control_read;
      if (su_region) begin
        su_result <= engine_read_data;
        if (~su_in_window & ~wb_memory)
          su_from_memory <= ~su_write;
      end else if (su_is_pop | su_is_top) begin
        if (su_empty) begin
          su_result <= 32'd0;
        end else if ((count != 5'd0) & (pending == 2'd0)) begin
          su_result <= engine_read_data;
        end
      end
    end
  end

  assign su_ready = su_state == SU_DONE;
  assign su_rdata = su_from_memory ? sm_rdata_q : su_result;

endmodule
