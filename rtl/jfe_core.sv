// -----------------------------------------------------------------------------
// jfe_core.sv : core top with pipeline, front end and memories
// -----------------------------------------------------------------------------

module jfe_core
  import jfe_pkg::*;
#(parameter int STACK_CACHE_DEPTH = 15) (
  input  logic        clk, rst_n, ring_clk, ring_rst_n, test_clk, test_mode, scan_en,
  input  logic        ring_rx_data, ring_rx_sync,
  output logic        ring_tx_data, ring_tx_sync,
  output logic [16:0] sram_addr,
  output logic        sram_ce_n, sram_we_n, sram_oe_n,
  output logic [1:0]  sram_bw_n,
  output logic [15:0] sram_dq_out, sram_dq_oe,
  input  logic [15:0] sram_dq_in,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic [3:0] group_clk;
  logic       core_clk;
  logic       macro_clk;
  logic       ring_root;
  logic       core_rst_n;
  logic       ring_rst_n_sync;
  logic       gate_test_enable;

  jfe_clock_reset u_clock_reset (
    .clk_pad        (clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_n_pad      (rst_n),
    .ring_clk_pad   (ring_clk),
    .ring_rst_n_pad (ring_rst_n),
    .group_clk      (group_clk),
    .macro_clk      (macro_clk),
    .ring_root      (ring_root),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n_sync),
    .test_enable    (gate_test_enable)
  );

  assign core_clk = group_clk[0];

  // The scan stitch connects the chain ends after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------
  // Memory BIST
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [7:0]  bist_fail_mask;
  logic        bist_en;
  logic [7:0]  bist_men;
  logic [7:0]  bist_wen;
  logic [7:0]  bist_ren;
  logic [9:0]  bist_addr;
  logic [31:0] bist_wdata;

  // Macro ports
  logic [1:0]  applet_en;
  logic        applet_we;
  logic [9:0]  applet_addr;
  logic [31:0] applet_wdata;
  logic [31:0] applet_rdata0;
  logic [31:0] applet_rdata1;
  logic [1:0]  native_en;
  logic        native_we;
  logic [9:0]  native_addr;
  logic [31:0] native_wdata;
  logic [31:0] native_wmask;
  logic [31:0] native_rdata0;
  logic [31:0] native_rdata1;
  logic [1:0]  data_en;
  logic        data_we;
  logic [9:0]  data_addr;
  logic [31:0] data_wdata;
  logic [31:0] data_wmask;
  logic [31:0] data_rdata0;
  logic [31:0] data_rdata1;
  logic        sm_en;
  logic        sm_we;
  logic [8:0]  sm_addr;
  logic [31:0] sm_wdata;
  logic [31:0] sm_rdata;
  logic        handler_en;
  logic        handler_we;
  logic [7:0]  handler_addr;
  logic [15:0] handler_wdata;
  logic [15:0] handler_rdata;

  // Ring
  logic        ring_req;
  logic [7:0]  ring_req_cmd;
  logic [31:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        ring_alive;
  logic        ring_ack;
  logic [31:0] ring_ack_rdata;
  logic        core_alive;
  logic        ra_req;
  logic        ra_we;
  logic [31:0] ra_addr;
  logic [31:0] ra_wdata;
  logic        ra_ack;
  logic [31:0] ra_rdata;
  logic [2:0]  ring_status;
  logic        ring_status_clear_we;
  logic [2:0]  ring_status_clear;

  // External SRAM
  logic        xs_req;
  logic        xs_we;
  logic [1:0]  xs_size;
  logic [17:0] xs_addr;
  logic [31:0] xs_wdata;
  logic        xs_ready;
  logic [31:0] xs_rdata;

  // Java front end
  logic        java_mode;
  logic        java_enter;
  logic [12:0] java_enter_pc;
  logic        java_br_valid;
  logic        java_br_taken;
  logic [12:0] java_br_target;
  logic        fq_req;
  logic [10:0] fq_addr;
  logic        fq_gnt;
  logic        fq_rvalid;
  logic [31:0] fq_rdata;
  logic [63:0] window_bytes;
  logic [79:0] window_predecode;
  logic [3:0]  window_count;
  logic [12:0] window_pc;
  logic [3:0]  consume;
  logic [8:0]  top;
  logic [44:0] top_index;
  logic [4:0]  count_valid;
  logic [4:0]  count_reserved;
  logic [10:0] local_offset;
  logic [4:0]  bottom_index;
  logic [8:0]  jlv;
  logic        fd_step;
  logic [2:0]  fd_delta;
  logic [1:0]  fd_alloc;
  logic        fd_need_room;
  logic        fd_need_fill;
  logic [2:0]  fd_bytecodes;
  logic        fd_issue_cycle;
  logic        fd_writes;
  logic        fd_store_out;
  logic        uop_valid;
  uop_t        uop;
  logic        id_ready;
  logic        fd_trap;
  logic [12:0] fd_trap_pc;
  logic [31:0] fd_trap_bytes;
  logic [12:0] fd_trap_next_pc;
  logic [4:0]  rd_index_a;
  logic [4:0]  rd_index_b;
  logic [31:0] rd_data_a;
  logic [31:0] rd_data_b;
  logic        wb_valid;
  logic [8:0]  wb_slot;
  logic [31:0] wb_data;
  logic [3:0]  inflight_valid;
  logic [35:0] inflight_slot;
  logic [1:0]  id_read_valid;
  logic [17:0] id_read_slot;
  logic        su_req;
  logic        su_we;
  logic [11:0] su_addr;
  logic [31:0] su_wdata;
  logic        su_ready;
  logic [31:0] su_rdata;
  logic        ht_req;
  logic [7:0]  ht_addr;
  logic        ht_gnt;
  logic        ht_rvalid;
  logic [15:0] ht_rdata;
  logic        trap_redirect;
  logic [15:0] trap_handler_pc;
  logic        trap_busy;
  logic        fd_expanding;
  logic        id_native_first;
  logic [12:0] trap_pc;
  logic [31:0] trap_bytes;
  logic [12:0] trap_next_pc;
  logic [15:0] trap_cycles;
  logic        counters_clear;

  // Pipeline
  logic               running;
  logic               start;
  logic [31:0]        start_pc;
  logic               stop_requested;
  logic               stop_taken;
  logic               fetch_stop;
  logic               nat_offered;
  logic               ex_stall;
  logic               flush;
  logic               branch_redirect;
  logic [31:0]        branch_target;
  logic               nat_valid;
  logic [31:0]        nat_instr;
  logic [31:0]        nat_pc;
  logic               nat_take;
  logic               code_req;
  logic               code_we;
  logic [10:0]        code_addr;
  logic [31:0]        code_wdata;
  logic [31:0]        code_wmask;
  logic [31:0]        code_rdata;
  logic [4:0]         rf_addr_a;
  logic [4:0]         rf_addr_b;
  logic [31:0]        rf_data_a;
  logic [31:0]        rf_data_b;
  logic               rf_we;
  logic [4:0]         rf_waddr;
  logic [31:0]        rf_wdata;
  logic               id_dst_valid;
  logic [8:0]         id_dst_slot;
  logic               mem_dst_valid;
  logic [8:0]         mem_dst_slot;
  logic               ex_valid;
  logic               ex_java;
  logic [31:0]        ex_pc;
  logic [31:0]        ex_op1;
  logic [ID_BITS-1:0] ex_op1_id;
  logic [31:0]        ex_op2;
  logic [ID_BITS-1:0] ex_op2_id;
  logic [31:0]        ex_imm;
  alu_op_t            ex_alu_op;
  logic               ex_op1_pc;
  logic               ex_op2_imm;
  logic               ex_link;
  logic               ex_branch;
  logic               ex_jal;
  logic               ex_jalr;
  logic               ex_java_branch;
  logic               ex_java_goto;
  logic               ex_cond_negate;
  logic [1:0]         ex_cond_kind;
  logic [12:0]        ex_java_target;
  logic               ex_load;
  logic               ex_store;
  logic [1:0]         ex_size;
  logic               ex_unsigned;
  logic               ex_ebreak;
  logic               ex_dst_wen;
  logic [ID_BITS-1:0] ex_dst_id;
  logic [31:0]        ex_op1_bypass;
  logic [31:0]        ex_op2_bypass;
  logic               ex_fire;
  logic [31:0]        x_result;
  logic [31:0]        x_addr;
  logic [31:0]        x_wdata;
  logic [3:0]         x_byte_mask;
  logic               mem_fwd_valid;
  logic [ID_BITS-1:0] mem_fwd_id;
  logic [31:0]        mem_fwd_value;
  logic               wb_fwd_valid;
  logic [ID_BITS-1:0] wb_fwd_id;
  logic [31:0]        wb_fwd_value;

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  jfe_sram_1024x32 u_applet0 (
    .clk        (macro_clk),
    .en         (applet_en[0]),
    .we         (applet_we),
    .addr       (applet_addr),
    .wdata      (applet_wdata),
    .wmask      ('1),
    .rdata      (applet_rdata0),
    .bist_en    (bist_en),
    .bist_men   (bist_men[0]),
    .bist_wen   (bist_wen[0]),
    .bist_ren   (bist_ren[0]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  jfe_sram_1024x32 u_applet1 (
    .clk        (macro_clk),
    .en         (applet_en[1]),
    .we         (applet_we),
    .addr       (applet_addr),
    .wdata      (applet_wdata),
    .wmask      ('1),
    .rdata      (applet_rdata1),
    .bist_en    (bist_en),
    .bist_men   (bist_men[1]),
    .bist_wen   (bist_wen[1]),
    .bist_ren   (bist_ren[1]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  jfe_sram_1024x32 u_native0 (
    .clk        (macro_clk),
    .en         (native_en[0]),
    .we         (native_we),
    .addr       (native_addr),
    .wdata      (native_wdata),
    .wmask      (native_wmask),
    .rdata      (native_rdata0),
    .bist_en    (bist_en),
    .bist_men   (bist_men[2]),
    .bist_wen   (bist_wen[2]),
    .bist_ren   (bist_ren[2]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  jfe_sram_1024x32 u_native1 (
    .clk        (macro_clk),
    .en         (native_en[1]),
    .we         (native_we),
    .addr       (native_addr),
    .wdata      (native_wdata),
    .wmask      (native_wmask),
    .rdata      (native_rdata1),
    .bist_en    (bist_en),
    .bist_men   (bist_men[3]),
    .bist_wen   (bist_wen[3]),
    .bist_ren   (bist_ren[3]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  jfe_sram_1024x32 u_data0 (
    .clk        (macro_clk),
    .en         (data_en[0]),
    .we         (data_we),
    .addr       (data_addr),
    .wdata      (data_wdata),
    .wmask      (data_wmask),
    .rdata      (data_rdata0),
    .bist_en    (bist_en),
    .bist_men   (bist_men[4]),
    .bist_wen   (bist_wen[4]),
    .bist_ren   (bist_ren[4]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  jfe_sram_1024x32 u_data1 (
    .clk        (macro_clk),
    .en         (data_en[1]),
    .we         (data_we),
    .addr       (data_addr),
    .wdata      (data_wdata),
    .wmask      (data_wmask),
    .rdata      (data_rdata1),
    .bist_en    (bist_en),
    .bist_men   (bist_men[5]),
    .bist_wen   (bist_wen[5]),
    .bist_ren   (bist_ren[5]),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  jfe_sram_512x32 u_stack (
    .clk        (macro_clk),
    .en         (sm_en),
    .we         (sm_we),
    .addr       (sm_addr),
    .wdata      (sm_wdata),
    .wmask      ('1),
    .rdata      (sm_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men[6]),
    .bist_wen   (bist_wen[6]),
    .bist_ren   (bist_ren[6]),
    .bist_addr  (bist_addr[8:0]),
    .bist_wdata (bist_wdata)
  );

  jfe_sram_256x16 u_handler (
    .clk        (macro_clk),
    .en         (handler_en),
    .we         (handler_we),
    .addr       (handler_addr),
    .wdata      (handler_wdata),
    .wmask      ('1),
    .rdata      (handler_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men[7]),
    .bist_wen   (bist_wen[7]),
    .bist_ren   (bist_ren[7]),
    .bist_addr  (bist_addr[7:0]),
    .bist_wdata (bist_wdata[15:0])
  );

  jfe_mbist u_mbist (
    .clk        (core_clk),
    .test_enable (gate_test_enable),
    .rst_n      (core_rst_n),
    .start      (bist_start),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .fail_mask  (bist_fail_mask),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata0     (applet_rdata0),
    .rdata1     (applet_rdata1),
    .rdata2     (native_rdata0),
    .rdata3     (native_rdata1),
    .rdata4     (data_rdata0),
    .rdata5     (data_rdata1),
    .rdata6     (sm_rdata),
    .rdata7     (handler_rdata)
  );

  // ---------------------------------------------------------------------------
  // Configuration ring
  // ---------------------------------------------------------------------------
  jfe_ring_node u_ring_node (
    .clk        (ring_root),
    .rst_n      (ring_rst_n_sync),
    .rx_data    (ring_rx_data),
    .rx_sync    (ring_rx_sync),
    .tx_data    (ring_tx_data),
    .tx_sync    (ring_tx_sync),
    .req        (ring_req),
    .req_cmd    (ring_req_cmd),
    .req_addr   (ring_req_addr),
    .req_wdata  (ring_req_wdata),
    .alive      (ring_alive),
    .ack        (ring_ack),
    .ack_rdata  (ring_ack_rdata),
    .core_alive (core_alive)
  );

  jfe_ring_agent u_ring_agent (
    .clk                  (core_clk),
    .test_enable          (gate_test_enable),
    .rst_n                (core_rst_n),
    .req                  (ring_req),
    .req_cmd              (ring_req_cmd),
    .req_addr             (ring_req_addr),
    .req_wdata            (ring_req_wdata),
    .ring_alive           (ring_alive),
    .ack                  (ring_ack),
    .ack_rdata            (ring_ack_rdata),
    .alive                (core_alive),
    .ra_req               (ra_req),
    .ra_we                (ra_we),
    .ra_addr              (ra_addr),
    .ra_wdata             (ra_wdata),
    .ra_ack               (ra_ack),
    .ra_rdata             (ra_rdata),
    .ring_status          (ring_status),
    .ring_status_clear_we (ring_status_clear_we),
    .ring_status_clear    (ring_status_clear)
  );

  // ---------------------------------------------------------------------------
  // External SRAM
  // ---------------------------------------------------------------------------
  jfe_xsram_ctrl u_xsram_ctrl (
    .clk         (core_clk),
    .test_enable (gate_test_enable),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .xs_req      (xs_req),
    .xs_we       (xs_we),
    .xs_size     (xs_size),
    .xs_addr     (xs_addr),
    .xs_wdata    (xs_wdata),
    .xs_ready    (xs_ready),
    .xs_rdata    (xs_rdata),
    .sram_addr   (sram_addr),
    .sram_ce_n   (sram_ce_n),
    .sram_we_n   (sram_we_n),
    .sram_oe_n   (sram_oe_n),
    .sram_bw_n   (sram_bw_n),
    .sram_dq_out (sram_dq_out),
    .sram_dq_oe  (sram_dq_oe),
    .sram_dq_in  (sram_dq_in)
  );

  // ---------------------------------------------------------------------------
  // Java front end
  // ---------------------------------------------------------------------------
  jfe_fetch_queue u_fetch_queue (
    .clk              (core_clk),
    .test_enable      (gate_test_enable),
    .rst_n            (core_rst_n),
    .java_mode        (java_mode),
    .java_enter       (java_enter),
    .java_enter_pc    (java_enter_pc),
    .java_br_valid    (java_br_valid),
    .java_br_taken    (java_br_taken),
    .java_br_target   (java_br_target),
    .fq_req           (fq_req),
    .fq_addr          (fq_addr),
    .fq_gnt           (fq_gnt),
    .fq_rvalid        (fq_rvalid),
    .fq_rdata         (fq_rdata),
    .window_bytes     (window_bytes),
    .window_predecode (window_predecode),
    .window_count     (window_count),
    .window_pc        (window_pc),
    .consume          (consume)
  );

  jfe_fold_decoder #(
    .STACK_CACHE_DEPTH (STACK_CACHE_DEPTH)
  ) u_fold_decoder (
    .clk              (core_clk),
    .test_enable      (gate_test_enable),
    .rst_n            (core_rst_n),
    .core_running     (running),
    .stop_requested   (stop_requested),
    .java_mode        (java_mode),
    .java_enter       (java_enter),
    .java_br_valid    (java_br_valid),
    .java_br_taken    (java_br_taken),
    .window_bytes     (window_bytes),
    .window_predecode (window_predecode),
    .window_count     (window_count),
    .window_pc        (window_pc),
    .consume          (consume),
    .top              (top),
    .top_index        (top_index),
    .count_valid      (count_valid),
    .count_reserved   (count_reserved),
    .local_offset     (local_offset),
    .bottom_index     (bottom_index),
    .jlv              (jlv),
    .fd_step          (fd_step),
    .fd_delta         (fd_delta),
    .fd_alloc         (fd_alloc),
    .fd_need_room     (fd_need_room),
    .fd_need_fill     (fd_need_fill),
    .fd_bytecodes     (fd_bytecodes),
    .fd_issue_cycle   (fd_issue_cycle),
    .fd_writes        (fd_writes),
    .fd_store_out     (fd_store_out),
    .uop_valid        (uop_valid),
    .uop              (uop),
    .id_ready         (id_ready),
    .fd_expanding     (fd_expanding),
    .fd_trap          (fd_trap),
    .fd_trap_pc       (fd_trap_pc),
    .fd_trap_bytes    (fd_trap_bytes),
    .fd_trap_next_pc  (fd_trap_next_pc)
  );

  jfe_stack_cache #(
    .STACK_CACHE_DEPTH (STACK_CACHE_DEPTH)
  ) u_stack_cache (
    .clk            (core_clk),
    .test_enable    (gate_test_enable),
    .rst_n          (core_rst_n),
    .top            (top),
    .top_index      (top_index),
    .count_valid    (count_valid),
    .count_reserved (count_reserved),
    .local_offset   (local_offset),
    .bottom_index   (bottom_index),
    .jlv            (jlv),
    .fd_step        (fd_step),
    .fd_delta       (fd_delta),
    .fd_alloc       (fd_alloc),
    .fd_need_room   (fd_need_room),
    .fd_need_fill   (fd_need_fill),
    .fd_bytecodes   (fd_bytecodes),
    .fd_issue_cycle (fd_issue_cycle),
    .fd_writes      (fd_writes),
    .fd_store_out   (fd_store_out),
    .fd_trap        (fd_trap),
    .fd_trap_pc     (fd_trap_pc),
    .window_pc      (window_pc),
    .java_mode      (java_mode),
    .java_enter     (java_enter),
    .java_enter_pc  (java_enter_pc),
    .core_running   (running),
    .rd_index_a     (rd_index_a),
    .rd_index_b     (rd_index_b),
    .rd_data_a      (rd_data_a),
    .rd_data_b      (rd_data_b),
    .wb_valid       (wb_valid),
    .wb_slot        (wb_slot),
    .wb_data        (wb_data),
    .inflight_valid (inflight_valid),
    .inflight_slot  (inflight_slot),
    .id_read_valid  (id_read_valid),
    .id_read_slot   (id_read_slot),
    .su_req         (su_req),
    .su_we          (su_we),
    .su_addr        (su_addr),
    .su_wdata       (su_wdata),
    .su_ready       (su_ready),
    .su_rdata       (su_rdata),
    .sm_en          (sm_en),
    .sm_we          (sm_we),
    .sm_addr        (sm_addr),
    .sm_wdata       (sm_wdata),
    .sm_rdata       (sm_rdata),
    .trap_pc        (trap_pc),
    .trap_bytes     (trap_bytes),
    .trap_next_pc   (trap_next_pc),
    .trap_cycles    (trap_cycles),
    .counters_clear (counters_clear)
  );

  jfe_trap_unit u_trap_unit (
    .clk             (core_clk),
    .test_enable     (gate_test_enable),
    .rst_n           (core_rst_n),
    .core_running    (running),
    .java_enter      (java_enter),
    .java_mode       (java_mode),
    .fd_trap         (fd_trap),
    .fd_trap_pc      (fd_trap_pc),
    .fd_trap_bytes   (fd_trap_bytes),
    .fd_trap_next_pc (fd_trap_next_pc),
    .ht_req          (ht_req),
    .ht_addr         (ht_addr),
    .ht_gnt          (ht_gnt),
    .ht_rvalid       (ht_rvalid),
    .ht_rdata        (ht_rdata),
    .trap_redirect   (trap_redirect),
    .trap_handler_pc (trap_handler_pc),
    .trap_busy       (trap_busy),
    .id_native_first (id_native_first),
    .trap_pc         (trap_pc),
    .trap_bytes      (trap_bytes),
    .trap_next_pc    (trap_next_pc),
    .trap_cycles     (trap_cycles),
    .counters_clear  (counters_clear)
  );

  // ---------------------------------------------------------------------------
  // Pipeline
  // ---------------------------------------------------------------------------
  // A stop ends native fetch and drops the instruction held in ID
  assign fetch_stop = flush | stop_taken;

  jfe_native_fetch u_native_fetch (
    .clk             (core_clk),
    .test_enable     (gate_test_enable),
    .rst_n           (core_rst_n),
    .start           (start),
    .boot_pc         (start_pc),
    .stop            (fetch_stop),
    .trap_redirect   (trap_redirect),
    .trap_handler_pc (trap_handler_pc),
    .branch_redirect (branch_redirect),
    .branch_target   (branch_target),
    .id_valid        (nat_valid),
    .id_instr        (nat_instr),
    .id_pc           (nat_pc),
    .id_take         (nat_take),
    .id_native_first (id_native_first),
    .code_req        (code_req),
    .code_we         (code_we),
    .code_addr       (code_addr),
    .code_wdata      (code_wdata),
    .code_wmask      (code_wmask),
    .code_rdata      (code_rdata),
    .native_en       (native_en),
    .native_we       (native_we),
    .native_addr     (native_addr),
    .native_wdata    (native_wdata),
    .native_wmask    (native_wmask),
    .native_rdata0   (native_rdata0),
    .native_rdata1   (native_rdata1)
  );

  jfe_regfile u_regfile (
    .clk          (core_clk),
    .test_enable  (gate_test_enable),
    .rst_n        (core_rst_n),
    .read_addr_a  (rf_addr_a),
    .read_data_a  (rf_data_a),
    .read_addr_b  (rf_addr_b),
    .read_data_b  (rf_data_b),
    .write_enable (rf_we),
    .write_addr   (rf_waddr),
    .write_data   (rf_wdata)
  );

  // A requested stop holds a native instruction in ID
  assign nat_offered = nat_valid & ~stop_requested;

  jfe_decode u_decode (
    .clk            (core_clk),
    .test_enable    (gate_test_enable),
    .rst_n          (core_rst_n),
    .run            (running),
    .ex_stall       (ex_stall),
    .flush          (flush),
    .branch_kill    (branch_redirect),
    .ex_op1_bypass  (ex_op1_bypass),
    .ex_op2_bypass  (ex_op2_bypass),
    .nat_valid      (nat_offered),
    .nat_instr      (nat_instr),
    .nat_pc         (nat_pc),
    .nat_take       (nat_take),
    .uop_valid      (uop_valid),
    .uop            (uop),
    .id_ready       (id_ready),
    .rf_addr_a      (rf_addr_a),
    .rf_addr_b      (rf_addr_b),
    .rf_data_a      (rf_data_a),
    .rf_data_b      (rf_data_b),
    .rd_index_a     (rd_index_a),
    .rd_index_b     (rd_index_b),
    .rd_data_a      (rd_data_a),
    .rd_data_b      (rd_data_b),
    .id_read_valid  (id_read_valid),
    .id_read_slot   (id_read_slot),
    .id_dst_valid   (id_dst_valid),
    .id_dst_slot    (id_dst_slot),
    .ex_valid       (ex_valid),
    .ex_java        (ex_java),
    .ex_pc          (ex_pc),
    .ex_op1         (ex_op1),
    .ex_op1_id      (ex_op1_id),
    .ex_op2         (ex_op2),
    .ex_op2_id      (ex_op2_id),
    .ex_imm         (ex_imm),
    .ex_alu_op      (ex_alu_op),
    .ex_op1_pc      (ex_op1_pc),
    .ex_op2_imm     (ex_op2_imm),
    .ex_link        (ex_link),
    .ex_branch      (ex_branch),
    .ex_jal         (ex_jal),
    .ex_jalr        (ex_jalr),
    .ex_java_branch (ex_java_branch),
    .ex_java_goto   (ex_java_goto),
    .ex_cond_negate (ex_cond_negate),
    .ex_cond_kind   (ex_cond_kind),
    .ex_java_target (ex_java_target),
    .ex_load        (ex_load),
    .ex_store       (ex_store),
    .ex_size        (ex_size),
    .ex_unsigned    (ex_unsigned),
    .ex_ebreak      (ex_ebreak),
    .ex_dst_wen     (ex_dst_wen),
    .ex_dst_id      (ex_dst_id)
  );

  jfe_execute u_execute (
    .ex_stall        (ex_stall),
    .flush           (flush),
    .ex_valid        (ex_valid),
    .ex_java         (ex_java),
    .ex_pc           (ex_pc),
    .ex_op1          (ex_op1),
    .ex_op1_id       (ex_op1_id),
    .ex_op2          (ex_op2),
    .ex_op2_id       (ex_op2_id),
    .ex_imm          (ex_imm),
    .ex_alu_op       (ex_alu_op),
    .ex_op1_pc       (ex_op1_pc),
    .ex_op2_imm      (ex_op2_imm),
    .ex_link         (ex_link),
    .ex_branch       (ex_branch),
    .ex_jal          (ex_jal),
    .ex_jalr         (ex_jalr),
    .ex_java_branch  (ex_java_branch),
    .ex_java_goto    (ex_java_goto),
    .ex_cond_negate  (ex_cond_negate),
    .ex_cond_kind    (ex_cond_kind),
    .ex_java_target  (ex_java_target),
    .ex_size         (ex_size),
    .mem_fwd_valid   (mem_fwd_valid),
    .mem_fwd_id      (mem_fwd_id),
    .mem_fwd_value   (mem_fwd_value),
    .wb_fwd_valid    (wb_fwd_valid),
    .wb_fwd_id       (wb_fwd_id),
    .wb_fwd_value    (wb_fwd_value),
    .op1             (ex_op1_bypass),
    .op2             (ex_op2_bypass),
    .ex_fire         (ex_fire),
    .x_result        (x_result),
    .x_addr          (x_addr),
    .x_wdata         (x_wdata),
    .x_byte_mask     (x_byte_mask),
    .branch_redirect (branch_redirect),
    .branch_target   (branch_target),
    .java_br_valid   (java_br_valid),
    .java_br_taken   (java_br_taken),
    .java_br_target  (java_br_target)
  );

  jfe_memory_stage u_memory_stage (
    .clk                  (core_clk),
    .test_enable          (gate_test_enable),
    .rst_n                (core_rst_n),
    .ex_valid             (ex_valid),
    .ex_fire              (ex_fire),
    .ex_java              (ex_java),
    .ex_load              (ex_load),
    .ex_store             (ex_store),
    .ex_size              (ex_size),
    .ex_unsigned          (ex_unsigned),
    .ex_ebreak            (ex_ebreak),
    .ex_dst_wen           (ex_dst_wen),
    .ex_dst_id            (ex_dst_id),
    .x_result             (x_result),
    .x_addr               (x_addr),
    .x_wdata              (x_wdata),
    .x_byte_mask          (x_byte_mask),
    .x_store_value        (ex_op2_bypass),
    .ex_stall             (ex_stall),
    .flush                (flush),
    .running              (running),
    .start                (start),
    .start_pc             (start_pc),
    .fd_uop_valid         (uop_valid),
    .fd_expanding         (fd_expanding),
    .trap_busy            (trap_busy),
    .nat_valid            (nat_valid),
    .nat_pc               (nat_pc),
    .window_pc            (window_pc),
    .stop_requested       (stop_requested),
    .stop_taken           (stop_taken),
    .mem_fwd_valid        (mem_fwd_valid),
    .mem_fwd_id           (mem_fwd_id),
    .mem_fwd_value        (mem_fwd_value),
    .wb_fwd_valid         (wb_fwd_valid),
    .wb_fwd_id            (wb_fwd_id),
    .wb_fwd_value         (wb_fwd_value),
    .rf_we                (rf_we),
    .rf_waddr             (rf_waddr),
    .rf_wdata             (rf_wdata),
    .wb_valid             (wb_valid),
    .wb_slot              (wb_slot),
    .wb_data              (wb_data),
    .mem_dst_valid        (mem_dst_valid),
    .mem_dst_slot         (mem_dst_slot),
    .code_req             (code_req),
    .code_we              (code_we),
    .code_addr            (code_addr),
    .code_wdata           (code_wdata),
    .code_wmask           (code_wmask),
    .code_rdata           (code_rdata),
    .data_en              (data_en),
    .data_we              (data_we),
    .data_addr            (data_addr),
    .data_wdata           (data_wdata),
    .data_wmask           (data_wmask),
    .data_rdata0          (data_rdata0),
    .data_rdata1          (data_rdata1),
    .applet_en            (applet_en),
    .applet_we            (applet_we),
    .applet_addr          (applet_addr),
    .applet_wdata         (applet_wdata),
    .applet_rdata0        (applet_rdata0),
    .applet_rdata1        (applet_rdata1),
    .fq_req               (fq_req),
    .fq_addr              (fq_addr),
    .fq_gnt               (fq_gnt),
    .fq_rvalid            (fq_rvalid),
    .fq_rdata             (fq_rdata),
    .handler_en           (handler_en),
    .handler_we           (handler_we),
    .handler_addr         (handler_addr),
    .handler_wdata        (handler_wdata),
    .handler_rdata        (handler_rdata),
    .ht_req               (ht_req),
    .ht_addr              (ht_addr),
    .ht_gnt               (ht_gnt),
    .ht_rvalid            (ht_rvalid),
    .ht_rdata             (ht_rdata),
    .su_req               (su_req),
    .su_we                (su_we),
    .su_addr              (su_addr),
    .su_wdata             (su_wdata),
    .su_ready             (su_ready),
    .su_rdata             (su_rdata),
    .xs_req               (xs_req),
    .xs_we                (xs_we),
    .xs_size              (xs_size),
    .xs_addr              (xs_addr),
    .xs_wdata             (xs_wdata),
    .xs_ready             (xs_ready),
    .xs_rdata             (xs_rdata),
    .ra_req               (ra_req),
    .ra_we                (ra_we),
    .ra_addr              (ra_addr),
    .ra_wdata             (ra_wdata),
    .ra_ack               (ra_ack),
    .ra_rdata             (ra_rdata),
    .ring_status          (ring_status),
    .ring_status_clear_we (ring_status_clear_we),
    .ring_status_clear    (ring_status_clear),
    .bist_start           (bist_start),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .bist_fail_mask       (bist_fail_mask),
    .java_mode            (java_mode),
    .java_enter           (java_enter),
    .java_enter_pc        (java_enter_pc)
  );

  // ---------------------------------------------------------------------------
  // Java destination slots in flight (ID, EX, MEM, WB)
  // ---------------------------------------------------------------------------
  assign inflight_valid[0]    = id_dst_valid;
  assign inflight_slot[8:0]   = id_dst_slot;
  assign inflight_valid[1]    = ex_valid & ex_dst_wen & ex_dst_id[ID_BITS-1];
  assign inflight_slot[17:9]  = ex_dst_id[SLOT_BITS-1:0];
  assign inflight_valid[2]    = mem_dst_valid;
  assign inflight_slot[26:18] = mem_dst_slot;
  assign inflight_valid[3]    = wb_valid;
  assign inflight_slot[35:27] = wb_slot;

endmodule
