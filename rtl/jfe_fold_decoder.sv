// -----------------------------------------------------------------------------
// jfe_fold_decoder.sv : bytecode folding into three-operand micro-ops
// -----------------------------------------------------------------------------

module jfe_fold_decoder #(
  parameter int STACK_CACHE_DEPTH = 15
) (
  input  logic          clk,
  input  logic          test_enable,
  input  logic          rst_n,
  input  logic          core_running,
  input  logic          stop_requested,
  input  logic          java_mode,
  input  logic          java_enter,
  input  logic          java_br_valid,
  input  logic          java_br_taken,
  input  logic [63:0]   window_bytes,
  input  logic [79:0]   window_predecode,
  input  logic [3:0]    window_count,
  input  logic [12:0]   window_pc,
  output logic [3:0]    consume,
  input  logic [8:0]    top,
  input  logic [44:0]   top_index,
  input  logic [4:0]    count_valid,
  input  logic [4:0]    count_reserved,
  input  logic [10:0]   local_offset,
  input  logic [4:0]    bottom_index,
  input  logic [8:0]    jlv,
  output logic          fd_step,
  output logic [2:0]    fd_delta,
  output logic [1:0]    fd_alloc,
  output logic          fd_need_room,
  output logic          fd_need_fill,
  output logic [2:0]    fd_bytecodes,
  output logic          fd_issue_cycle,
  output logic          fd_writes,
  output logic          fd_store_out,
  output logic          uop_valid,
  output jfe_pkg::uop_t uop,
  input  logic          id_ready,
  output logic          fd_expanding,
  output logic          fd_trap,
  output logic [12:0]   fd_trap_pc,
  output logic [31:0]   fd_trap_bytes,
  output logic [12:0]   fd_trap_next_pc
);

  import jfe_pkg::*;

  localparam int         DEPTH      = STACK_CACHE_DEPTH;
  localparam logic [5:0] DEPTH_6    = 6'(DEPTH);
  localparam logic [4:0] ROOM_1_MAX = 5'(DEPTH - 1);
  localparam logic [4:0] ROOM_2_MAX = 5'(DEPTH - 2);
  localparam logic [10:0] NEAR_SLOTS = 11'(DEPTH - 4);

  // ---------------------------------------------------------------------------
  // Bytecode classes (same coding as the fetch queue's predecode; 0 traps)
  // ---------------------------------------------------------------------------
  localparam logic [3:0] CL_NOP    = 4'd1;
  localparam logic [3:0] CL_CONST  = 4'd2;
  localparam logic [3:0] CL_LOAD   = 4'd3;
  localparam logic [3:0] CL_STORE  = 4'd4;
  localparam logic [3:0] CL_ALU2   = 4'd5;
  localparam logic [3:0] CL_ALU1   = 4'd6;
  localparam logic [3:0] CL_BRANCH = 4'd7;
  localparam logic [3:0] CL_GOTO   = 4'd8;
  localparam logic [3:0] CL_STACK  = 4'd9;
  localparam logic [3:0] CL_IINC   = 4'd10;

  // ---------------------------------------------------------------------------
  // Opcode fields
  // ---------------------------------------------------------------------------
  function automatic alu_op_t alu_of(input logic [7:0] op);
    alu_op_t value;
    case (op)
      8'h64:   value = ALU_SUB;
      8'h74:   value = ALU_SUB;
      8'h78:   value = ALU_SLL;
      8'h7A:   value = ALU_SRA;
      8'h7C:   value = ALU_SRL;
      8'h7E:   value = ALU_AND;
      8'h80:   value = ALU_OR;
      8'h82:   value = ALU_XOR;
      default: value = ALU_ADD;
    endcase
    return value;
  endfunction

  function automatic cond_t cond_of(input logic [7:0] op);
    cond_t value;
    case (op)
      8'h99, 8'h9F, 8'hA5, 8'hC6: value = COND_EQ;
      8'h9A, 8'hA0, 8'hA6, 8'hC7: value = COND_NE;
      8'h9B, 8'hA1:               value = COND_LT;
      8'h9C, 8'hA2:               value = COND_GE;
      8'h9D, 8'hA3:               value = COND_GT;
      default:                    value = COND_LE;
    endcase
    return value;
  endfunction

  function automatic logic [31:0] const_of(input logic [7:0] op, input logic [7:0] byte_1, input logic [7:0] byte_2);
    logic [31:0] value;
    case (op)
      8'h10:   value = {{24{byte_1[7]}}, byte_1};
      8'h11:   value = {{16{byte_1[7]}}, byte_1, byte_2};
      8'h01:   value = 32'd0;
      default: value = {24'd0, op} - 32'd3;
    endcase
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Bytecode positions in the window
  // ---------------------------------------------------------------------------
  // Positions are one-hot, so finding bytecodes 1 to 3 is a chain of AND-OR
  // steps rather than a chain of adders and byte multiplexers.
  logic [7:0][7:0]  window_byte;
  logic [7:0][9:0]  window_pd;
  logic [7:0][12:0] byte_end;
  logic [7:0]       byte_fits;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      window_byte[i] = window_bytes[8*i +: 8];
      window_pd[i]   = window_predecode[10*i +: 10];
      byte_end[i]    = 13'd1 << (i + int'(window_pd[i][5:3]));
      byte_fits[i]   = (4'(i) + {1'b0, window_pd[i][5:3]}) <= 4'd8;
    end
  end

  function automatic logic [7:0] byte_select(input logic [7:0] position, input logic [7:0][7:0] bytes, input int shift);
    logic [7:0] value;
    value = 8'd0;
    for (int i = 0; i + shift < 8; i++)
      value = value | (bytes[i + shift] & {8{position[i]}});
    return value;
  endfunction

  function automatic logic [3:0] encode(input logic [12:0] onehot);
    logic [3:0] value;
    value = 4'd0;
    for (int j = 0; j < 13; j++)
      value = value | (4'(j) & {4{onehot[j]}});
    return value;
  endfunction

  function automatic logic [12:0] end_of(input logic [7:0] position, input logic [7:0][12:0] ends);
    logic [12:0] value;
    value = 13'd0;
    for (int i = 0; i < 8; i++)
      value = value | (ends[i] & {13{position[i]}});
    return value;
  endfunction

  logic [12:0] end_0;
  logic [12:0] end_1;
  logic [12:0] end_2;
  logic [12:0] end_3;

  assign end_0 = byte_end[0];
  assign end_1 = end_of(end_0[7:0], byte_end);
  assign end_2 = end_of(end_1[7:0], byte_end);
  assign end_3 = end_of(end_2[7:0], byte_end);

  logic [3:0][7:0]  position;
  logic [3:0][12:0] end_position;
  logic [3:0][9:0]  pd;
  logic [2:0][7:0]  opcode;
  logic [1:0][7:0]  byte_1;
  logic [1:0][7:0]  byte_2;
  logic [3:0][3:0]  cls;
  logic [3:1]       fits;

  assign position     = {end_2[7:0], end_1[7:0], end_0[7:0], 8'd1};
  assign end_position = {end_3, end_2, end_1, end_0};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pd[k] = 10'd0;
      for (int i = 0; i < 8; i++)
        pd[k] = pd[k] | (window_pd[i] & {10{position[k][i]}});
      cls[k]        = pd[k][9:6];
    end
    // the first bytecode always fits a full window
    for (int k = 1; k < 4; k++)
      fits[k] = |(position[k] & byte_fits);
    for (int k = 0; k < 3; k++)
      opcode[k] = byte_select(position[k], window_byte, 0);
    for (int k = 0; k < 2; k++) begin
      byte_1[k] = byte_select(position[k], window_byte, 1);
      byte_2[k] = byte_select(position[k], window_byte, 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Local variable mapping
  // ---------------------------------------------------------------------------
  // A local hits when its number lies in [bottom - JLV, top - JLV). Both bounds
  // are worked out from registers alone, so the window bytes meet no adder on
  // their way to the hit. The register is counted from the bottom register
  // with one conditional wrap. A load or store that misses is issued alone,
  // and a store's write-back then goes to the stack memory.
  logic [10:0] local_low;
  logic [10:0] local_high;

  assign local_low  = 11'd0 - local_offset;
  assign local_high = {6'd0, count_valid} - local_offset;

  logic [7:0][7:0] byte_local;
  logic [7:0]      byte_hit;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (window_pd[j][5:3] != 3'd1)
        byte_local[j] = (j < 7) ? window_byte[j + 1] : 8'd0;
      else if (window_pd[j][9:6] == CL_LOAD)
        byte_local[j] = {6'd0, window_byte[j][1:0] - 2'd2};
      else
        byte_local[j] = {6'd0, window_byte[j][1:0] - 2'd3};
    end
    for (int j = 0; j < 8; j++)
      byte_hit[j] = ($signed({3'd0, byte_local[j]}) >= $signed(local_low)) & ($signed({3'd0, byte_local[j]}) < $signed(local_high));
  end

  // An iinc runs in hardware only within the DEPTH - 4 slots below the top,
  // which the background fill always brings into the window. So whether it
  // traps never depends on the fill timing, which a stop changes.
  logic [10:0] near_low;
  logic        iinc_near;

  assign near_low  = local_high - NEAR_SLOTS;
  assign iinc_near = ($signed({3'd0, byte_local[0]}) >= $signed(near_low)) & ($signed({3'd0, byte_local[0]}) < $signed(local_high));

  logic [3:0][7:0] local_number;
  logic [3:0][8:0] local_slot;
  logic [3:0]      local_hit;
  logic [1:0][4:0] local_index;

  always_comb begin
    for (int k = 0; k < 4; k++)
      local_hit[k] = |(position[k] & byte_hit);
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      local_number[k] = byte_select(position[k], byte_local, 0);
      local_slot[k]   = jlv + {1'b0, local_number[k]};
    end
    for (int k = 0; k < 2; k++) begin
      logic [5:0] sum;
      sum = {1'b0, bottom_index} + {1'b0, local_number[k][4:0] + local_offset[4:0]};
      if (sum >= DEPTH_6)
        sum = sum - DEPTH_6;
      local_index[k] = sum[4:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stack slots around the top
  // ---------------------------------------------------------------------------
  // Entry j of both tables is slot top + j - 6.
  logic [7:0][8:0] stack_slot;
  logic [7:0][4:0] stack_index;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      stack_slot[j]  = top + 9'(j) - 9'd6;
      stack_index[j] = top_index[5*j +: 5];
    end
  end

  // ---------------------------------------------------------------------------
  // Operand descriptors
  // ---------------------------------------------------------------------------
  function automatic uop_src_t src_imm();
    uop_src_t value;
    value.use_imm = 1'b1;
    value.id      = '0;
    value.index   = '0;
    return value;
  endfunction

  function automatic uop_src_t src_slot(input logic [8:0] slot, input logic [4:0] index);
    uop_src_t value;
    value.use_imm = 1'b0;
    value.id      = {1'b1, slot};
    value.index   = index;
    return value;
  endfunction

  uop_src_t [7:0] src_stack;
  uop_src_t [1:0] src_local;
  uop_src_t [1:0] src_prod;

  always_comb begin
    for (int j = 0; j < 8; j++)
      src_stack[j] = src_slot(stack_slot[j], stack_index[j]);
    for (int k = 0; k < 2; k++)
      src_local[k] = src_slot(local_slot[k], local_index[k]);
    for (int k = 0; k < 2; k++)
      src_prod[k] = (cls[k] == CL_CONST) ? src_imm() : src_local[k];
  end

  // ---------------------------------------------------------------------------
  // Producer, operator and consumer classes
  // ---------------------------------------------------------------------------
  // The classes follow the OPEX classification of "The JAFARDD processor: a
  // Java architecture based on a Folding Algorithm, with reservation stations,
  // dynamic translation, and dual processing", Section 5.3.1. Branches are
  // operators that consume without producing.
  logic [1:0] is_const;
  logic [1:0] producer;
  logic [2:0] binary_op;
  logic [1:0] unary_op;
  logic [2:0] branch;
  logic [2:1] branch_two;
  logic [3:1] consumer;
  logic       one_const;
  logic       op1_fold;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      is_const[k] = cls[k] == CL_CONST;
      producer[k] = is_const[k] | ((cls[k] == CL_LOAD) & local_hit[k]);
      unary_op[k] = cls[k] == CL_ALU1;
    end
    for (int k = 0; k < 3; k++) begin
      binary_op[k] = cls[k] == CL_ALU2;
      branch[k]    = cls[k] == CL_BRANCH;
    end
    for (int k = 1; k < 3; k++)
      branch_two[k] = branch[k] & (pd[k][2:0] == 3'h6);
    for (int k = 1; k < 4; k++)
      consumer[k] = (cls[k] == CL_STORE) & local_hit[k];
  end

  // at most one immediate per micro-op
  assign one_const = ~(is_const[0] & is_const[1]);
  assign op1_fold  = binary_op[1] | (unary_op[1] & ~is_const[0]);

  // ---------------------------------------------------------------------------
  // Folding patterns, longest first
  // ---------------------------------------------------------------------------
  logic pat_ppoc;
  logic pat_ppo;
  logic pat_ppb;
  logic pat_poc;
  logic pat_po;
  logic pat_pb;
  logic pat_oc;
  logic pat_pc;

  assign pat_ppoc = producer[0] & producer[1] & one_const & binary_op[2] & consumer[3] & fits[3];
  assign pat_ppo  = producer[0] & producer[1] & one_const & binary_op[2] & fits[2];
  assign pat_ppb  = producer[0] & producer[1] & one_const & branch_two[2] & fits[2];
  assign pat_poc  = producer[0] & op1_fold & consumer[2] & fits[2];
  assign pat_po   = producer[0] & op1_fold & fits[1];
  assign pat_pb   = producer[0] & branch[1] & (branch_two[1] | ~is_const[0]) & fits[1];
  assign pat_oc   = (binary_op[0] | unary_op[0]) & consumer[1] & fits[1];
  assign pat_pc   = producer[0] & consumer[1] & fits[1];

  // ---------------------------------------------------------------------------
  // Stack bytecode expansion
  // ---------------------------------------------------------------------------
  // Each step moves one slot. Step 0 pushes the whole extent, later steps count
  // their slots from the raised top. swap borrows the slot above the top.
  logic [2:0] step;
  logic [2:0] step_last;
  logic [1:0] step_extent;
  logic [2:0] step_need;
  logic [3:0] step_dst;
  logic [3:0] step_src;

  always_comb begin
    step_last   = 3'd0;
    step_extent = 2'd0;
    step_need   = 3'd0;
    step_dst    = 4'd6;
    step_src    = 4'd5;
    case (opcode[0])
      8'h57: begin step_need = 3'd1; end
      8'h58: begin step_need = 3'd2; end
      8'h59: begin step_extent = 2'd1; step_need = 3'd1; end
      8'h5A: begin
        step_last   = 3'd2;
        step_extent = 2'd1;
        step_need   = 3'd2;
        case (step)
          3'd0:    begin step_dst = 4'd6; step_src = 4'd5; end
          3'd1:    begin step_dst = 4'd4; step_src = 4'd3; end
          default: begin step_dst = 4'd3; step_src = 4'd5; end
        endcase
      end
      8'h5B: begin
        step_last   = 3'd3;
        step_extent = 2'd1;
        step_need   = 3'd3;
        case (step)
          3'd0:    begin step_dst = 4'd6; step_src = 4'd5; end
          3'd1:    begin step_dst = 4'd4; step_src = 4'd3; end
          3'd2:    begin step_dst = 4'd3; step_src = 4'd2; end
          default: begin step_dst = 4'd2; step_src = 4'd5; end
        endcase
      end
      8'h5C: begin
        step_last   = 3'd1;
        step_extent = 2'd2;
        step_need   = 3'd2;
        case (step)
          3'd0:    begin step_dst = 4'd6; step_src = 4'd4; end
          default: begin step_dst = 4'd5; step_src = 4'd3; end
        endcase
      end
      8'h5D: begin
        step_last   = 3'd4;
        step_extent = 2'd2;
        step_need   = 3'd3;
        case (step)
          3'd0:    begin step_dst = 4'd7; step_src = 4'd5; end
          3'd1:    begin step_dst = 4'd4; step_src = 4'd2; end
          3'd2:    begin step_dst = 4'd3; step_src = 4'd1; end
          3'd3:    begin step_dst = 4'd2; step_src = 4'd5; end
          default: begin step_dst = 4'd1; step_src = 4'd4; end
        endcase
      end
      8'h5E: begin
        step_last   = 3'd5;
        step_extent = 2'd2;
        step_need   = 3'd4;
        case (step)
          3'd0:    begin step_dst = 4'd7; step_src = 4'd5; end
          3'd1:    begin step_dst = 4'd4; step_src = 4'd2; end
          3'd2:    begin step_dst = 4'd3; step_src = 4'd1; end
          3'd3:    begin step_dst = 4'd2; step_src = 4'd0; end
          3'd4:    begin step_dst = 4'd1; step_src = 4'd5; end
          default: begin step_dst = 4'd0; step_src = 4'd4; end
        endcase
      end
      default: begin
        step_last   = 3'd2;
        step_extent = 2'd1;
        step_need   = 3'd2;
        case (step)
          3'd0:    begin step_dst = 4'd6; step_src = 4'd5; end
          3'd1:    begin step_dst = 4'd4; step_src = 4'd3; end
          default: begin step_dst = 4'd3; step_src = 4'd5; end
        endcase
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Branch target
  // ---------------------------------------------------------------------------
  // A target is added up for every byte that could hold a branch, ahead of
  // the pattern decision, which then only selects one.
  logic [5:0][12:0] byte_target;
  logic [7:0]       branch_position;
  logic [12:0]      branch_target;

  always_comb begin
    for (int j = 0; j < 6; j++)
      byte_target[j] = window_pc + 13'(j) + {window_byte[j + 1][4:0], window_byte[j + 2]};
  end

  always_comb begin
    branch_position = position[0];
    if (pat_ppb)
      branch_position = position[2];
    else if (pat_pb)
      branch_position = position[1];
    branch_target = 13'd0;
    for (int j = 0; j < 6; j++)
      branch_target = branch_target | (byte_target[j] & {13{branch_position[j]}});
  end

  // next bytecode address for every possible group end
  logic [12:0][12:0] pc_plus;

  always_comb begin
    for (int j = 0; j < 13; j++)
      pc_plus[j] = window_pc + 13'(j);
  end

  // ---------------------------------------------------------------------------
  // Group selection
  // ---------------------------------------------------------------------------
  uop_t       next_uop;
  logic [12:0] group_end;
  logic [3:0]  group_length;
  logic [2:0] group_delta;
  logic [2:0] group_need;
  logic [1:0] group_room;
  logic [2:0] group_bytecodes;
  logic       group_last;
  logic       group_branch;
  logic       group_store;
  logic       head_trap;
  logic       stack_move;

  assign stack_move = (cls[0] == CL_STACK) & (opcode[0] != 8'h57) & (opcode[0] != 8'h58);

  always_comb begin
    next_uop           = '0;
    next_uop.kind      = UOP_ALU;
    next_uop.alu_op    = ALU_PASS;
    next_uop.cond      = COND_EQ;
    next_uop.src1      = src_imm();
    next_uop.src2      = src_imm();
    next_uop.dst_valid = 1'b1;
    next_uop.dst_slot  = stack_slot[6];
    next_uop.pc        = window_pc;
    group_end          = end_position[0];
    group_delta        = pd[0][2:0];
    group_need         = 3'd0;
    group_room         = 2'd0;
    group_bytecodes    = 3'd1;
    group_last         = 1'b1;
    group_branch       = 1'b0;
    group_store        = 1'b0;
    head_trap          = 1'b0;

    if (pat_ppoc) begin
      next_uop.alu_op   = alu_of(opcode[2]);
      next_uop.src1     = src_prod[0];
      next_uop.src2     = src_prod[1];
      next_uop.imm      = is_const[0] ? const_of(opcode[0], byte_1[0], byte_2[0]) : const_of(opcode[1], byte_1[1], byte_2[1]);
      next_uop.dst_slot = local_slot[3];
      group_end         = end_position[3];
      group_delta       = 3'd0;
      group_bytecodes   = 3'd4;
      group_store       = 1'b1;
    end else if (pat_ppo | pat_ppb) begin
      next_uop.alu_op   = alu_of(opcode[2]);
      next_uop.cond     = cond_of(opcode[2]);
      next_uop.src1     = src_prod[0];
      next_uop.src2     = src_prod[1];
      next_uop.imm      = is_const[0] ? const_of(opcode[0], byte_1[0], byte_2[0]) : const_of(opcode[1], byte_1[1], byte_2[1]);
      group_end         = end_position[2];
      group_delta       = pat_ppo ? 3'd1 : 3'd0;
      group_room        = pat_ppo ? 2'd1 : 2'd0;
      group_bytecodes   = 3'd3;
      if (pat_ppb) begin
        next_uop.kind      = UOP_BRANCH;
        next_uop.dst_valid = 1'b0;
        group_branch       = 1'b1;
      end
    end else if (pat_poc | pat_po) begin
      next_uop.alu_op   = alu_of(opcode[1]);
      next_uop.src2     = src_prod[0];
      next_uop.imm      = const_of(opcode[0], byte_1[0], byte_2[0]);
      if (binary_op[1]) begin
        next_uop.src1     = src_stack[5];
        next_uop.dst_slot = stack_slot[5];
        group_need        = 3'd1;
        group_delta       = pat_poc ? 3'h7 : 3'd0;
      end else begin
        next_uop.imm      = 32'd0;
        group_delta       = pat_poc ? 3'd0 : 3'd1;
        group_room        = pat_poc ? 2'd0 : 2'd1;
      end
      if (pat_poc) begin
        next_uop.dst_slot = local_slot[2];
        group_end         = end_position[2];
        group_bytecodes   = 3'd3;
        group_store       = 1'b1;
      end else begin
        group_end         = end_position[1];
        group_bytecodes   = 3'd2;
      end
    end else if (pat_pb) begin
      next_uop.kind      = UOP_BRANCH;
      next_uop.cond      = cond_of(opcode[1]);
      next_uop.dst_valid = 1'b0;
      next_uop.imm       = const_of(opcode[0], byte_1[0], byte_2[0]);
      group_end          = end_position[1];
      group_bytecodes    = 3'd2;
      group_branch       = 1'b1;
      if (branch_two[1]) begin
        next_uop.src1 = src_stack[5];
        next_uop.src2 = src_prod[0];
        group_need    = 3'd1;
        group_delta   = 3'h7;
      end else begin
        next_uop.src1 = src_prod[0];
        next_uop.imm  = 32'd0;
        group_delta   = 3'd0;
      end
    end else if (pat_oc) begin
      next_uop.alu_op   = alu_of(opcode[0]);
      next_uop.src2     = src_stack[5];
      next_uop.dst_slot = local_slot[1];
      group_end         = end_position[1];
      group_bytecodes   = 3'd2;
      group_store       = 1'b1;
      if (binary_op[0]) begin
        next_uop.src1 = src_stack[4];
        group_need    = 3'd2;
        group_delta   = 3'h6;
      end else begin
        next_uop.imm  = 32'd0;
        group_need    = 3'd1;
        group_delta   = 3'h7;
      end
    end else if (pat_pc) begin
      next_uop.src1     = src_prod[0];
      next_uop.src2     = src_prod[0];
      next_uop.imm      = const_of(opcode[0], byte_1[0], byte_2[0]);
      next_uop.dst_slot = local_slot[1];
      group_end         = end_position[1];
      group_delta       = 3'd0;
      group_bytecodes   = 3'd2;
      group_store       = 1'b1;
    end else begin
      case (cls[0])
        CL_CONST: begin
          next_uop.imm = const_of(opcode[0], byte_1[0], byte_2[0]);
          group_room   = 2'd1;
        end
        CL_LOAD: begin
          group_room = 2'd1;
          if (local_hit[0]) begin
            next_uop.src2 = src_local[0];
          end else begin
            next_uop.kind = UOP_LOAD;
            next_uop.imm  = STACK_BASE | {21'd0, local_slot[0], 2'b00};
          end
        end
        CL_STORE: begin
          next_uop.src2     = src_stack[5];
          next_uop.dst_slot = local_slot[0];
          group_need        = 3'd1;
          group_store       = 1'b1;
        end
        CL_ALU2: begin
          next_uop.alu_op   = alu_of(opcode[0]);
          next_uop.src1     = src_stack[4];
          next_uop.src2     = src_stack[5];
          next_uop.dst_slot = stack_slot[4];
          group_need        = 3'd2;
        end
        CL_ALU1: begin
          next_uop.alu_op   = ALU_SUB;
          next_uop.src2     = src_stack[5];
          next_uop.dst_slot = stack_slot[5];
          next_uop.imm      = 32'd0;
          group_need        = 3'd1;
        end
        CL_BRANCH: begin
          next_uop.kind      = UOP_BRANCH;
          next_uop.cond      = cond_of(opcode[0]);
          next_uop.dst_valid = 1'b0;
          next_uop.imm       = 32'd0;
          group_branch       = 1'b1;
          if (pd[0][2:0] == 3'h6) begin
            next_uop.src1 = src_stack[4];
            next_uop.src2 = src_stack[5];
            group_need    = 3'd2;
          end else begin
            next_uop.src1 = src_stack[5];
            group_need    = 3'd1;
          end
        end
        CL_GOTO: begin
          next_uop.kind      = UOP_GOTO;
          next_uop.dst_valid = 1'b0;
          group_branch       = 1'b1;
        end
        CL_IINC: begin
          next_uop.alu_op   = ALU_ADD;
          next_uop.src1     = src_local[0];
          next_uop.imm      = {{24{byte_2[0][7]}}, byte_2[0]};
          next_uop.dst_slot = local_slot[0];
          head_trap         = ~iinc_near;
        end
        CL_STACK: begin
          if (stack_move) begin
            next_uop.src2     = src_stack[step_src];
            next_uop.dst_slot = stack_slot[step_dst];
            group_last        = step == step_last;
            group_bytecodes   = {2'd0, group_last};
            if (step == 3'd0) begin
              group_need  = step_need;
              group_room  = step_extent;
              group_delta = {1'b0, step_extent};
            end else if (group_last & (opcode[0] == 8'h5F)) begin
              group_delta = 3'h7;
            end else begin
              group_delta = 3'd0;
            end
          end else begin
            next_uop.kind      = UOP_NOP;
            next_uop.dst_valid = 1'b0;
            group_need         = step_need;
          end
        end
        CL_NOP: begin
          next_uop.kind      = UOP_NOP;
          next_uop.dst_valid = 1'b0;
        end
        default: begin
          next_uop.kind      = UOP_NOP;
          next_uop.dst_valid = 1'b0;
          head_trap          = 1'b1;
        end
      endcase
    end

    next_uop.target    = branch_target;
    next_uop.next_pc   = 13'd0;
    for (int j = 1; j < 13; j++)
      next_uop.next_pc = next_uop.next_pc | (pc_plus[j] & {13{group_end[j]}});
    next_uop.bytecodes = group_bytecodes;
  end

  // ---------------------------------------------------------------------------
  // Issue control
  // ---------------------------------------------------------------------------
  logic wait_branch;
  logic refill_wait;
  logic issue_allowed;
  logic iinc_wait;
  logic window_ready;
  logic head_ready;
  logic output_free;
  logic count_ok;
  logic room_ok;

  // A group is formed only from a full window, so the fold never depends on
  // how fast the queue fills.
  // A requested stop lets a started stack bytecode finish
  assign issue_allowed = ~stop_requested | (step != 3'd0);
  assign iinc_wait     = (cls[0] == CL_IINC) & iinc_near & ~local_hit[0];

  assign window_ready  = window_count == 4'd8;
  assign head_ready    = java_mode & core_running & issue_allowed & ~wait_branch & window_ready & ~head_trap;
  assign output_free   = ~uop_valid | id_ready;
  assign count_ok      = ({2'd0, group_need} <= count_valid) & ~iinc_wait;
  assign room_ok       = (group_room == 2'd0) | ((group_room == 2'd1) & (count_reserved <= ROOM_1_MAX)) | (count_reserved <= ROOM_2_MAX);

  assign fd_step        = head_ready & output_free & count_ok & room_ok;
  assign fd_need_fill   = head_ready & output_free & ~count_ok;
  assign fd_need_room   = head_ready & output_free & count_ok & ~room_ok;
  assign fd_delta       = group_delta;
  assign fd_alloc       = group_room;
  assign fd_bytecodes   = group_bytecodes;
  assign group_length   = encode(group_end);
  assign consume        = (fd_step & group_last) ? group_length : 4'd0;
  // Refill after a redirect and a complex bytecode at the head are not issue
  // cycles; the trap latency has its own counter.
  assign fd_issue_cycle = java_mode & ~(refill_wait & ~fd_step) & ~(head_trap & ~wait_branch);

  // A local stored at or above the new top of stack lies outside the window,
  // even when the group itself popped the slot, so its write-back must also
  // reach the stack memory. The test is made in the cycle after the issue,
  // from the FD/ID register and the new top, to keep it off the fold decision.
  logic issued_write;
  logic issued_store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_write <= 1'b0;
      issued_store <= 1'b0;
    end else begin
      issued_write <= fd_step & next_uop.dst_valid & ((next_uop.kind == UOP_ALU) | (next_uop.kind == UOP_LOAD));
      issued_store <= fd_step & group_store;
    end
  end

  assign fd_writes    = issued_write;
  assign fd_store_out = issued_store & (uop.dst_slot >= top);

  // ---------------------------------------------------------------------------
  // Trap request
  // ---------------------------------------------------------------------------
  assign fd_trap         = java_mode & core_running & ~stop_requested & ~wait_branch & (step == 3'd0) & head_trap & window_ready;
  assign fd_trap_pc      = window_pc;
  assign fd_trap_bytes   = window_bytes[31:0];
  assign fd_trap_next_pc = window_pc + {10'd0, pd[0][5:3]};

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  assign fd_expanding = step != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= '0;
      wait_branch <= 1'b0;
      refill_wait <= 1'b0;
    end else begin
      if (~java_mode)
        step <= 3'd0;
      else if (fd_step)
        step <= group_last ? 3'd0 : step + 3'd1;

      if (java_br_valid | ~java_mode)
        wait_branch <= 1'b0;
      else if (fd_step & group_branch)
        wait_branch <= 1'b1;

      if (java_enter | (java_br_valid & java_br_taken))
        refill_wait <= 1'b1;
      else if (fd_step)
        refill_wait <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // FD/ID register
  // ---------------------------------------------------------------------------
  // Empty while the core is stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uop_valid <= 1'b0;
    end else if (~core_running) begin
      uop_valid <= 1'b0;
    end else if (fd_step) begin
      uop_valid <= 1'b1;
    end else if (id_ready) begin
      uop_valid <= 1'b0;
    end
  end

  // The micro-op gate opens on the registered terms of head_ready, because
  // fd_step itself closes the one-cycle stack-depth loop. The hold
  // multiplexer stays for the cycles in which no group issues.
  logic uop_load;
  logic uop_clk;

  assign uop_load = java_mode & core_running & ~wait_branch & window_ready;

  jfe_clock_gate u_uop_gate (
    .clk         (clk),
    .enable      (uop_load),
    .test_enable (test_enable),
    .gated_clk   (uop_clk)
  );

  always_ff @(posedge uop_clk or negedge rst_n) begin
    if (!rst_n) begin
      uop <= '0;
    end else if (fd_step) begin
      uop <= next_uop;
    end
  end

endmodule
