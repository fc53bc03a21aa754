// -----------------------------------------------------------------------------
// jfe_decode.sv : RV32I and micro-op decode, operand read
// -----------------------------------------------------------------------------

module jfe_decode
  import jfe_pkg::*;
(
  input  logic               clk,
  input  logic               test_enable,
  input  logic               rst_n,

  // Control
  input  logic               run,
  input  logic               ex_stall,
  input  logic               flush,
  input  logic               branch_kill,
  input  logic [31:0]        ex_op1_bypass,
  input  logic [31:0]        ex_op2_bypass,

  // Native instruction
  input  logic               nat_valid,
  input  logic [31:0]        nat_instr,
  input  logic [31:0]        nat_pc,
  output logic               nat_take,

  // Micro-op
  input  logic               uop_valid,
  input  uop_t               uop,
  output logic               id_ready,

  // Register file
  output logic [4:0]         rf_addr_a,
  output logic [4:0]         rf_addr_b,
  input  logic [31:0]        rf_data_a,
  input  logic [31:0]        rf_data_b,

  // Stack cache read ports
  output logic [4:0]         rd_index_a,
  output logic [4:0]         rd_index_b,
  input  logic [31:0]        rd_data_a,
  input  logic [31:0]        rd_data_b,

  // Java slots of the micro-op in ID
  output logic [1:0]         id_read_valid,
  output logic [1:0][8:0]    id_read_slot,
  output logic               id_dst_valid,
  output logic [8:0]         id_dst_slot,

  // ID/EX register
  output logic               ex_valid,
  output logic               ex_java,
  output logic [31:0]        ex_pc,
  output logic [31:0]        ex_op1,
  output logic [ID_BITS-1:0] ex_op1_id,
  output logic [31:0]        ex_op2,
  output logic [ID_BITS-1:0] ex_op2_id,
  output logic [31:0]        ex_imm,
  output alu_op_t            ex_alu_op,
  output logic               ex_op1_pc,
  output logic               ex_op2_imm,
  output logic               ex_link,
  output logic               ex_branch,
  output logic               ex_jal,
  output logic               ex_jalr,
  output logic               ex_java_branch,
  output logic               ex_java_goto,
  output logic               ex_cond_negate,
  output logic [1:0]         ex_cond_kind,
  output logic [12:0]        ex_java_target,
  output logic               ex_load,
  output logic               ex_store,
  output logic [1:0]         ex_size,
  output logic               ex_unsigned,
  output logic               ex_ebreak,
  output logic               ex_dst_wen,
  output logic [ID_BITS-1:0] ex_dst_id
);

  // ---------------------------------------------------------------------------
  // Condition codes
  // ---------------------------------------------------------------------------
  // Kind 0 is equal, 1 signed less, 2 unsigned less and 3 signed less or
  // equal. The negate bit inverts the result.
  localparam logic [1:0] COND_KIND_EQ  = 2'd0;
  localparam logic [1:0] COND_KIND_LT  = 2'd1;
  localparam logic [1:0] COND_KIND_LTU = 2'd2;
  localparam logic [1:0] COND_KIND_LE  = 2'd3;

  // ---------------------------------------------------------------------------
  // RV32I opcodes
  // ---------------------------------------------------------------------------
  localparam logic [6:0] OPC_LUI    = 7'b0110111;
  localparam logic [6:0] OPC_AUIPC  = 7'b0010111;
  localparam logic [6:0] OPC_JAL    = 7'b1101111;
  localparam logic [6:0] OPC_JALR   = 7'b1100111;
  localparam logic [6:0] OPC_BRANCH = 7'b1100011;
  localparam logic [6:0] OPC_LOAD   = 7'b0000011;
  localparam logic [6:0] OPC_STORE  = 7'b0100011;
  localparam logic [6:0] OPC_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPC_OP     = 7'b0110011;
  localparam logic [6:0] OPC_SYSTEM = 7'b1110011;

  // ---------------------------------------------------------------------------
  // Decoded fields
  // ---------------------------------------------------------------------------
  logic               dec_valid;
  logic               dec_java;
  logic [31:0]        dec_op1;
  logic [ID_BITS-1:0] dec_op1_id;
  logic [31:0]        dec_op2;
  logic [ID_BITS-1:0] dec_op2_id;
  logic [31:0]        dec_imm;
  alu_op_t            dec_alu_op;
  logic               dec_op1_pc;
  logic               dec_op2_imm;
  logic               dec_link;
  logic               dec_branch;
  logic               dec_jal;
  logic               dec_jalr;
  logic               dec_java_branch;
  logic               dec_java_goto;
  logic               dec_cond_negate;
  logic [1:0]         dec_cond_kind;
  logic               dec_load;
  logic               dec_store;
  logic [1:0]         dec_size;
  logic               dec_unsigned;
  logic               dec_ebreak;
  logic               dec_dst_wen;
  logic [ID_BITS-1:0] dec_dst_id;

  // ---------------------------------------------------------------------------
  // Native fields
  // ---------------------------------------------------------------------------
  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic        funct7_bit;
  logic [4:0]  rs1;
  logic [4:0]  rs2;
  logic [4:0]  rd;
  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_b;
  logic [31:0] imm_u;
  logic [31:0] imm_j;
  logic        uses_rs1;
  logic        uses_rs2;
  alu_op_t     native_alu_op;

  assign opcode     = nat_instr[6:0];
  assign funct3     = nat_instr[14:12];
  assign funct7_bit = nat_instr[30];
  assign rs1        = nat_instr[19:15];
  assign rs2        = nat_instr[24:20];
  assign rd         = nat_instr[11:7];

  assign imm_i = {{20{nat_instr[31]}}, nat_instr[31:20]};
  assign imm_s = {{20{nat_instr[31]}}, nat_instr[31:25], nat_instr[11:7]};
  assign imm_b = {{19{nat_instr[31]}}, nat_instr[31], nat_instr[7], nat_instr[30:25], nat_instr[11:8], 1'b0};
  assign imm_u = {nat_instr[31:12], 12'd0};
  assign imm_j = {{11{nat_instr[31]}}, nat_instr[31], nat_instr[19:12], nat_instr[20], nat_instr[30:21], 1'b0};

  assign uses_rs1 = opcode == OPC_JALR || opcode == OPC_BRANCH || opcode == OPC_LOAD ||
                    opcode == OPC_STORE || opcode == OPC_OP_IMM || opcode == OPC_OP;
  assign uses_rs2 = opcode == OPC_BRANCH || opcode == OPC_STORE || opcode == OPC_OP;

  assign rf_addr_a = rs1;
  assign rf_addr_b = rs2;

  // ALU operation
  always_comb begin
    case (funct3)
      3'b000:  native_alu_op = (opcode == OPC_OP && funct7_bit) ? ALU_SUB : ALU_ADD;
      3'b001:  native_alu_op = ALU_SLL;
      3'b010:  native_alu_op = ALU_SLT;
      3'b011:  native_alu_op = ALU_SLTU;
      3'b100:  native_alu_op = ALU_XOR;
      3'b101:  native_alu_op = funct7_bit ? ALU_SRA : ALU_SRL;
      3'b110:  native_alu_op = ALU_OR;
      default: native_alu_op = ALU_AND;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Micro-op sources
  // ---------------------------------------------------------------------------
  logic [31:0]        src1_value;
  logic [ID_BITS-1:0] src1_id;
  logic [31:0]        src2_value;
  logic [ID_BITS-1:0] src2_id;
  logic               uop_reads_src1;
  logic               uop_reads_src2;
  logic               uop_writes;
  logic [31:0]        uop_stack_addr;

  assign rd_index_a = uop.src1.index;
  assign rd_index_b = uop.src2.index;

  assign src1_value = uop.src1.use_imm ? uop.imm : rd_data_a;
  assign src1_id    = uop.src1.use_imm ? '0 : uop.src1.id;
  assign src2_value = uop.src2.use_imm ? uop.imm : rd_data_b;
  assign src2_id    = uop.src2.use_imm ? '0 : uop.src2.id;

  assign uop_reads_src1 = uop.kind == UOP_ALU || uop.kind == UOP_BRANCH || uop.kind == UOP_STORE;
  assign uop_reads_src2 = uop.kind == UOP_ALU || uop.kind == UOP_BRANCH;
  assign uop_writes     = uop.dst_valid && (uop.kind == UOP_ALU || uop.kind == UOP_LOAD);
  assign uop_stack_addr = {STACK_BASE[31:11], uop.imm[10:2], 2'b00};

  assign id_read_valid[0] = uop_valid & uop_reads_src1 & ~uop.src1.use_imm & uop.src1.id[ID_BITS-1];
  assign id_read_valid[1] = uop_valid & uop_reads_src2 & ~uop.src2.use_imm & uop.src2.id[ID_BITS-1];
  assign id_read_slot[0]  = uop.src1.id[SLOT_BITS-1:0];
  assign id_read_slot[1]  = uop.src2.id[SLOT_BITS-1:0];
  assign id_dst_valid     = uop_valid & uop_writes;
  assign id_dst_slot      = uop.dst_slot;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  always_comb begin
    dec_valid       = uop_valid | nat_valid;
    dec_java        = uop_valid;
    dec_op1         = '0;
    dec_op1_id      = '0;
    dec_op2         = '0;
    dec_op2_id      = '0;
    dec_imm         = '0;
    dec_alu_op      = ALU_ADD;
    dec_op1_pc      = 1'b0;
    dec_op2_imm     = 1'b0;
    dec_link        = 1'b0;
    dec_branch      = 1'b0;
    dec_jal         = 1'b0;
    dec_jalr        = 1'b0;
    dec_java_branch = 1'b0;
    dec_java_goto   = 1'b0;
    dec_cond_negate = 1'b0;
    dec_cond_kind   = COND_KIND_EQ;
    dec_load        = 1'b0;
    dec_store       = 1'b0;
    dec_size        = 2'd2;
    dec_unsigned    = 1'b0;
    dec_ebreak      = 1'b0;
    dec_dst_wen     = 1'b0;
    dec_dst_id      = '0;

    if (uop_valid) begin
      // Micro-op from the fold decoder
      dec_dst_wen = uop_writes;
      dec_dst_id  = {1'b1, uop.dst_slot};
      case (uop.kind)
        UOP_ALU: begin
          dec_op1    = src1_value;
          dec_op1_id = src1_id;
          dec_op2    = src2_value;
          dec_op2_id = src2_id;
          dec_alu_op = uop.alu_op;
        end
        UOP_BRANCH: begin
          dec_op1         = src1_value;
          dec_op1_id      = src1_id;
          dec_op2         = src2_value;
          dec_op2_id      = src2_id;
          dec_java_branch = 1'b1;
          case (uop.cond)
            COND_EQ: begin
              dec_cond_negate = 1'b0;
              dec_cond_kind   = COND_KIND_EQ;
            end
            COND_NE: begin
              dec_cond_negate = 1'b1;
              dec_cond_kind   = COND_KIND_EQ;
            end
            COND_LT: begin
              dec_cond_negate = 1'b0;
              dec_cond_kind   = COND_KIND_LT;
            end
            COND_GE: begin
              dec_cond_negate = 1'b1;
              dec_cond_kind   = COND_KIND_LT;
            end
            COND_GT: begin
              dec_cond_negate = 1'b1;
              dec_cond_kind   = COND_KIND_LE;
            end
            default: begin
              dec_cond_negate = 1'b0;
              dec_cond_kind   = COND_KIND_LE;
            end
          endcase
        end
        UOP_GOTO: begin
          dec_java_goto = 1'b1;
        end
        UOP_LOAD: begin
          dec_imm  = uop_stack_addr;
          dec_load = 1'b1;
        end
        UOP_STORE: begin
          dec_op2    = src1_value;
          dec_op2_id = src1_id;
          dec_imm    = uop_stack_addr;
          dec_store  = 1'b1;
        end
        default: begin
        end
      endcase
    end else begin
      // Native instruction
      dec_op1      = uses_rs1 ? rf_data_a : '0;
      dec_op1_id   = uses_rs1 ? {5'd0, rs1} : '0;
      dec_op2      = uses_rs2 ? rf_data_b : '0;
      dec_op2_id   = uses_rs2 ? {5'd0, rs2} : '0;
      dec_dst_id   = {5'd0, rd};
      dec_size     = funct3[1:0];
      dec_unsigned = funct3[2];
      case (opcode)
        OPC_LUI: begin
          dec_imm     = imm_u;
          dec_op2_imm = 1'b1;
          dec_dst_wen = rd != 5'd0;
        end
        OPC_AUIPC: begin
          dec_imm     = imm_u;
          dec_op1_pc  = 1'b1;
          dec_op2_imm = 1'b1;
          dec_dst_wen = rd != 5'd0;
        end
        OPC_JAL: begin
          dec_imm     = imm_j;
          dec_link    = 1'b1;
          dec_jal     = 1'b1;
          dec_dst_wen = rd != 5'd0;
        end
        OPC_JALR: begin
          dec_imm     = imm_i;
          dec_link    = 1'b1;
          dec_jalr    = 1'b1;
          dec_dst_wen = rd != 5'd0;
        end
        OPC_BRANCH: begin
          dec_imm         = imm_b;
          dec_branch      = 1'b1;
          dec_cond_negate = funct3[0];
          case (funct3[2:1])
            2'b00:   dec_cond_kind = COND_KIND_EQ;
            2'b11:   dec_cond_kind = COND_KIND_LTU;
            default: dec_cond_kind = COND_KIND_LT;
          endcase
        end
        OPC_LOAD: begin
          dec_imm     = imm_i;
          dec_load    = 1'b1;
          dec_dst_wen = rd != 5'd0;
        end
        OPC_STORE: begin
          // The result carries the address plus 4, the stop point of a
          // store of 0 to RUN.
          dec_imm   = imm_s;
          dec_link  = 1'b1;
          dec_store = 1'b1;
        end
        OPC_OP_IMM: begin
          dec_imm     = imm_i;
          dec_op2_imm = 1'b1;
          dec_alu_op  = (funct3 == 3'b000) ? ALU_ADD : native_alu_op;
          dec_dst_wen = rd != 5'd0;
        end
        OPC_OP: begin
          dec_alu_op  = native_alu_op;
          dec_dst_wen = rd != 5'd0;
        end
        OPC_SYSTEM: begin
          dec_link   = 1'b1;
          dec_ebreak = funct3 == 3'b000 && nat_instr[20];
        end
        default: begin
          // FENCE, ECALL and unknown opcodes retire as no-operation
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Stall
  // ---------------------------------------------------------------------------
  // An operand produced by a load in EX is not ready until that load is in
  // WB, so the consumer waits one cycle in ID.
  logic load_use;
  logic stall;

  assign load_use = dec_valid & ex_valid & ex_load & ex_dst_wen &
                    ((dec_op1_id != '0 && dec_op1_id == ex_dst_id) ||
                     (dec_op2_id != '0 && dec_op2_id == ex_dst_id));

  assign stall    = ~run | flush | ex_stall | load_use;
  assign id_ready = ~stall;
  assign nat_take = nat_valid & ~uop_valid & ~stall;

  // ---------------------------------------------------------------------------
  // ID/EX register
  // ---------------------------------------------------------------------------
  // An instruction held in EX keeps its bypassed operands, because their
  // producers move on to WB and retire while it waits.
  logic advance;

  assign advance = dec_valid & ~stall & ~branch_kill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
    end else if (flush || branch_kill || !ex_stall) begin
      ex_valid <= advance & ~flush;
    end
  end

  // Fields gate
  // The enable leaves out the load-use stall, the flush and the branch kill,
  // which arrive late. It covers every advance, and whatever it loads
  // beyond that stands behind a cleared valid bit.
  logic fields_enable;
  logic fields_clk;

  assign fields_enable = dec_valid & run & ~ex_stall;

  jfe_clock_gate u_gate_id_ex (
    .clk         (clk),
    .enable      (fields_enable),
    .test_enable (test_enable),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      ex_java        <= 1'b0;
      ex_pc          <= '0;
      ex_op1_id      <= '0;
      ex_op2_id      <= '0;
      ex_imm         <= '0;
      ex_alu_op      <= ALU_ADD;
      ex_op1_pc      <= 1'b0;
      ex_op2_imm     <= 1'b0;
      ex_link        <= 1'b0;
      ex_branch      <= 1'b0;
      ex_jal         <= 1'b0;
      ex_jalr        <= 1'b0;
      ex_java_branch <= 1'b0;
      ex_java_goto   <= 1'b0;
      ex_cond_negate <= 1'b0;
      ex_cond_kind   <= COND_KIND_EQ;
      ex_java_target <= '0;
      ex_load        <= 1'b0;
      ex_store       <= 1'b0;
      ex_size        <= 2'd2;
      ex_unsigned    <= 1'b0;
      ex_ebreak      <= 1'b0;
      ex_dst_wen     <= 1'b0;
      ex_dst_id      <= '0;
    end else begin
      ex_java        <= dec_java;
      ex_pc          <= nat_pc;
      ex_op1_id      <= dec_op1_id;
      ex_op2_id      <= dec_op2_id;
      ex_imm         <= dec_imm;
      ex_alu_op      <= dec_alu_op;
      ex_op1_pc      <= dec_op1_pc;
      ex_op2_imm     <= dec_op2_imm;
      ex_link        <= dec_link;
      ex_branch      <= dec_branch;
      ex_jal         <= dec_jal;
      ex_jalr        <= dec_jalr;
      ex_java_branch <= dec_java_branch;
      ex_java_goto   <= dec_java_goto;
      ex_cond_negate <= dec_cond_negate;
      ex_cond_kind   <= dec_cond_kind;
      ex_java_target <= uop.target;
      ex_load        <= dec_load;
      ex_store       <= dec_store;
      ex_size        <= dec_size;
      ex_unsigned    <= dec_unsigned;
      ex_ebreak      <= dec_ebreak;
      ex_dst_wen     <= dec_dst_wen;
      ex_dst_id      <= dec_dst_id;
    end
  end

  // Operands gate
  // Operands load with the fields, and also while a valid instruction waits
  // in EX, to take the bypassed values.
  logic operands_enable;
  logic operands_clk;

  assign operands_enable = fields_enable | (ex_valid & ex_stall);

  jfe_clock_gate u_gate_operands (
    .clk         (clk),
    .enable      (operands_enable),
    .test_enable (test_enable),
    .gated_clk   (operands_clk)
  );

  always_ff @(posedge operands_clk or negedge rst_n) begin
    if (!rst_n) begin
      ex_op1 <= '0;
      ex_op2 <= '0;
    end else if (flush || branch_kill || !ex_stall) begin
      ex_op1 <= dec_op1;
      ex_op2 <= dec_op2;
    end else begin
      ex_op1 <= ex_op1_bypass;
      ex_op2 <= ex_op2_bypass;
    end
  end

endmodule
