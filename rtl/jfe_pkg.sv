// -----------------------------------------------------------------------------
// jfe_pkg.sv : shared widths, address map and micro-op format
// -----------------------------------------------------------------------------

package jfe_pkg;

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------
  localparam logic [31:0] NATIVE_BASE  = 32'h0000_0000;
  localparam logic [31:0] DATA_BASE    = 32'h1000_0000;
  localparam logic [31:0] STACK_BASE   = 32'h2000_0000;
  localparam logic [31:0] APPLET_BASE  = 32'h3000_0000;
  localparam logic [31:0] HANDLER_BASE = 32'h3800_0000;
  localparam logic [31:0] XSRAM_BASE   = 32'h4000_0000;
  localparam logic [31:0] CTRL_BASE    = 32'hF000_0000;

  // ---------------------------------------------------------------------------
  // Control register offsets
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_CORE_CTRL         = 12'h000;
  localparam logic [11:0] REG_CORE_STATUS       = 12'h004;
  localparam logic [11:0] REG_BOOT_PC           = 12'h008;
  localparam logic [11:0] REG_RING_STATUS       = 12'h00C;
  localparam logic [11:0] REG_JPC               = 12'h010;
  localparam logic [11:0] REG_JSP               = 12'h014;
  localparam logic [11:0] REG_JLV               = 12'h018;
  localparam logic [11:0] REG_JAVA_ENTER        = 12'h01C;
  localparam logic [11:0] REG_STACK_PUSH        = 12'h020;
  localparam logic [11:0] REG_STACK_POP         = 12'h024;
  localparam logic [11:0] REG_STACK_TOP         = 12'h028;
  localparam logic [11:0] REG_TRAP_PC           = 12'h02C;
  localparam logic [11:0] REG_TRAP_BYTES        = 12'h030;
  localparam logic [11:0] REG_TRAP_NEXT_PC      = 12'h034;
  localparam logic [11:0] REG_BIST_CTRL         = 12'h040;
  localparam logic [11:0] REG_BIST_STATUS       = 12'h044;
  localparam logic [11:0] REG_STOP_PC           = 12'h048;
  localparam logic [11:0] REG_CHIP_ID           = 12'h04C;
  localparam logic [11:0] REG_CNT_CYCLES        = 12'h080;
  localparam logic [11:0] REG_CNT_UOPS          = 12'h084;
  localparam logic [11:0] REG_CNT_ISSUE_CYCLES  = 12'h088;
  localparam logic [11:0] REG_CNT_BYTECODES     = 12'h08C;
  localparam logic [11:0] REG_CNT_STACK_ENTRIES = 12'h090;
  localparam logic [11:0] REG_CNT_STACK_STALLS  = 12'h094;
  localparam logic [11:0] REG_CNT_TRAPS         = 12'h098;
  localparam logic [11:0] REG_TRAP_CYCLES       = 12'h09C;
  localparam logic [11:0] REG_CNT_INSTRET       = 12'h0A0;
  localparam logic [11:0] REG_CNT_CLEAR         = 12'h0FC;

  // ---------------------------------------------------------------------------
  // Widths
  // ---------------------------------------------------------------------------
  localparam int SLOT_BITS = 9;
  localparam int JPC_BITS  = 13;
  localparam int ID_BITS   = 10;

  // ---------------------------------------------------------------------------
  // Micro-op format
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    UOP_NOP    = 3'd0,
    UOP_ALU    = 3'd1,
    UOP_BRANCH = 3'd2,
    UOP_GOTO   = 3'd3,
    UOP_LOAD   = 3'd4,
    UOP_STORE  = 3'd5
  } uop_kind_t;

  typedef enum logic [3:0] {
    ALU_ADD  = 4'd0,
    ALU_SUB  = 4'd1,
    ALU_AND  = 4'd2,
    ALU_OR   = 4'd3,
    ALU_XOR  = 4'd4,
    ALU_SLL  = 4'd5,
    ALU_SRL  = 4'd6,
    ALU_SRA  = 4'd7,
    ALU_SLT  = 4'd8,
    ALU_SLTU = 4'd9,
    ALU_PASS = 4'd10
  } alu_op_t;

  // Java compares operand 1 against operand 2
  typedef enum logic [2:0] {
    COND_EQ = 3'd0,
    COND_NE = 3'd1,
    COND_LT = 3'd2,
    COND_GE = 3'd3,
    COND_GT = 3'd4,
    COND_LE = 3'd5
  } cond_t;

  // A source is a stack slot read through a cache read port, or the immediate.
  // ALU_PASS returns operand 2. A load or store addresses imm (a Java stack
  // byte address); a store writes operand 1.
  typedef struct packed {
    logic                 use_imm;
    logic [ID_BITS-1:0]   id;
    logic [4:0]           index;
  } uop_src_t;

  typedef struct packed {
    uop_kind_t            kind;
    alu_op_t              alu_op;
    cond_t                cond;
    uop_src_t             src1;
    uop_src_t             src2;
    logic [31:0]          imm;
    logic                 dst_valid;
    logic [SLOT_BITS-1:0] dst_slot;
    logic [JPC_BITS-1:0]  pc;
    logic [JPC_BITS-1:0]  target;
    logic [JPC_BITS-1:0]  next_pc;
    logic [2:0]           bytecodes;
  } uop_t;

endpackage
