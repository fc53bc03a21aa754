Release 1.2 RTL: precise ring stop and ring resume.

A ring write of 0 to RUN no longer flushes. It sets a stop request, FD
stops issuing (a started stack bytecode and a raised trap finish), a native
instruction is held in ID, and the core stops once ID, EX and MEM are
empty, recording the stop point in STOP_PC (0x048) and CORE_STATUS bits 4
to 6. A ring write of RUN and RESUME restarts the core there, in native
mode or through the Java entry. The program's own stop records the address
after the store or ebreak. An iinc runs in hardware only within
STACK_CACHE_DEPTH - 4 slots below the top, so its trap no longer depends
on the fill timing. Adds 35 flip-flops.

diff -ruN a/rtl/jfe_core.sv b/rtl/jfe_core.sv
--- a/rtl/jfe_core.sv	2026-12-20 22:32:11.732493663 +0000
+++ b/rtl/jfe_core.sv	2026-12-20 23:02:34.577031727 +0000
@@ -187,6 +187,8 @@
   logic [15:0] ht_rdata;
   logic        trap_redirect;
   logic [15:0] trap_handler_pc;
+  logic        trap_busy;
+  logic        fd_expanding;
   logic        id_native_first;
   logic [12:0] trap_pc;
   logic [31:0] trap_bytes;
@@ -197,7 +199,11 @@
   // Pipeline
   logic               running;
   logic               start;
-  logic [31:0]        boot_pc;
+  logic [31:0]        start_pc;
+  logic               stop_requested;
+  logic               stop_taken;
+  logic               fetch_stop;
+  logic               nat_offered;
   logic               ex_stall;
   logic               flush;
   logic               branch_redirect;
@@ -516,6 +522,7 @@
     .clk              (core_clk),
     .rst_n            (core_rst_n),
     .core_running     (running),
+    .stop_requested   (stop_requested),
     .java_mode        (java_mode),
     .java_enter       (java_enter),
     .java_br_valid    (java_br_valid),
@@ -544,6 +551,7 @@
     .uop_valid        (uop_valid),
     .uop              (uop),
     .id_ready         (id_ready),
+    .fd_expanding     (fd_expanding),
     .fd_trap          (fd_trap),
     .fd_trap_pc       (fd_trap_pc),
     .fd_trap_bytes    (fd_trap_bytes),
@@ -624,6 +632,7 @@
     .ht_rdata        (ht_rdata),
     .trap_redirect   (trap_redirect),
     .trap_handler_pc (trap_handler_pc),
+    .trap_busy       (trap_busy),
     .id_native_first (id_native_first),
     .trap_pc         (trap_pc),
     .trap_bytes      (trap_bytes),
@@ -635,12 +644,15 @@
   // ---------------------------------------------------------------------------
   // Pipeline
   // ---------------------------------------------------------------------------
+  // A stop ends native fetch and drops the instruction held in ID
+  assign fetch_stop = flush | stop_taken;
+
   jfe_native_fetch u_native_fetch (
     .clk             (core_clk),
     .rst_n           (core_rst_n),
     .start           (start),
-    .boot_pc         (boot_pc),
-    .stop            (flush),
+    .boot_pc         (start_pc),
+    .stop            (fetch_stop),
     .trap_redirect   (trap_redirect),
     .trap_handler_pc (trap_handler_pc),
     .branch_redirect (branch_redirect),
@@ -677,6 +689,9 @@
     .write_data   (rf_wdata)
   );
 
+  // A requested stop holds a native instruction in ID
+  assign nat_offered = nat_valid & ~stop_requested;
+
   jfe_decode u_decode (
     .clk            (core_clk),
     .rst_n          (core_rst_n),
@@ -686,7 +701,7 @@
     .branch_kill    (branch_redirect),
     .ex_op1_bypass  (ex_op1_bypass),
     .ex_op2_bypass  (ex_op2_bypass),
-    .nat_valid      (nat_valid),
+    .nat_valid      (nat_offered),
     .nat_instr      (nat_instr),
     .nat_pc         (nat_pc),
     .nat_take       (nat_take),
@@ -800,7 +815,15 @@
     .flush                (flush),
     .running              (running),
     .start                (start),
-    .boot_pc              (boot_pc),
+    .start_pc             (start_pc),
+    .fd_uop_valid         (uop_valid),
+    .fd_expanding         (fd_expanding),
+    .trap_busy            (trap_busy),
+    .nat_valid            (nat_valid),
+    .nat_pc               (nat_pc),
+    .window_pc            (window_pc),
+    .stop_requested       (stop_requested),
+    .stop_taken           (stop_taken),
     .mem_fwd_valid        (mem_fwd_valid),
     .mem_fwd_id           (mem_fwd_id),
     .mem_fwd_value        (mem_fwd_value),
diff -ruN a/rtl/jfe_decode.sv b/rtl/jfe_decode.sv
--- a/rtl/jfe_decode.sv	2026-12-20 22:32:11.732493663 +0000
+++ b/rtl/jfe_decode.sv	2026-12-20 23:02:17.005327108 +0000
@@ -352,7 +352,10 @@
           dec_dst_wen = rd != 5'd0;
         end
         OPC_STORE: begin
+          // The result carries the address plus 4, the stop point of a
+          // store of 0 to RUN.
           dec_imm   = imm_s;
+          dec_link  = 1'b1;
           dec_store = 1'b1;
         end
         OPC_OP_IMM: begin
@@ -366,6 +369,7 @@
           dec_dst_wen = rd != 5'd0;
         end
         OPC_SYSTEM: begin
+          dec_link   = 1'b1;
           dec_ebreak = funct3 == 3'b000 && nat_instr[20];
         end
         default: begin
diff -ruN a/rtl/jfe_fold_decoder.sv b/rtl/jfe_fold_decoder.sv
--- a/rtl/jfe_fold_decoder.sv	2026-12-20 22:32:11.732493663 +0000
+++ b/rtl/jfe_fold_decoder.sv	2026-12-20 23:02:33.110947434 +0000
@@ -8,6 +8,7 @@
   input  logic          clk,
   input  logic          rst_n,
   input  logic          core_running,
+  input  logic          stop_requested,
   input  logic          java_mode,
   input  logic          java_enter,
   input  logic          java_br_valid,
@@ -36,6 +37,7 @@
   output logic          uop_valid,
   output jfe_pkg::uop_t uop,
   input  logic          id_ready,
+  output logic          fd_expanding,
   output logic          fd_trap,
   output logic [12:0]   fd_trap_pc,
   output logic [31:0]   fd_trap_bytes,
@@ -48,6 +50,7 @@
   localparam logic [5:0] DEPTH_6    = 6'(DEPTH);
   localparam logic [4:0] ROOM_1_MAX = 5'(DEPTH - 1);
   localparam logic [4:0] ROOM_2_MAX = 5'(DEPTH - 2);
+  localparam logic [10:0] NEAR_SLOTS = 11'(DEPTH - 4);
 
   // ---------------------------------------------------------------------------
   // Bytecode classes (same coding as the fetch queue's predecode; 0 traps)
@@ -219,6 +222,15 @@
       byte_hit[j] = ($signed({3'd0, byte_local[j]}) >= $signed(local_low)) & ($signed({3'd0, byte_local[j]}) < $signed(local_high));
   end
 
+  // An iinc runs in hardware only within the DEPTH - 4 slots below the top,
+  // which the background fill always brings into the window. So whether it
+  // traps never depends on the fill timing, which a stop changes.
+  logic [10:0] near_low;
+  logic        iinc_near;
+
+  assign near_low  = local_high - NEAR_SLOTS;
+  assign iinc_near = ($signed({3'd0, byte_local[0]}) >= $signed(near_low)) & ($signed({3'd0, byte_local[0]}) < $signed(local_high));
+
   logic [3:0][7:0] local_number;
   logic [3:0][8:0] local_slot;
   logic [3:0]      local_hit;
@@ -659,7 +671,7 @@
           next_uop.src1     = src_local[0];
           next_uop.imm      = {{24{byte_2[0][7]}}, byte_2[0]};
           next_uop.dst_slot = local_slot[0];
-          head_trap         = ~local_hit[0];
+          head_trap         = ~iinc_near;
         end
         CL_STACK: begin
           if (stack_move) begin
@@ -706,6 +718,8 @@
   // ---------------------------------------------------------------------------
   logic wait_branch;
   logic refill_wait;
+  logic issue_allowed;
+  logic iinc_wait;
   logic window_ready;
   logic head_ready;
   logic output_free;
@@ -714,10 +728,14 @@
 
   // A group is formed only from a full window, so the fold never depends on
   // how fast the queue fills.
+  // A requested stop lets a started stack bytecode finish
+  assign issue_allowed = ~stop_requested | (step != 3'd0);
+  assign iinc_wait     = (cls[0] == CL_IINC) & iinc_near & ~local_hit[0];
+
   assign window_ready  = window_count == 4'd8;
-  assign head_ready    = java_mode & core_running & ~wait_branch & window_ready & ~head_trap;
+  assign head_ready    = java_mode & core_running & issue_allowed & ~wait_branch & window_ready & ~head_trap;
   assign output_free   = ~uop_valid | id_ready;
-  assign count_ok      = {2'd0, group_need} <= count_valid;
+  assign count_ok      = ({2'd0, group_need} <= count_valid) & ~iinc_wait;
   assign room_ok       = (group_room == 2'd0) | ((group_room == 2'd1) & (count_reserved <= ROOM_1_MAX)) | (count_reserved <= ROOM_2_MAX);
 
   assign fd_step        = head_ready & output_free & count_ok & room_ok;
@@ -755,7 +773,7 @@
   // ---------------------------------------------------------------------------
   // Trap request
   // ---------------------------------------------------------------------------
-  assign fd_trap         = java_mode & core_running & ~wait_branch & (step == 3'd0) & head_trap & window_ready;
+  assign fd_trap         = java_mode & core_running & ~stop_requested & ~wait_branch & (step == 3'd0) & head_trap & window_ready;
   assign fd_trap_pc      = window_pc;
   assign fd_trap_bytes   = window_bytes[31:0];
   assign fd_trap_next_pc = window_pc + {10'd0, pd[0][5:3]};
@@ -763,6 +781,8 @@
   // ---------------------------------------------------------------------------
   // State
   // ---------------------------------------------------------------------------
+  assign fd_expanding = step != 3'd0;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       step        <= '0;
@@ -789,7 +809,7 @@
   // ---------------------------------------------------------------------------
   // FD/ID register
   // ---------------------------------------------------------------------------
-  // A stop drops the micro-op waiting here, as it flushes ID.
+  // Empty while the core is stopped
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       uop_valid <= 1'b0;
diff -ruN a/rtl/jfe_memory_stage.sv b/rtl/jfe_memory_stage.sv
--- a/rtl/jfe_memory_stage.sv	2026-12-20 22:32:11.732493663 +0000
+++ b/rtl/jfe_memory_stage.sv	2026-12-20 23:02:33.111751431 +0000
@@ -30,7 +30,17 @@
   output logic               flush,
   output logic               running,
   output logic               start,
-  output logic [31:0]        boot_pc,
+  output logic [31:0]        start_pc,
+
+  // Stop point sources
+  input  logic               fd_uop_valid,
+  input  logic               fd_expanding,
+  input  logic               trap_busy,
+  input  logic               nat_valid,
+  input  logic [31:0]        nat_pc,
+  input  logic [12:0]        window_pc,
+  output logic               stop_requested,
+  output logic               stop_taken,
 
   // Bypass sources
   output logic               mem_fwd_valid,
@@ -226,8 +236,12 @@
   // ---------------------------------------------------------------------------
   logic        halted;
   logic        ebreak_seen;
+  logic [31:0] boot_pc;
   logic        ring_busy;
   logic [31:0] instret;
+  logic        stop_valid;
+  logic        stop_java;
+  logic [31:0] stop_pc;
 
   // ---------------------------------------------------------------------------
   // MEM occupancy
@@ -404,19 +418,44 @@
   logic        write_core_ctrl;
   logic        halt_event;
   logic        enter_event;
+  logic        ring_stop;
+  logic        ring_run;
+  logic        restart;
+  logic        resume_java;
 
   assign m_offset        = m_addr[11:0];
   assign ctrl_write      = mem_leave && m_store && m_region == REGION_CTRL;
   assign write_core_ctrl = ctrl_write && m_offset == REG_CORE_CTRL;
 
+  // The program's own stop flushes; the ring's only requests a stop
   assign halt_event  = (mem_leave & m_ebreak) |
-                       (write_core_ctrl & ~m_wdata[0] & running);
+                       (write_core_ctrl & ~m_wdata[0] & running & ~m_ring);
+  assign ring_stop   = write_core_ctrl & m_ring & ~m_wdata[0] & running;
   assign enter_event = ctrl_write && m_offset == REG_JAVA_ENTER && running && !m_ring;
-  assign start       = write_core_ctrl & m_ring & m_wdata[0] & ~running;
   assign flush       = halt_event | enter_event;
 
-  assign java_enter    = enter_event;
-  assign java_enter_pc = m_wdata[12:0];
+  // Start at BOOT_PC, or resume at the stop point when one is valid
+  assign ring_run    = write_core_ctrl & m_ring & m_wdata[0] & ~running;
+  assign restart     = ring_run & (~m_wdata[1] | stop_valid);
+  assign resume_java = ring_run & m_wdata[1] & stop_valid & stop_java;
+  assign start       = restart & ~resume_java;
+  assign start_pc    = m_wdata[1] ? stop_pc : boot_pc;
+
+  // A JAVA_ENTER store never comes from the ring, so m_ring marks a resume
+  assign java_enter    = enter_event | resume_java;
+  assign java_enter_pc = m_ring ? stop_pc[12:0] : m_wdata[12:0];
+
+  // ---------------------------------------------------------------------------
+  // Ring stop
+  // ---------------------------------------------------------------------------
+  // Every condition comes from a register. In native mode the stop waits for
+  // an instruction in ID, so the stop point is never a read still in flight.
+  logic        drained;
+  logic [31:0] stop_point;
+
+  assign drained    = ~fd_uop_valid & ~ex_valid & ~m_valid & ~fd_expanding & ~trap_busy & (java_mode | nat_valid);
+  assign stop_taken = stop_requested & drained;
+  assign stop_point = java_mode ? {19'd0, window_pc} : nat_pc;
 
   assign ring_status_clear_we = ctrl_write && m_offset == REG_RING_STATUS;
   assign ring_status_clear    = m_wdata[2:0];
@@ -430,8 +469,9 @@
   always_comb begin
     case (m_offset)
       REG_CORE_CTRL:    ctrl_read = {31'd0, running};
-      REG_CORE_STATUS:  ctrl_read = {28'd0, ebreak_seen, halted, java_mode, running};
+      REG_CORE_STATUS:  ctrl_read = {25'd0, stop_java, stop_valid, stop_requested, ebreak_seen, halted, java_mode, running};
       REG_BOOT_PC:      ctrl_read = boot_pc;
+      REG_STOP_PC:      ctrl_read = stop_pc;
       REG_RING_STATUS:  ctrl_read = {29'd0, ring_status};
       REG_BIST_STATUS:  ctrl_read = {16'd0, bist_fail_mask, 5'd0, bist_fail, bist_done, bist_busy};
       REG_CNT_INSTRET:  ctrl_read = instret;
@@ -655,11 +695,11 @@
       ring_busy   <= 1'b0;
       instret     <= '0;
     end else begin
-      if (start) begin
+      if (restart) begin
         running     <= 1'b1;
         halted      <= 1'b0;
         ebreak_seen <= 1'b0;
-      end else if (halt_event) begin
+      end else if (halt_event | stop_taken) begin
         running <= 1'b0;
         halted  <= 1'b1;
       end
@@ -681,5 +721,38 @@
       end
     end
   end
+
+  // ---------------------------------------------------------------------------
+  // Stop request and stop point
+  // ---------------------------------------------------------------------------
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stop_requested <= 1'b0;
+      stop_valid     <= 1'b0;
+      stop_java      <= 1'b0;
+      stop_pc        <= '0;
+    end else begin
+      if (halt_event | stop_taken) begin
+        stop_requested <= 1'b0;
+      end else if (ring_stop) begin
+        stop_requested <= 1'b1;
+      end
+
+      if (halt_event | stop_taken) begin
+        stop_valid <= 1'b1;
+      end else if (restart | bist_start) begin
+        stop_valid <= 1'b0;
+      end
+
+      // A store or ebreak carries its own address plus 4 as its result
+      if (halt_event) begin
+        stop_java <= 1'b0;
+        stop_pc   <= m_result;
+      end else if (stop_taken) begin
+        stop_java <= java_mode;
+        stop_pc   <= stop_point;
+      end
+    end
+  end
 
 endmodule
diff -ruN a/rtl/jfe_pkg.sv b/rtl/jfe_pkg.sv
--- a/rtl/jfe_pkg.sv	2026-12-20 22:32:11.732493663 +0000
+++ b/rtl/jfe_pkg.sv	2026-12-20 23:02:12.492505654 +0000
@@ -34,6 +34,7 @@
   localparam logic [11:0] REG_TRAP_NEXT_PC      = 12'h034;
   localparam logic [11:0] REG_BIST_CTRL         = 12'h040;
   localparam logic [11:0] REG_BIST_STATUS       = 12'h044;
+  localparam logic [11:0] REG_STOP_PC           = 12'h048;
   localparam logic [11:0] REG_CNT_CYCLES        = 12'h080;
   localparam logic [11:0] REG_CNT_UOPS          = 12'h084;
   localparam logic [11:0] REG_CNT_ISSUE_CYCLES  = 12'h088;
diff -ruN a/rtl/jfe_stack_cache.sv b/rtl/jfe_stack_cache.sv
--- a/rtl/jfe_stack_cache.sv	2026-12-20 22:32:11.733110383 +0000
+++ b/rtl/jfe_stack_cache.sv	2026-12-20 23:02:21.793220622 +0000
@@ -549,6 +549,8 @@
   assign su_control_write = su_exec & su_write & su_offset[11];
   assign counters_clear   = su_control_write & (su_offset[7:0] == REG_CNT_CLEAR[7:0]);
 
+  // A stop in Java mode leaves its stop point here in the next cycle, while
+  // Java mode is still on and RUN is already 0.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       jpc <= '0;
@@ -556,6 +558,8 @@
       jpc <= java_enter_pc;
     end else if (fd_trap) begin
       jpc <= fd_trap_pc;
+    end else if (java_mode & ~core_running) begin
+      jpc <= window_pc;
     end else if (su_control_write & (su_offset[7:0] == REG_JPC[7:0])) begin
       jpc <= su_data[12:0];
     end
diff -ruN a/rtl/jfe_trap_unit.sv b/rtl/jfe_trap_unit.sv
--- a/rtl/jfe_trap_unit.sv	2026-12-20 22:32:11.733110383 +0000
+++ b/rtl/jfe_trap_unit.sv	2026-12-20 23:02:19.914886154 +0000
@@ -19,6 +19,7 @@
   input  logic [15:0] ht_rdata,
   output logic        trap_redirect,
   output logic [15:0] trap_handler_pc,
+  output logic        trap_busy,
   input  logic        id_native_first,
   output logic [12:0] trap_pc,
   output logic [31:0] trap_bytes,
@@ -46,9 +47,10 @@
   assign ht_addr         = fd_trap ? fd_trap_bytes[7:0] : trap_bytes[7:0];
   assign trap_redirect   = (state == TRAP_LOOKUP) & ht_rvalid;
   assign trap_handler_pc = ht_rdata;
+  assign trap_busy       = state != TRAP_IDLE;
 
-  // A stop abandons a lookup in progress, so a restart never sees its
-  // redirect.
+  // A stop waits for the lookup, so the reset to idle acts only on a core
+  // that is already stopped.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= TRAP_IDLE;
@@ -75,14 +77,16 @@
   // ---------------------------------------------------------------------------
   // Java mode
   // ---------------------------------------------------------------------------
-  // A trap or a stop leaves Java mode; the queue then drops its bytes.
+  // A trap or a stop leaves Java mode; the queue then drops its bytes. A
+  // resume in Java mode enters in the cycle its write leaves MEM, while RUN
+  // is still 0, so the entry comes first.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       java_mode <= 1'b0;
-    else if (fd_trap | ~core_running)
-      java_mode <= 1'b0;
     else if (java_enter)
       java_mode <= 1'b1;
+    else if (fd_trap | ~core_running)
+      java_mode <= 1'b0;
   end
 
   // ---------------------------------------------------------------------------
@@ -104,8 +108,8 @@
   // Trap latency
   // ---------------------------------------------------------------------------
   // The trap cycle counts as one, the cycle the handler's first instruction
-  // sits in ID is the last one counted. A trap cut short by a stop is not
-  // recorded.
+  // sits in ID is the last one counted. A stop waits for the entry, so only
+  // a core reset cuts a trap short.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       measuring   <= 1'b0;
