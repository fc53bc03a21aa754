// -----------------------------------------------------------------------------
// jfe_memory_stage.sv : load/store unit, control registers and write-back
// -----------------------------------------------------------------------------

module jfe_memory_stage
  import jfe_pkg::*;
(
  input  logic               clk,
  input  logic               test_enable,
  input  logic               rst_n,

  // Instruction in EX
  input  logic               ex_valid,
  input  logic               ex_fire,
  input  logic               ex_java,
  input  logic               ex_load,
  input  logic               ex_store,
  input  logic [1:0]         ex_size,
  input  logic               ex_unsigned,
  input  logic               ex_ebreak,
  input  logic               ex_dst_wen,
  input  logic [ID_BITS-1:0] ex_dst_id,
  input  logic [31:0]        x_result,
  input  logic [31:0]        x_addr,
  input  logic [31:0]        x_wdata,
  input  logic [3:0]         x_byte_mask,
  input  logic [31:0]        x_store_value,

  // Pipeline control
  output logic               ex_stall,
  output logic               flush,
  output logic               running,
  output logic               start,
  output logic [31:0]        start_pc,

  // Stop point sources
  input  logic               fd_uop_valid,
  input  logic               fd_expanding,
  input  logic               trap_busy,
  input  logic               nat_valid,
  input  logic [31:0]        nat_pc,
  input  logic [12:0]        window_pc,
  output logic               stop_requested,
  output logic               stop_taken,

  // Bypass sources
  output logic               mem_fwd_valid,
  output logic [ID_BITS-1:0] mem_fwd_id,
  output logic [31:0]        mem_fwd_value,
  output logic               wb_fwd_valid,
  output logic [ID_BITS-1:0] wb_fwd_id,
  output logic [31:0]        wb_fwd_value,

  // Write-back
  output logic               rf_we,
  output logic [4:0]         rf_waddr,
  output logic [31:0]        rf_wdata,
  output logic               wb_valid,
  output logic [8:0]         wb_slot,
  output logic [31:0]        wb_data,
  output logic               mem_dst_valid,
  output logic [8:0]         mem_dst_slot,

  // Code banks, through the fetch
  output logic               code_req,
  output logic               code_we,
  output logic [10:0]        code_addr,
  output logic [31:0]        code_wdata,
  output logic [31:0]        code_wmask,
  input  logic [31:0]        code_rdata,

  // Data banks
  output logic [1:0]         data_en,
  output logic               data_we,
  output logic [9:0]         data_addr,
  output logic [31:0]        data_wdata,
  output logic [31:0]        data_wmask,
  input  logic [31:0]        data_rdata0,
  input  logic [31:0]        data_rdata1,

  // Applet banks
  output logic [1:0]         applet_en,
  output logic               applet_we,
  output logic [9:0]         applet_addr,
  output logic [31:0]        applet_wdata,
  input  logic [31:0]        applet_rdata0,
  input  logic [31:0]        applet_rdata1,
  input  logic               fq_req,
  input  logic [10:0]        fq_addr,
  output logic               fq_gnt,
  output logic               fq_rvalid,
  output logic [31:0]        fq_rdata,

  // Handler table
  output logic               handler_en,
  output logic               handler_we,
  output logic [7:0]         handler_addr,
  output logic [15:0]        handler_wdata,
  input  logic [15:0]        handler_rdata,
  input  logic               ht_req,
  input  logic [7:0]         ht_addr,
  output logic               ht_gnt,
  output logic               ht_rvalid,
  output logic [15:0]        ht_rdata,

  // Stack unit
  output logic               su_req,
  output logic               su_we,
  output logic [11:0]        su_addr,
  output logic [31:0]        su_wdata,
  input  logic               su_ready,
  input  logic [31:0]        su_rdata,

  // External SRAM
  output logic               xs_req,
  output logic               xs_we,
  output logic [1:0]         xs_size,
  output logic [17:0]        xs_addr,
  output logic [31:0]        xs_wdata,
  input  logic               xs_ready,
  input  logic [31:0]        xs_rdata,

  // Ring agent
  input  logic               ra_req,
  input  logic               ra_we,
  input  logic [31:0]        ra_addr,
  input  logic [31:0]        ra_wdata,
  output logic               ra_ack,
  output logic [31:0]        ra_rdata,
  input  logic [2:0]         ring_status,
  output logic               ring_status_clear_we,
  output logic [2:0]         ring_status_clear,

  // Memory BIST
  output logic               bist_start,
  input  logic               bist_busy,
  input  logic               bist_done,
  input  logic               bist_fail,
  input  logic [7:0]         bist_fail_mask,

  // Java mode
  input  logic               java_mode,
  output logic               java_enter,
  output logic [12:0]        java_enter_pc
);

  // ---------------------------------------------------------------------------
  // Regions
  // ---------------------------------------------------------------------------
  localparam logic [2:0] REGION_NONE    = 3'd0;
  localparam logic [2:0] REGION_CODE    = 3'd1;
  localparam logic [2:0] REGION_DATA    = 3'd2;
  localparam logic [2:0] REGION_STACK   = 3'd3;
  localparam logic [2:0] REGION_APPLET  = 3'd4;
  localparam logic [2:0] REGION_HANDLER = 3'd5;
  localparam logic [2:0] REGION_XSRAM   = 3'd6;
  localparam logic [2:0] REGION_CTRL    = 3'd7;

  // Load data sources in WB
  localparam logic [1:0] SOURCE_RESULT = 2'd0;
  localparam logic [1:0] SOURCE_DATA   = 2'd1;
  localparam logic [1:0] SOURCE_CODE   = 2'd2;
  localparam logic [1:0] SOURCE_APPLET = 2'd3;

  // Region from the upper address bits
  function automatic logic [2:0] region_of(input logic [31:27] upper);
    if (upper[31:28] == NATIVE_BASE[31:28]) begin
      region_of = REGION_CODE;
    end else if (upper[31:28] == DATA_BASE[31:28]) begin
      region_of = REGION_DATA;
    end else if (upper[31:28] == STACK_BASE[31:28]) begin
      region_of = REGION_STACK;
    end else if (upper == APPLET_BASE[31:27]) begin
      region_of = REGION_APPLET;
    end else if (upper == HANDLER_BASE[31:27]) begin
      region_of = REGION_HANDLER;
    end else if (upper[31:28] == XSRAM_BASE[31:28]) begin
      region_of = REGION_XSRAM;
    end else if (upper[31:28] == CTRL_BASE[31:28]) begin
      region_of = REGION_CTRL;
    end else begin
      region_of = REGION_NONE;
    end
  endfunction

  // Control offsets served by the stack unit
  function automatic logic stack_unit_register(input logic [11:0] offset);
    logic low;
    logic high;
    low  = offset[7:0] >= 8'h10 && offset[7:0] <= 8'h3C && offset[7:0] != REG_JAVA_ENTER[7:0];
    high = offset[7:0] >= 8'h80 && offset[7:0] != REG_CNT_INSTRET[7:0];
    stack_unit_register = offset[11:8] == 4'h0 && (low || high);
  endfunction

  function automatic logic [31:0] expand_mask(input logic [3:0] byte_mask);
    expand_mask = {{8{byte_mask[3]}}, {8{byte_mask[2]}}, {8{byte_mask[1]}}, {8{byte_mask[0]}}};
  endfunction

  // ---------------------------------------------------------------------------
  // EX/MEM register
  // ---------------------------------------------------------------------------
  logic               m_valid;
  logic               m_ring;
  logic               m_java;
  logic               m_load;
  logic               m_store;
  logic [1:0]         m_size;
  logic               m_unsigned;
  logic               m_ebreak;
  logic               m_wen;
  logic [ID_BITS-1:0] m_dst_id;
  logic [31:0]        m_result;
  logic [17:0]        m_addr;
  logic [31:0]        m_wdata;
  logic [2:0]         m_region;
  logic               m_done;
  logic               m_issued;
  logic [31:0]        m_data;

  // ---------------------------------------------------------------------------
  // MEM/WB register
  // ---------------------------------------------------------------------------
  logic               w_valid;
  logic               w_ring;
  logic               w_java;
  logic               w_load;
  logic               w_wen;
  logic [ID_BITS-1:0] w_dst_id;
  logic [31:0]        w_result;
  logic [1:0]         w_source;
  logic [1:0]         w_addr_low;
  logic [1:0]         w_size;
  logic               w_unsigned;

  // ---------------------------------------------------------------------------
  // Core state
  // ---------------------------------------------------------------------------
  logic        halted;
  logic        ebreak_seen;
  logic [31:0] boot_pc;
  logic        ring_busy;
  logic [31:0] instret;
  logic        stop_valid;
  logic        stop_java;
  logic [31:0] stop_pc;

  // ---------------------------------------------------------------------------
  // MEM occupancy
  // ---------------------------------------------------------------------------
  // Slow accesses wait for a registered done flag, so the stall seen by the
  // earlier stages comes from flip-flops alone.
  logic m_slow;
  logic mem_stall;
  logic mem_leave;
  logic ring_insert;

  assign m_slow = m_ebreak || m_region == REGION_STACK || m_region == REGION_HANDLER ||
                  m_region == REGION_XSRAM || m_region == REGION_CTRL;

  assign mem_stall   = m_valid & m_slow & ~m_done;
  assign mem_leave   = m_valid & ~mem_stall;
  assign ring_insert = ra_req & ~ring_busy & ~mem_stall;
  assign ex_stall    = mem_stall | ring_insert;

  // ---------------------------------------------------------------------------
  // Access issued at the EX/MEM edge
  // ---------------------------------------------------------------------------
  // The macros are clocked early and sample this address at the edge that
  // moves the access into MEM. The ring has priority over the pipeline.
  logic        access;
  logic        access_we;
  logic [31:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_wmask;
  logic [2:0]  access_region;
  logic        applet_access;

  assign access        = ring_insert | (ex_fire & (ex_load | ex_store));
  assign access_we     = ring_insert ? ra_we : ex_store;
  assign access_addr   = ring_insert ? ra_addr : x_addr;
  assign access_wdata  = ring_insert ? ra_wdata : x_wdata;
  assign access_wmask  = ring_insert ? '1 : expand_mask(x_byte_mask);
  assign access_region = region_of(access_addr[31:27]);

  // Code banks
  assign code_req   = access && access_region == REGION_CODE;
  assign code_we    = access_we;
  assign code_addr  = access_addr[12:2];
  assign code_wdata = access_wdata;
  assign code_wmask = access_wmask;

  // Data banks
  logic data_access;

  assign data_access = access && access_region == REGION_DATA;
  assign data_en[0]  = data_access & ~access_addr[12];
  assign data_en[1]  = data_access & access_addr[12];
  assign data_we     = access_we;
  assign data_addr   = access_addr[11:2];
  assign data_wdata  = access_wdata;
  assign data_wmask  = access_wmask;

  // Applet banks
  // Native stores are ignored here. The queue is refused while any native
  // load or store is in EX, so its grant comes from flip-flops and not from
  // the address adder.
  logic applet_bank;
  logic ring_applet;
  logic native_memory_in_ex;

  assign applet_access       = access && access_region == REGION_APPLET && (ring_insert || !access_we);
  assign ring_applet         = ra_req && region_of(ra_addr[31:27]) == REGION_APPLET;
  assign native_memory_in_ex = ex_valid & ~ex_java & (ex_load | ex_store);
  assign fq_gnt              = fq_req & ~ring_applet & ~native_memory_in_ex;
  assign applet_bank         = applet_access ? access_addr[2] : fq_addr[0];
  assign applet_en[0]        = (applet_access | fq_gnt) & ~applet_bank;
  assign applet_en[1]        = (applet_access | fq_gnt) & applet_bank;
  assign applet_we           = applet_access & access_we;
  assign applet_addr         = applet_access ? access_addr[12:3] : fq_addr[10:1];
  assign applet_wdata        = access_wdata;

  // ---------------------------------------------------------------------------
  // Read registers beside the macros
  // ---------------------------------------------------------------------------
  logic        data_bank_q;
  logic [31:0] data_read;
  logic        applet_bank_q;
  logic [31:0] applet_read;
  logic [15:0] handler_read;
  logic        fq_pending;
  logic        ht_pending;
  logic        data_pending;
  logic        applet_pending;
  logic        handler_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_bank_q     <= 1'b0;
      applet_bank_q   <= 1'b0;
      fq_pending      <= 1'b0;
      fq_rvalid       <= 1'b0;
      ht_pending      <= 1'b0;
      ht_rvalid       <= 1'b0;
      data_pending    <= 1'b0;
      applet_pending  <= 1'b0;
      handler_pending <= 1'b0;
    end else begin
      data_bank_q     <= access_addr[12];
      applet_bank_q   <= applet_bank;
      fq_pending      <= fq_gnt;
      fq_rvalid       <= fq_pending;
      ht_pending      <= ht_req;
      ht_rvalid       <= ht_pending;
      data_pending    <= data_access;
      applet_pending  <= applet_access | fq_gnt;
      handler_pending <= handler_en;
    end
  end

  // Each read register loads only in the cycle after its macro was accessed
  logic data_read_clk;
  logic applet_read_clk;
  logic handler_read_clk;

  jfe_clock_gate u_gate_data_read (
    .clk         (clk),
    .enable      (data_pending),
    .test_enable (test_enable),
    .gated_clk   (data_read_clk)
  );

  always_ff @(posedge data_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_read <= '0;
    end else begin
      data_read <= data_bank_q ? data_rdata1 : data_rdata0;
    end
  end

  jfe_clock_gate u_gate_applet_read (
    .clk         (clk),
    .enable      (applet_pending),
    .test_enable (test_enable),
    .gated_clk   (applet_read_clk)
  );

  always_ff @(posedge applet_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      applet_read <= '0;
    end else begin
      applet_read <= applet_bank_q ? applet_rdata1 : applet_rdata0;
    end
  end

  jfe_clock_gate u_gate_handler_read (
    .clk         (clk),
    .enable      (handler_pending),
    .test_enable (test_enable),
    .gated_clk   (handler_read_clk)
  );

  always_ff @(posedge handler_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      handler_read <= '0;
    end else begin
      handler_read <= handler_rdata;
    end
  end

  assign fq_rdata = applet_read;
  assign ht_rdata = handler_read;

  // ---------------------------------------------------------------------------
  // Handler table port
  // ---------------------------------------------------------------------------
  // A trap takes the port whenever it asks, and an access from MEM waits.
  logic handler_access;
  logic handler_issue;

  assign handler_access = m_valid && m_region == REGION_HANDLER && !m_issued && !m_done &&
                          (m_ring || m_load);
  assign handler_issue  = handler_access & ~ht_req;
  assign ht_gnt         = ht_req;
  assign handler_en     = ht_req | handler_issue;
  assign handler_we     = handler_issue & m_store;
  assign handler_addr   = ht_req ? ht_addr : m_addr[9:2];
  assign handler_wdata  = m_wdata[15:0];

  // ---------------------------------------------------------------------------
  // Stack unit and external SRAM ports
  // ---------------------------------------------------------------------------
  logic m_offset_unit;
  logic m_local_register;

  assign m_offset_unit    = stack_unit_register(m_addr[11:0]);
  assign m_local_register = m_region == REGION_CTRL && !m_offset_unit;

  assign su_req   = m_valid && !m_done &&
                    (m_region == REGION_STACK || (m_region == REGION_CTRL && m_offset_unit));
  assign su_we    = m_store;
  assign su_addr  = (m_region == REGION_STACK) ? {1'b0, m_addr[10:0]} : {4'b1000, m_addr[7:0]};
  assign su_wdata = m_wdata;

  assign xs_req   = m_valid && !m_done && m_region == REGION_XSRAM;
  assign xs_we    = m_store;
  assign xs_size  = m_size;
  assign xs_addr  = m_addr[17:0];
  assign xs_wdata = m_wdata;

  // ---------------------------------------------------------------------------
  // Done flag of a slow access
  // ---------------------------------------------------------------------------
  logic done_now;

  always_comb begin
    case (m_region)
      REGION_STACK:   done_now = su_ready;
      REGION_XSRAM:   done_now = xs_ready;
      REGION_HANDLER: done_now = m_issued | ~(m_ring | m_load);
      REGION_CTRL:    done_now = m_offset_unit ? su_ready : 1'b1;
      default:        done_now = 1'b1;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Control register writes and serializing events
  // ---------------------------------------------------------------------------
  // These act when the access leaves MEM. A halt or a Java entry also flushes
  // the younger instructions in EX, ID and IF.
  logic [11:0] m_offset;
  logic        ctrl_write;
  logic        write_core_ctrl;
  logic        halt_event;
  logic        enter_event;
  logic        ring_stop;
  logic        ring_run;
  logic        restart;
  logic        resume_java;

  assign m_offset        = m_addr[11:0];
  assign ctrl_write      = mem_leave && m_store && m_region == REGION_CTRL;
  assign write_core_ctrl = ctrl_write && m_offset == REG_CORE_CTRL;

  // The program's own stop flushes; the ring's only requests a stop
  assign halt_event  = (mem_leave & m_ebreak) |
                       (write_core_ctrl & ~m_wdata[0] & running & ~m_ring);
  assign ring_stop   = write_core_ctrl & m_ring & ~m_wdata[0] & running;
  assign enter_event = ctrl_write && m_offset == REG_JAVA_ENTER && running && !m_ring;
  assign flush       = halt_event | enter_event;

  // Start at BOOT_PC, or resume at the stop point when one is valid
  assign ring_run    = write_core_ctrl & m_ring & m_wdata[0] & ~running;
  assign restart     = ring_run & (~m_wdata[1] | stop_valid);
  assign resume_java = ring_run & m_wdata[1] & stop_valid & stop_java;
  assign start       = restart & ~resume_java;
  assign start_pc    = m_wdata[1] ? stop_pc : boot_pc;

  // A JAVA_ENTER store never comes from the ring, so m_ring marks a resume
  assign java_enter    = enter_event | resume_java;
  assign java_enter_pc = m_ring ? stop_pc[12:0] : m_wdata[12:0];

  // ---------------------------------------------------------------------------
  // Ring stop
  // ---------------------------------------------------------------------------
  // Every condition comes from a register. In native mode the stop waits for
  // an instruction in ID, so the stop point is never a read still in flight.
  logic        drained;
  logic [31:0] stop_point;

  assign drained    = ~fd_uop_valid & ~ex_valid & ~m_valid & ~fd_expanding & ~trap_busy & (java_mode | nat_valid);
  assign stop_taken = stop_requested & drained;
  assign stop_point = java_mode ? {19'd0, window_pc} : nat_pc;

  assign ring_status_clear_we = ctrl_write && m_offset == REG_RING_STATUS;
  assign ring_status_clear    = m_wdata[2:0];
  assign bist_start           = ctrl_write && m_offset == REG_BIST_CTRL && m_wdata[0] && !running;

  // ---------------------------------------------------------------------------
  // Control register reads
  // ---------------------------------------------------------------------------
  logic [31:0] ctrl_read;
  logic [31:0] chip_id;

  jfe_chip_id u_chip_id (
    .id (chip_id)
  );

  always_comb begin
    case (m_offset)
      REG_CORE_CTRL:    ctrl_read = {31'd0, running};
      REG_CORE_STATUS:  ctrl_read = {25'd0, stop_java, stop_valid, stop_requested, ebreak_seen, halted, java_mode, running};
      REG_BOOT_PC:      ctrl_read = boot_pc;
      REG_STOP_PC:      ctrl_read = stop_pc;
      REG_CHIP_ID:      ctrl_read = chip_id;
      REG_RING_STATUS:  ctrl_read = {29'd0, ring_status};
      REG_BIST_STATUS:  ctrl_read = {16'd0, bist_fail_mask, 5'd0, bist_fail, bist_done, bist_busy};
      REG_CNT_INSTRET:  ctrl_read = instret;
      default:          ctrl_read = '0;
    endcase
  end

  // Read data of a slow load
  logic [31:0] slow_read;

  always_comb begin
    if (m_region == REGION_HANDLER) begin
      slow_read = {16'd0, handler_read};
    end else if (m_local_register) begin
      slow_read = ctrl_read;
    end else if (m_region == REGION_STACK || m_region == REGION_CTRL || m_region == REGION_XSRAM) begin
      slow_read = m_data;
    end else begin
      slow_read = '0;
    end
  end

  // Load source in WB
  logic [1:0] m_source;

  always_comb begin
    case (m_region)
      REGION_DATA:   m_source = SOURCE_DATA;
      REGION_CODE:   m_source = SOURCE_CODE;
      REGION_APPLET: m_source = SOURCE_APPLET;
      default:       m_source = SOURCE_RESULT;
    endcase
  end

  // ---------------------------------------------------------------------------
  // EX/MEM register update
  // ---------------------------------------------------------------------------
  // The Java stack and the control registers are word-wide. A byte or half
  // store to them writes the whole source register, so its address is aligned
  // down and its data taken ahead of the lane replication.
  logic [2:0] ex_region;
  logic       ex_word_wide;

  assign ex_region    = region_of(x_addr[31:27]);
  assign ex_word_wide = ex_region == REGION_STACK || ex_region == REGION_CTRL;

  // Valid, done and issued flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid  <= 1'b0;
      m_done   <= 1'b0;
      m_issued <= 1'b0;
    end else if (ring_insert) begin
      m_valid  <= 1'b1;
      m_done   <= 1'b0;
      m_issued <= 1'b0;
    end else if (!m_valid || mem_leave) begin
      m_valid  <= ex_fire;
      m_done   <= 1'b0;
      m_issued <= 1'b0;
    end else begin
      m_done <= done_now;
      if (handler_issue) begin
        m_issued <= 1'b1;
      end
    end
  end

  // Fields, loaded only by an access that enters MEM
  logic fields_enable;
  logic fields_clk;

  assign fields_enable = ring_insert | ex_fire;

  jfe_clock_gate u_gate_ex_mem (
    .clk         (clk),
    .enable      (fields_enable),
    .test_enable (test_enable),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_ring     <= 1'b0;
      m_java     <= 1'b0;
      m_load     <= 1'b0;
      m_store    <= 1'b0;
      m_size     <= 2'd2;
      m_unsigned <= 1'b0;
      m_ebreak   <= 1'b0;
      m_wen      <= 1'b0;
      m_dst_id   <= '0;
      m_result   <= '0;
      m_addr     <= '0;
      m_wdata    <= '0;
      m_region   <= REGION_NONE;
    end else if (ring_insert) begin
      m_ring     <= 1'b1;
      m_java     <= 1'b0;
      m_load     <= ~ra_we;
      m_store    <= ra_we;
      m_size     <= 2'd2;
      m_unsigned <= 1'b0;
      m_ebreak   <= 1'b0;
      m_wen      <= 1'b0;
      m_dst_id   <= '0;
      m_result   <= '0;
      m_addr     <= {ra_addr[17:2], 2'b00};
      m_wdata    <= ra_wdata;
      m_region   <= access_region;
    end else begin
      m_ring     <= 1'b0;
      m_java     <= ex_java;
      m_load     <= ex_load;
      m_store    <= ex_store;
      m_size     <= ex_word_wide ? 2'd2 : ex_size;
      m_unsigned <= ex_unsigned;
      m_ebreak   <= ex_ebreak;
      m_wen      <= ex_dst_wen;
      m_dst_id   <= ex_dst_id;
      m_result   <= x_result;
      m_addr     <= ex_word_wide ? {x_addr[17:2], 2'b00} : x_addr[17:0];
      m_wdata    <= ex_word_wide ? x_store_value : x_wdata;
      m_region   <= (ex_load || ex_store) ? ex_region : REGION_NONE;
    end
  end

  // Read data of a slow access, taken while it waits in MEM
  logic slow_data_enable;
  logic slow_data_clk;

  assign slow_data_enable = mem_stall & (su_ready | xs_ready);

  jfe_clock_gate u_gate_slow_data (
    .clk         (clk),
    .enable      (slow_data_enable),
    .test_enable (test_enable),
    .gated_clk   (slow_data_clk)
  );

  always_ff @(posedge slow_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_data <= '0;
    end else begin
      m_data <= (m_region == REGION_XSRAM) ? xs_rdata : su_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // MEM/WB register update
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= mem_leave;
    end
  end

  // Fields, loaded only by an access that leaves MEM
  logic wb_clk;

  jfe_clock_gate u_gate_mem_wb (
    .clk         (clk),
    .enable      (mem_leave),
    .test_enable (test_enable),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_ring     <= 1'b0;
      w_java     <= 1'b0;
      w_load     <= 1'b0;
      w_wen      <= 1'b0;
      w_dst_id   <= '0;
      w_result   <= '0;
      w_source   <= SOURCE_RESULT;
      w_addr_low <= 2'd0;
      w_size     <= 2'd2;
      w_unsigned <= 1'b0;
    end else begin
      w_ring     <= m_ring;
      w_java     <= m_java;
      w_load     <= m_load;
      w_wen      <= m_wen;
      w_dst_id   <= m_dst_id;
      w_result   <= m_load ? slow_read : m_result;
      w_source   <= m_load ? m_source : SOURCE_RESULT;
      w_addr_low <= m_addr[1:0];
      w_size     <= m_size;
      w_unsigned <= m_unsigned;
    end
  end

  // ---------------------------------------------------------------------------
  // Load alignment in WB
  // ---------------------------------------------------------------------------
  logic [31:0] w_raw;
  logic [7:0]  w_byte;
  logic [15:0] w_half;
  logic [31:0] w_value;

  always_comb begin
    case (w_source)
      SOURCE_DATA:   w_raw = data_read;
      SOURCE_CODE:   w_raw = code_rdata;
      SOURCE_APPLET: w_raw = applet_read;
      default:       w_raw = w_result;
    endcase
  end

  always_comb begin
    case (w_addr_low)
      2'd0:    w_byte = w_raw[7:0];
      2'd1:    w_byte = w_raw[15:8];
      2'd2:    w_byte = w_raw[23:16];
      default: w_byte = w_raw[31:24];
    endcase
  end

  assign w_half = w_addr_low[1] ? w_raw[31:16] : w_raw[15:0];

  always_comb begin
    if (!w_load) begin
      w_value = w_result;
    end else begin
      case (w_size)
        2'd0:    w_value = {{24{w_byte[7] & ~w_unsigned}}, w_byte};
        2'd1:    w_value = {{16{w_half[15] & ~w_unsigned}}, w_half};
        default: w_value = w_raw;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back and bypass
  // ---------------------------------------------------------------------------
  // A load in MEM has no value yet; the stall in ID keeps its consumer out
  // of EX until the load is in WB.
  assign mem_fwd_valid = m_valid & m_wen & ~m_load;
  assign mem_fwd_id    = m_dst_id;
  assign mem_fwd_value = m_result;
  assign wb_fwd_valid  = w_valid & w_wen;
  assign wb_fwd_id     = w_dst_id;
  assign wb_fwd_value  = w_value;

  assign rf_we    = w_valid & w_wen & ~w_dst_id[ID_BITS-1];
  assign rf_waddr = w_dst_id[4:0];
  assign rf_wdata = w_value;

  assign wb_valid = w_valid & w_wen & w_dst_id[ID_BITS-1];
  assign wb_slot  = w_dst_id[SLOT_BITS-1:0];
  assign wb_data  = w_value;

  assign mem_dst_valid = m_valid & m_wen & m_dst_id[ID_BITS-1];
  assign mem_dst_slot  = m_dst_id[SLOT_BITS-1:0];

  assign ra_ack   = w_valid & w_ring;
  assign ra_rdata = w_value;

  // ---------------------------------------------------------------------------
  // Core state registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      halted      <= 1'b0;
      ebreak_seen <= 1'b0;
      ring_busy   <= 1'b0;
    end else begin
      if (restart) begin
        running     <= 1'b1;
        halted      <= 1'b0;
        ebreak_seen <= 1'b0;
      end else if (halt_event | stop_taken) begin
        running <= 1'b0;
        halted  <= 1'b1;
      end
      if (mem_leave && m_ebreak) begin
        ebreak_seen <= 1'b1;
      end
      if (ring_insert) begin
        ring_busy <= 1'b1;
      end else if (ra_ack) begin
        ring_busy <= 1'b0;
      end
    end
  end

  // Boot address
  logic boot_pc_write;
  logic boot_pc_clk;

  assign boot_pc_write = ctrl_write && m_offset == REG_BOOT_PC;

  jfe_clock_gate u_gate_boot_pc (
    .clk         (clk),
    .enable      (boot_pc_write),
    .test_enable (test_enable),
    .gated_clk   (boot_pc_clk)
  );

  always_ff @(posedge boot_pc_clk or negedge rst_n) begin
    if (!rst_n) begin
      boot_pc <= '0;
    end else begin
      boot_pc <= m_wdata;
    end
  end

  // Retired native instructions
  logic counters_clear;
  logic instret_enable;
  logic instret_clk;

  assign counters_clear = ctrl_write && m_offset == REG_CNT_CLEAR;
  assign instret_enable = counters_clear | (w_valid & ~w_java & ~w_ring);

  jfe_clock_gate u_gate_instret (
    .clk         (clk),
    .enable      (instret_enable),
    .test_enable (test_enable),
    .gated_clk   (instret_clk)
  );

  always_ff @(posedge instret_clk or negedge rst_n) begin
    if (!rst_n) begin
      instret <= '0;
    end else if (counters_clear) begin
      instret <= '0;
    end else begin
      instret <= instret + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stop request and stop point
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_requested <= 1'b0;
      stop_valid     <= 1'b0;
    end else begin
      if (halt_event | stop_taken) begin
        stop_requested <= 1'b0;
      end else if (ring_stop) begin
        stop_requested <= 1'b1;
      end

      if (halt_event | stop_taken) begin
        stop_valid <= 1'b1;
      end else if (restart | bist_start) begin
        stop_valid <= 1'b0;
      end
    end
  end

  // Stop point, taken when the core stops
  logic stop_point_enable;
  logic stop_point_clk;

  assign stop_point_enable = halt_event | stop_taken;

  jfe_clock_gate u_gate_stop_point (
    .clk         (clk),
    .enable      (stop_point_enable),
    .test_enable (test_enable),
    .gated_clk   (stop_point_clk)
  );

  // A store or ebreak carries its own address plus 4 as its result
  always_ff @(posedge stop_point_clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_java <= 1'b0;
      stop_pc   <= '0;
    end else if (halt_event) begin
      stop_java <= 1'b0;
      stop_pc   <= m_result;
    end else begin
      stop_java <= java_mode;
      stop_pc   <= stop_point;
    end
  end

endmodule
