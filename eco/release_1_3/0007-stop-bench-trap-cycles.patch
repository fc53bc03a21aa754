Release 1.3 stop testbench: every trap entry, and the register file.

The stop testbench gets the stop_traps run. For each trap of the two stop
cases (imul, iastore, iaload, the two checkcasts and return in stop_java,
invokestatic in stop_native) it stops the case once at every core cycle from
the last stop that leaves the complex bytecode as the stop point to the first
that stops behind the handler's first instruction. It requires the outcome
that the specification gives by trap cycle: the bytecode in Java mode, then
the handler's first instruction in native mode with TRAP_PC set,
TRAP_CYCLES = 5, CNT_TRAPS one higher and the same CNT_CYCLES at every such
stop (cycle E is trap cycle 5), then the handler's second instruction. Each
stop's run is compared with the model and the run without a stop as every
run is. The checkcast stops of the stop_java run move to this run.

Every run now compares the register file entry by entry. After the run a
routine at 0x1E00 of native code stores x1 to x31 at 0x784 with x0-relative
stores, compares each with the table at 0x704, leaves the mask of the entries
that differ at 0x780 and puts the registers back. The run without a stop
reads every entry over the ring, compares it with the model and fills the
table. The case generator writes regs.hex, the model's register file at the
end of the run, into every case folder of the default depth.

diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-21 10:09:19.796312995 +0000
+++ b/model/gen_cases.py	2026-12-21 10:23:19.312897179 +0000
@@ -469,7 +469,9 @@
 # program clears the counters and (0x200, 0) when not. traffic.hex lists the external
 # SRAM transfers of the run in pin order as (control, data): control bit 24 is
 # a write, bit 25 marks unknown data, bits 18:17 are sram_bw_n and bits 16:0
-# sram_addr.
+# sram_addr. regs.hex lists the register file at the end of the run as
+# (register, value) for x1 to x31, with 0x100 added to the register number
+# where the value depends on timing.
 
 def stop_points(model):
     pairs = sorted(model.points)
@@ -478,6 +480,11 @@
     return pairs
 
 
+def register_pairs(model):
+    return [(index if model.clean[index] else 0x100 + index, model.regs[index] if model.clean[index] else 0)
+            for index in range(1, 32)]
+
+
 def traffic_pairs(model):
     pairs = []
     for write, address, enables, data, known in model.traffic:
@@ -512,6 +519,7 @@
         if depth == DEFAULT_DEPTH:
             folders[name]["points.hex"] = jfe_asm.hex_lines(stop_points(model))
             folders[name]["traffic.hex"] = jfe_asm.hex_lines(traffic_pairs(model))
+            folders[name]["regs.hex"] = jfe_asm.hex_lines(register_pairs(model))
         folders[name]["_summary"] = (len(pairs), len(expect), model.run_cycles, model.counts())
     return folders
 
diff -ruN a/tb/jfe_stop_tb.sv b/tb/jfe_stop_tb.sv
--- a/tb/jfe_stop_tb.sv	2026-12-21 10:06:42.787312273 +0000
+++ b/tb/jfe_stop_tb.sv	2026-12-21 10:23:19.309398012 +0000
@@ -611,6 +611,68 @@
   localparam int PREAMBLE_INSTRET = 2 * SPINS + 2;
 
   // ---------------------------------------------------------------------------
+  // Register file check
+  // ---------------------------------------------------------------------------
+  // After the run a routine started at REGISTER_ROUTINE stores x1 to x31 in
+  // native code, with x0-relative stores so that no register is used, and
+  // compares each with its expected value in REGISTER_TABLE. The mask of the
+  // entries that differ goes to the word of x0, and the registers are put
+  // back before its ebreak. The expected values are the run without a stop's,
+  // which that run compared with the model entry by entry.
+  localparam logic [31:0] REGISTER_TABLE   = NATIVE_BASE | 32'h0000_0700;
+  localparam logic [31:0] REGISTER_DUMP    = NATIVE_BASE | 32'h0000_0780;
+  localparam logic [31:0] REGISTER_ROUTINE = NATIVE_BASE | 32'h0000_1E00;
+  localparam logic [31:0] ROUTINE_END      = NATIVE_BASE | 32'h0000_1F28;
+
+  function automatic logic [31:0] rv_store_word(input logic [4:0] source, input logic [4:0] base,
+                                                input logic [11:0] offset);
+    return {offset[11:5], source, base, 3'b010, offset[4:0], 7'h23};
+  endfunction
+
+  function automatic logic [31:0] rv_load_word(input logic [4:0] target, input logic [4:0] base,
+                                               input logic [11:0] offset);
+    return {offset, base, 3'b010, target, 7'h03};
+  endfunction
+
+  logic [31:0] routine_words [$];
+
+  task automatic load_register_routine();
+    routine_words.delete();
+
+    // Dump
+    for (int r = 1; r < 32; r++)
+      routine_words.push_back(rv_store_word(5'(r), 5'd0, 12'(REGISTER_DUMP + 4 * r)));
+
+    // x1 address, x2 mask, x3 bit; x4 and x5 the dumped and the expected word
+    routine_words.push_back({12'(REGISTER_DUMP + 4), 5'd0, 3'b000, 5'd1, 7'h13});
+    routine_words.push_back({12'd0, 5'd0, 3'b000, 5'd2, 7'h13});
+    routine_words.push_back({12'd2, 5'd0, 3'b000, 5'd3, 7'h13});
+    routine_words.push_back(rv_load_word(5'd4, 5'd1, 12'd0));
+    routine_words.push_back(rv_load_word(5'd5, 5'd1, 12'(REGISTER_TABLE - REGISTER_DUMP)));
+    routine_words.push_back({7'd0, 5'd5, 5'd4, 3'b000, 4'd4, 1'b0, 7'h63});
+    routine_words.push_back({7'd0, 5'd3, 5'd2, 3'b110, 5'd2, 7'h33});
+    routine_words.push_back({7'd0, 5'd3, 5'd3, 3'b000, 5'd3, 7'h33});
+    routine_words.push_back({12'd4, 5'd1, 3'b000, 5'd1, 7'h13});
+    routine_words.push_back({1'b1, 6'h3F, 5'd0, 5'd3, 3'b001, 4'h4, 1'b1, 7'h63});
+    routine_words.push_back(rv_store_word(5'd2, 5'd0, 12'(REGISTER_DUMP)));
+
+    // Registers back as they were
+    for (int r = 1; r < 32; r++)
+      routine_words.push_back(rv_load_word(5'(r), 5'd0, 12'(REGISTER_DUMP + 4 * r)));
+    routine_words.push_back(32'h0010_0073);
+    check(REGISTER_ROUTINE + 4 * routine_words.size() <= ROUTINE_END,
+          $sformatf("register routine of %0d words overruns its area", routine_words.size()));
+
+    ring_write(REGISTER_ROUTINE, routine_words[0]);
+    for (int i = 1; i < routine_words.size(); i++)
+      ring_write_next(routine_words[i]);
+
+    // The read-back also keeps the next core reset clear of the last write
+    expect_word(REGISTER_ROUTINE + 4 * (routine_words.size() - 1), routine_words[routine_words.size() - 1],
+                "last word of the register check routine");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Case data
   // ---------------------------------------------------------------------------
   string       case_dir = "tests/cases/";
@@ -630,6 +692,10 @@
   logic [31:0] model_control [$];
   logic [15:0] model_data [$];
   logic [15:0] xsram_image [0:131071];
+  logic [31:0] model_register [1:31];
+  bit          model_register_known [1:31];
+  bit          routine_loaded = 1'b0;
+  bit          table_loaded = 1'b0;
   logic [31:0] case_boot_pc = 32'h0;
   bit          counts_cleared = 1'b0;
   bit          case_loaded = 1'b0;
@@ -695,6 +761,9 @@
       address = load_address[i];
       check(!(address >= PREAMBLE && address <= PREAMBLE_END),
             $sformatf("case %s loads %08h, inside the testbench's delay loop", name, address));
+      check(!(address >= REGISTER_TABLE && address < REGISTER_DUMP + 32'h80)
+            && !(address >= REGISTER_ROUTINE && address < ROUTINE_END),
+            $sformatf("case %s loads %08h, inside the testbench's register check", name, address));
       if (address == A_BOOT_PC) begin
         case_boot_pc = load_value[i];
         continue;
@@ -756,6 +825,21 @@
       point_known[{1'b0, address}] = 1'b1;
     check(program_stop.size() > 0, {folder, "points.hex names no stop of the program"});
 
+    // Register file of the model
+    read_pairs({folder, "regs.hex"}, words);
+    check(words == 62, $sformatf("%sregs.hex holds %0d words, expected 31 registers", folder, words));
+    for (int r = 1; r < 32; r++)
+      model_register_known[r] = 1'b0;
+    for (int i = 0; i < words; i += 2) begin
+      if (file_words[i] >= 1 && file_words[i] < 32) begin
+        model_register[file_words[i]]       = file_words[i + 1];
+        model_register_known[file_words[i]] = 1'b1;
+      end
+    end
+    if (!routine_loaded)
+      load_register_routine();
+    routine_loaded = 1'b1;
+
     // External SRAM transfers of the model
     model_control.delete();
     model_data.delete();
@@ -845,6 +929,15 @@
   localparam int ACTION_READ       = 0;
   localparam int ACTION_JAVA_STATE = 1;
   localparam int ACTION_BIST       = 2;
+  localparam int ACTION_TRAP       = 3;
+
+  // First ring stop of a run, with the trap registers and counters read there
+  bit          first_stop_java = 1'b0;
+  logic [31:0] first_stop_pc = 32'h0;
+  logic [31:0] first_stop_trap_pc = 32'h0;
+  logic [31:0] first_stop_trap_cycles = 32'h0;
+  logic [31:0] first_stop_traps = 32'h0;
+  logic [31:0] first_stop_cycles = 32'h0;
 
   int          runs_done = 0;
   bit          show_stops = 1'b1;
@@ -921,6 +1014,16 @@
         check(point_known.exists({mode, stop_pc}),
               $sformatf("%s: stop point %s %08h (CORE_STATUS %08h) is no boundary of the run",
                         what, mode ? "Java" : "native", stop_pc, status));
+        if (ring_stops == 1) begin
+          first_stop_java = mode;
+          first_stop_pc   = stop_pc;
+        end
+        if (action == ACTION_TRAP && ring_stops == 1) begin
+          read_word(CTRL_BASE | 32'(REG_TRAP_PC), first_stop_trap_pc);
+          read_word(CTRL_BASE | 32'(REG_TRAP_CYCLES), first_stop_trap_cycles);
+          read_word(CTRL_BASE | 32'(REG_CNT_TRAPS), first_stop_traps);
+          read_word(A_CNT_CYCLES, first_stop_cycles);
+        end
         if (mode) begin
           java_stops_total++;
           expect_word(A_JPC, stop_pc, {what, ": JPC after a stop in Java mode equals STOP_PC"});
@@ -956,8 +1059,10 @@
           read_word(A_CORE_STATUS, data);
           check(!data[STATUS_RUNNING], $sformatf("%s: CORE_STATUS %08h, a resume after BIST must not run",
                                                  what, data));
-          case_loaded = 1'b0;
-          traffic_on  = 1'b0;
+          case_loaded    = 1'b0;
+          routine_loaded = 1'b0;
+          table_loaded   = 1'b0;
+          traffic_on     = 1'b0;
           return;
         end
       end
@@ -1044,6 +1149,47 @@
       base_control = traffic_control;
       base_data    = traffic_data;
     end
+    check_registers(what);
+  endtask
+
+  // Register file, entry by entry
+  logic [31:0] base_register [1:31];
+
+  task automatic check_registers(input string what);
+    logic [31:0] status;
+    logic [31:0] mask;
+    logic [31:0] data;
+
+    if (have_baseline && !table_loaded) begin
+      ring_write(REGISTER_TABLE + 4, base_register[1]);
+      for (int r = 2; r < 32; r++)
+        ring_write_next(base_register[r]);
+      table_loaded = 1'b1;
+    end
+    ring_write(A_BOOT_PC, REGISTER_ROUTINE);
+    ring_write(A_CORE_CTRL, CTRL_START);
+    wait_stopped(20, {what, ": register check"}, status);
+    check(status[STATUS_EBREAK], $sformatf("%s: CORE_STATUS %08h, the register check did not end at its ebreak",
+                                           what, status));
+    read_word(REGISTER_DUMP, mask);
+    if (!have_baseline) begin
+      for (int r = 1; r < 32; r++) begin
+        read_word(REGISTER_DUMP + 4 * r, base_register[r]);
+        if (model_register_known[r])
+          check(base_register[r] == model_register[r],
+                $sformatf("%s: x%0d = %08h, model expects %08h", what, r, base_register[r], model_register[r]));
+      end
+      table_loaded = 1'b0;
+      return;
+    end
+    for (int r = 1; r < 32; r++) begin
+      if (mask[r]) begin
+        read_word(REGISTER_DUMP + 4 * r, data);
+        check(1'b0, $sformatf("%s: x%0d = %08h, the run without a stop gave %08h%s", what, r, data,
+                              base_register[r], model_register_known[r] ? "" : " (model: timing dependent)"));
+      end
+    end
+    check(mask[0] == 1'b0, $sformatf("%s: register check mask %08h has bit 0 set", what, mask));
   endtask
 
   // Run without a stop: baseline counters and traffic, and the offset of the
@@ -1237,6 +1383,83 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Trap path
+  // ---------------------------------------------------------------------------
+  // A stop whose first requested cycle is trap cycle 1 leaves the complex
+  // bytecode as the stop point, one in trap cycles 2 to 5 lets the entry
+  // complete and stops at the handler's first instruction in trap cycle 5,
+  // and a later one stops behind that instruction. The window runs one stop
+  // at every cycle from the last that stops at the bytecode to the first that
+  // stops behind the handler's first instruction.
+  int trap_windows = 0;
+
+  task automatic trap_path(input int first, input int last, input logic [31:0] bytecode);
+    logic [31:0] word;
+    logic [31:0] handler;
+    logic [7:0]  opcode;
+    string       kind;
+    string       what;
+    int          phase;
+    int          entry_stops;
+    logic [31:0] entry_cycles;
+    logic [31:0] traps_before;
+
+    read_word(APPLET_BASE | {bytecode[31:2], 2'b00}, word);
+    opcode = word[8 * bytecode[1:0] +: 8];
+    read_word(HANDLER_BASE | 32'(4 * opcode), word);
+    handler = {16'h0, word[15:0]};
+    what = $sformatf("%s trap of opcode %02h at %04h, handler %04h", case_name, opcode, bytecode, handler);
+
+    phase       = 0;
+    entry_stops = 0;
+    for (int cycle = first; cycle <= last; cycle++) begin
+      experiment(cycle + case_offset, 1, 0, ACTION_TRAP, 0, $sformatf("%s, stop at cycle %0d", what, cycle));
+      if (experiment_ring_stops == 0) begin
+        check(1'b0, $sformatf("%s: no ring stop at cycle %0d", what, cycle));
+        continue;
+      end
+
+      // Bytecode, entry or behind it
+      if (first_stop_java && first_stop_pc == bytecode) begin
+        kind = "bytecode";
+        check(phase == 0, $sformatf("%s: stop at the bytecode at cycle %0d after the entry", what, cycle));
+        traps_before = first_stop_traps;
+      end else if (!first_stop_java && first_stop_pc == handler) begin
+        kind = "entry";
+        check(phase <= 1 && cycle > first, $sformatf("%s: stop at the handler's first instruction at cycle %0d out of order",
+                                                      what, cycle));
+        check(first_stop_trap_pc == bytecode && first_stop_trap_cycles == 32'd5,
+              $sformatf("%s: stop in the entry at cycle %0d with TRAP_PC %08h and TRAP_CYCLES %0d, expected %08h and 5",
+                        what, cycle, first_stop_trap_pc, first_stop_trap_cycles, bytecode));
+        check(first_stop_traps == traps_before + 1,
+              $sformatf("%s: CNT_TRAPS %0d at a stop in the entry, %0d at the bytecode", what, first_stop_traps,
+                        traps_before));
+        if (entry_stops == 0)
+          entry_cycles = first_stop_cycles;
+        check(first_stop_cycles == entry_cycles,
+              $sformatf("%s: stop at cycle %0d took effect at CNT_CYCLES %0d, the entry's first stop at %0d (trap cycle 5)",
+                        what, cycle, first_stop_cycles, entry_cycles));
+        entry_stops++;
+        phase = 1;
+      end else if (!first_stop_java && first_stop_pc == handler + 32'd4) begin
+        kind = "behind";
+        check(phase == 1 && cycle == last, $sformatf("%s: stop behind the handler's first instruction at cycle %0d",
+                                                      what, cycle));
+        phase = 2;
+      end else begin
+        kind = "other";
+        check(1'b0, $sformatf("%s: stop at cycle %0d at %s %08h, neither the bytecode nor the handler's first two",
+                              what, cycle, first_stop_java ? "Java" : "native", first_stop_pc));
+      end
+      $display("%s: cycle %0d stops at %s %08h (%s), CNT_CYCLES %0d", what, cycle,
+               first_stop_java ? "Java" : "native", first_stop_pc, kind, first_stop_cycles);
+    end
+    check(phase == 2 && entry_stops > 0, $sformatf("%s: window %0d to %0d does not cross the trap path", what, first, last));
+    $display("%s: %0d stops in the entry between the bytecode and the handler's second instruction", what, entry_stops);
+    trap_windows++;
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Windows and sweeps
   // ---------------------------------------------------------------------------
   // Every cycle from first to last, step apart
@@ -1283,11 +1506,6 @@
         for (int cycle = plus_int("stack_first", 41); cycle <= plus_int("stack_last", 65); cycle += 4)
           stop_at(cycle, ACTION_READ);
 
-        // Entries of the first round's two checkcast traps, every other cycle
-        for (int cycle = plus_int("trap_first", 306); cycle <= plus_int("trap_last", 312); cycle += 2)
-          stop_at(cycle, ACTION_READ);
-        for (int cycle = plus_int("trap_first", 306) + 21; cycle <= plus_int("trap_last", 312) + 21; cycle += 2)
-          stop_at(cycle, ACTION_READ);
         stop_at(plus_int("state_cycle", 120), ACTION_JAVA_STATE);
         for (int k = -2; k <= 1; k++)
           stop_near_own(0, k);
@@ -1299,6 +1517,21 @@
           for (int k = plus_int("near_first", -2); k <= plus_int("near_last", 1); k++)
             stop_near_own(own, k);
       end
+      // Every cycle of the trap path, through each trap of the two stop cases
+      "stop_traps": begin
+        baseline("stop_java");
+        calibrate();
+        trap_path(128, 131, 32'h7F);
+        trap_path(199, 202, 32'h84);
+        trap_path(251, 254, 32'h87);
+        trap_path(307, 312, 32'h88);
+        trap_path(328, 333, 32'h8B);
+        trap_path(712, 715, 32'hA7);
+        baseline("stop_native");
+        calibrate();
+        trap_path(294, 297, 32'h08);
+        check(trap_windows == 7, $sformatf("%0d trap windows run, expected 7", trap_windows));
+      end
       // Several stops a run at random cycles
       "stop_random": begin
         name = "workload";
diff -ruN a/tests/cases/applet_conflict/regs.hex b/tests/cases/applet_conflict/regs.hex
--- a/tests/cases/applet_conflict/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/applet_conflict/regs.hex	2026-12-21 10:23:19.317378386 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000004
+00000006
+00000004
+00000007
+00000000
+00000008
+F0000000
+00000009
+00000000
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000000
+00000013
+00000000
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+10000410
+0000001C
+0000E22C
+0000001D
+00000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/branch_restore/regs.hex b/tests/cases/branch_restore/regs.hex
--- a/tests/cases/branch_restore/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/branch_restore/regs.hex	2026-12-21 10:23:19.320717654 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000005
+00000006
+00000005
+00000007
+00000000
+00000008
+F0000000
+00000009
+00000000
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000000
+00000013
+00000000
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+10000448
+0000001C
+00000053
+0000001D
+00000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/dependence/regs.hex b/tests/cases/dependence/regs.hex
--- a/tests/cases/dependence/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/dependence/regs.hex	2026-12-21 10:23:19.323992886 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000008
+00000006
+00000008
+00000007
+00000000
+00000008
+F0000000
+00000009
+10000200
+0000000A
+00000003
+0000000B
+00000005
+0000000C
+00000008
+0000000D
+00000005
+0000000E
+0000000D
+0000000F
+0000000D
+00000010
+00000008
+00000011
+00000000
+00000012
+10000800
+00000013
+00000000
+00000014
+00000001
+00000015
+00000002
+00000016
+00000003
+00000017
+00000000
+00000018
+00000000
+00000019
+10000040
+0000001A
+F0000000
+0000001B
+10000420
+0000001C
+0000001E
+0000001D
+00000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/fold_patterns/regs.hex b/tests/cases/fold_patterns/regs.hex
--- a/tests/cases/fold_patterns/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/fold_patterns/regs.hex	2026-12-21 10:23:19.327251538 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000008
+00000006
+00000008
+00000007
+00000000
+00000008
+F0000000
+00000009
+00000000
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000000
+00000013
+00000000
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+10000080
+0000001A
+F0000000
+0000001B
+1000043C
+0000001C
+00000016
+0000001D
+00000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/handler_stack/regs.hex b/tests/cases/handler_stack/regs.hex
--- a/tests/cases/handler_stack/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/handler_stack/regs.hex	2026-12-21 10:23:19.330467016 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000004
+00000006
+00000004
+00000007
+00000000
+00000008
+F0000000
+00000009
+00000000
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000000
+00000013
+00000000
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+10000A00
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+10000440
+0000001C
+00000001
+0000001D
+00000001
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/native/regs.hex b/tests/cases/native/regs.hex
--- a/tests/cases/native/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/native/regs.hex	2026-12-21 10:23:19.333537483 +0000
@@ -0,0 +1,64 @@
+00000001
+000002AC
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000000
+00000006
+000002C4
+00000007
+000002C4
+00000008
+00000000
+00000009
+10000000
+0000000A
+12345678
+0000000B
+FFFFFFFB
+0000000C
+00005A5A
+0000000D
+00003C3C
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+10000800
+00000013
+00000000
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+00000000
+0000001B
+00000000
+0000001C
+FFFFFAAA
+0000001D
+00000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/native_regs/regs.hex b/tests/cases/native_regs/regs.hex
--- a/tests/cases/native_regs/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/native_regs/regs.hex	2026-12-21 10:23:19.336682831 +0000
@@ -0,0 +1,64 @@
+00000001
+D60F72B3
+00000002
+6490FD4A
+00000003
+AF11BAB1
+00000004
+C1F194DB
+00000005
+BD9B945E
+00000006
+A983C108
+00000007
+22F6CF67
+00000008
+699E317F
+00000009
+17D625F8
+0000000A
+672774F3
+0000000B
+32D0BDB3
+0000000C
+548F2855
+0000000D
+F4824688
+0000000E
+378876E6
+0000000F
+8C213116
+00000010
+F428817A
+00000011
+D6B3EB4A
+00000012
+5B02514F
+00000013
+34300685
+00000014
+FD2DA724
+00000015
+07C64F5C
+00000016
+DE4C8E22
+00000017
+37E660EA
+00000018
+CBED9A21
+00000019
+BAD55E9C
+0000001A
+319DA7CB
+0000001B
+381C6467
+0000001C
+0A9A1237
+0000001D
+5604C11C
+0000001E
+656B2343
+0000001F
+10000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/native_rules/regs.hex b/tests/cases/native_rules/regs.hex
--- a/tests/cases/native_rules/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/native_rules/regs.hex	2026-12-21 10:23:19.339922612 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+0000CCCC
+00000006
+00000001
+00000007
+00000000
+00000008
+F0000000
+00000009
+10000100
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000000
+00000013
+00000000
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+00000000
+0000001B
+00000000
+0000001C
+00000000
+0000001D
+00000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/opcode_sweep/regs.hex b/tests/cases/opcode_sweep/regs.hex
--- a/tests/cases/opcode_sweep/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/opcode_sweep/regs.hex	2026-12-21 10:23:19.343151290 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000008
+00000006
+00000008
+00000007
+00000000
+00000008
+F0000000
+00000009
+10000000
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000000
+00000013
+00000000
+00000014
+00000000
+00000015
+33AD9230
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+10000420
+0000001C
+FFFFCF94
+0000001D
+00000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/popped_read/regs.hex b/tests/cases/popped_read/regs.hex
--- a/tests/cases/popped_read/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/popped_read/regs.hex	2026-12-21 10:23:19.346271593 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000008
+00000006
+00000008
+00000007
+00000000
+00000008
+F0000000
+00000009
+00000000
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000000
+00000013
+00000000
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+10000020
+0000001A
+F0000000
+0000001B
+10000424
+0000001C
+00000001
+0000001D
+00000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/proto_branch_stall/regs.hex b/tests/cases/proto_branch_stall/regs.hex
--- a/tests/cases/proto_branch_stall/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/proto_branch_stall/regs.hex	2026-12-21 10:23:19.349349787 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000002
+00000006
+00000018
+00000007
+10000800
+00000008
+F0000000
+00000009
+10000018
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000008
+00000013
+00000002
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+00000000
+0000001C
+00000002
+0000001D
+20000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/proto_fill_guard_stress/regs.hex b/tests/cases/proto_fill_guard_stress/regs.hex
--- a/tests/cases/proto_fill_guard_stress/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/proto_fill_guard_stress/regs.hex	2026-12-21 10:23:19.352636823 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000002
+00000006
+00000002
+00000007
+00000000
+00000008
+F0000000
+00000009
+00000000
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000000
+00000013
+00000000
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+10000408
+0000001C
+0000025D
+0000001D
+00000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/proto_fill_store/regs.hex b/tests/cases/proto_fill_store/regs.hex
--- a/tests/cases/proto_fill_store/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/proto_fill_store/regs.hex	2026-12-21 10:23:19.355702414 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000002
+00000006
+00000019
+00000007
+10000800
+00000008
+F0000000
+00000009
+10000018
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000008
+00000013
+00000002
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+00000000
+0000001C
+00000003
+0000001D
+20000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/proto_fill_store_in_flight/regs.hex b/tests/cases/proto_fill_store_in_flight/regs.hex
--- a/tests/cases/proto_fill_store_in_flight/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/proto_fill_store_in_flight/regs.hex	2026-12-21 10:23:19.358695045 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000003
+00000006
+00000019
+00000007
+10000800
+00000008
+F0000000
+00000009
+10000024
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000008
+00000013
+00000003
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+00000000
+0000001C
+00000003
+0000001D
+20000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/proto_handler_push/regs.hex b/tests/cases/proto_handler_push/regs.hex
--- a/tests/cases/proto_handler_push/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/proto_handler_push/regs.hex	2026-12-21 10:23:19.361674974 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000002
+00000006
+20000060
+00000007
+00005678
+00000008
+F0000000
+00000009
+10000018
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000008
+00000013
+00000002
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+00000000
+0000001C
+00000000
+0000001D
+20000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/proto_port_order/regs.hex b/tests/cases/proto_port_order/regs.hex
--- a/tests/cases/proto_port_order/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/proto_port_order/regs.hex	2026-12-21 10:23:19.364726604 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000001
+00000006
+20000000
+00000007
+00000008
+00000008
+F0000000
+00000009
+1000000C
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000008
+00000013
+00000001
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+00000000
+0000001C
+00000000
+0000001D
+20000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/proto_reader_in_id/regs.hex b/tests/cases/proto_reader_in_id/regs.hex
--- a/tests/cases/proto_reader_in_id/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/proto_reader_in_id/regs.hex	2026-12-21 10:23:19.367738497 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000001
+00000006
+00000018
+00000007
+10000800
+00000008
+F0000000
+00000009
+1000000C
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000008
+00000013
+00000001
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+00000000
+0000001C
+00000000
+0000001D
+20000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/proto_write_back_spilled/regs.hex b/tests/cases/proto_write_back_spilled/regs.hex
--- a/tests/cases/proto_write_back_spilled/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/proto_write_back_spilled/regs.hex	2026-12-21 10:23:19.370777247 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000004
+00000006
+20000000
+00000007
+00000008
+00000008
+F0000000
+00000009
+10000030
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000008
+00000013
+00000004
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+00000000
+0000001C
+00000000
+0000001D
+20000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/random_1/regs.hex b/tests/cases/random_1/regs.hex
--- a/tests/cases/random_1/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/random_1/regs.hex	2026-12-21 10:23:19.371269270 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000006
+00000006
+00000006
+00000007
+00000000
+00000008
+F0000000
+00000009
+00000000
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000000
+00000013
+00000000
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+10000424
+0000001C
+00000A00
+0000001D
+00000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/random_2/regs.hex b/tests/cases/random_2/regs.hex
--- a/tests/cases/random_2/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/random_2/regs.hex	2026-12-21 10:23:19.376897480 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000006
+00000006
+00000006
+00000007
+00000000
+00000008
+F0000000
+00000009
+00000000
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000000
+00000013
+00000000
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+10000440
+0000001C
+80BE19D3
+0000001D
+00000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/random_3/regs.hex b/tests/cases/random_3/regs.hex
--- a/tests/cases/random_3/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/random_3/regs.hex	2026-12-21 10:23:19.379852453 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000006
+00000006
+00000006
+00000007
+00000000
+00000008
+F0000000
+00000009
+00000000
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000000
+00000013
+00000000
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+10000450
+0000001C
+00000004
+0000001D
+00000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/spill_fill/regs.hex b/tests/cases/spill_fill/regs.hex
--- a/tests/cases/spill_fill/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/spill_fill/regs.hex	2026-12-21 10:23:19.382781808 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000004
+00000006
+00000004
+00000007
+00000000
+00000008
+F0000000
+00000009
+100000CC
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000019
+00000013
+00000000
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+10000410
+0000001C
+00000000
+0000001D
+20000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/stop_java/regs.hex b/tests/cases/stop_java/regs.hex
--- a/tests/cases/stop_java/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/stop_java/regs.hex	2026-12-21 10:23:19.385666352 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000004
+00000006
+00000004
+00000007
+00000000
+00000008
+F0000000
+00000009
+00000000
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000000
+00000013
+00000000
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+10000418
+0000001C
+00000021
+0000001D
+000026DC
+0000001E
+000000DC
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/stop_native/regs.hex b/tests/cases/stop_native/regs.hex
--- a/tests/cases/stop_native/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/stop_native/regs.hex	2026-12-21 10:23:19.388895848 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+24681357
+00000006
+00000005
+00000007
+000034CC
+00000008
+F0000000
+00000009
+10000000
+0000000A
+00000003
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+1BB70910
+00000011
+00000000
+00000012
+40000000
+00000013
+20000000
+00000014
+00000000
+00000015
+0000A081
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+00000000
+0000001B
+00000000
+0000001C
+FFFFFF9B
+0000001D
+0000A076
+0000001E
+00014330
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/workload/regs.hex b/tests/cases/workload/regs.hex
--- a/tests/cases/workload/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/workload/regs.hex	2026-12-21 10:23:19.391993345 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+00000008
+00000006
+00000008
+00000007
+00000000
+00000008
+F0000000
+00000009
+00000000
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+00000000
+00000013
+10001F00
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+F0000000
+0000001B
+10000420
+0000001C
+00000000
+0000001D
+00000000
+0000001E
+00000000
+0000001F
+00000000
+FFFFFFFF
+FFFFFFFF
diff -ruN a/tests/cases/xsram/regs.hex b/tests/cases/xsram/regs.hex
--- a/tests/cases/xsram/regs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/xsram/regs.hex	2026-12-21 10:23:19.395156109 +0000
@@ -0,0 +1,64 @@
+00000001
+00000000
+00000002
+00000000
+00000003
+00000000
+00000004
+00000000
+00000005
+0000BCDE
+00000006
+00000001
+00000007
+4000C100
+00000008
+F0000000
+00000009
+10000000
+0000000A
+00000000
+0000000B
+00000000
+0000000C
+00000000
+0000000D
+00000000
+0000000E
+00000000
+0000000F
+00000000
+00000010
+00000000
+00000011
+00000000
+00000012
+40000000
+00000013
+00000000
+00000014
+00000000
+00000015
+00000000
+00000016
+00000000
+00000017
+00000000
+00000018
+00000000
+00000019
+00000000
+0000001A
+00000000
+0000001B
+00000000
+0000001C
+79BDF135
+0000001D
+00001000
+0000001E
+00000000
+0000001F
+D9A700C7
+FFFFFFFF
+FFFFFFFF
