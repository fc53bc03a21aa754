Release 1.3 testbench: chip identification register.

jfe_tb.sv gets the chip_id run, which compares CHIP_ID with the
specification's value and with the model's (read from a case folder's
expected words). Normal operation: ring READs after power-up, with address
bits 1:0 set and in the region's next copy, and the ten offsets one bit away,
which must not read the value; ring WRITE and WRITE_NEXT and native word and
byte stores, which leave it unchanged; native word, byte and half-word loads.
Mid-traffic: a native loop loads CHIP_ID twice a pass beside external SRAM
traffic while ring READs and WRITEs of other regions flow, and a ring READ is
made while a Java loop runs. Resets: a READ while the core is held in reset
answers dropped (status 0x02, data 0) and is reported in RING_STATUS; the
first READ after the core's reset has crossed and a READ that starts in the
first ring cycle after a core reset ends return the value; six ring resets
alone, each ending 10 ns later than the last, while the native loop runs
through them, with a READ of CHIP_ID in the first frame after each.
signoff/jfe_chip_r13.toml runs it as an extra bench, because design.json
already holds the twelve runs that a bench may have.

diff -ruN a/tb/jfe_tb.sv b/tb/jfe_tb.sv
--- a/tb/jfe_tb.sv	2026-12-21 10:06:42.791004848 +0000
+++ b/tb/jfe_tb.sv	2026-12-21 10:23:19.272210994 +0000
@@ -1234,6 +1234,246 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Run: chip identification
+  // ---------------------------------------------------------------------------
+  // CHIP_ID of release 1.3 by the specification: part 0x4A46, base-layer
+  // revision 0x03, metal revision 0x00
+  localparam logic [31:0] CHIP_ID_VALUE = 32'h4A46_0300;
+  localparam logic [31:0] A_CHIP_ID     = CTRL_BASE | 32'h04C;
+  localparam logic [31:0] ID_RESULTS    = DATA_BASE | 32'h0000_0100;
+
+  logic [31:0] model_chip_id = 32'h0;
+
+  // The model's CHIP_ID, from the control registers of a case's expected words
+  task automatic read_model_chip_id();
+    int words;
+    bit found;
+
+    found = 1'b0;
+    read_hex({case_dir, "native_rules/expect.hex"}, 1'b1, words);
+    for (int i = 0; i < words; i += 2) begin
+      if (file_words[i] == A_CHIP_ID) begin
+        model_chip_id = file_words[i + 1];
+        found         = 1'b1;
+      end
+    end
+    check(found, "native_rules/expect.hex holds no CHIP_ID word of the model");
+    check(model_chip_id == CHIP_ID_VALUE, $sformatf("model CHIP_ID %08h, the specification gives %08h",
+                                                    model_chip_id, CHIP_ID_VALUE));
+  endtask
+
+  task automatic expect_chip_id(input logic [31:0] address, input string what);
+    logic [31:0] data;
+
+    read_word(address, data);
+    check(data == CHIP_ID_VALUE && data == model_chip_id,
+          $sformatf("%s: READ %08h gave %08h, specification and model give %08h and %08h", what, address, data,
+                    CHIP_ID_VALUE, model_chip_id));
+  endtask
+
+  // Native loads of CHIP_ID as word, byte and half, with a word and a byte
+  // store to it in between, results to ID_RESULTS
+  task automatic build_id_load_program();
+    program_words[0]  = rv_lui(1, 20'hF0000);
+    program_words[1]  = rv_lui(3, 20'h10000);
+    program_words[2]  = rv_load(2, 1, 12'h04C, F3_WORD);
+    program_words[3]  = rv_store(2, 3, 12'h100, F3_WORD);
+    program_words[4]  = rv_load(4, 1, 12'h04D, F3_BYTE_U);
+    program_words[5]  = rv_store(4, 3, 12'h104, F3_WORD);
+    program_words[6]  = rv_load(4, 1, 12'h04E, F3_HALF);
+    program_words[7]  = rv_store(4, 3, 12'h108, F3_WORD);
+    program_words[8]  = rv_addi(5, 0, 12'hFFF);
+    program_words[9]  = rv_store(5, 1, 12'h04C, F3_WORD);
+    program_words[10] = rv_store(0, 1, 12'h04F, F3_BYTE);
+    program_words[11] = rv_load(6, 1, 12'h04C, F3_WORD);
+    program_words[12] = rv_store(6, 3, 12'h10C, F3_WORD);
+    program_words[13] = rv_load(6, 1, 12'h050, F3_WORD);
+    program_words[14] = rv_store(6, 3, 12'h110, F3_WORD);
+    program_words[15] = RV_EBREAK;
+    program_length    = 16;
+  endtask
+
+  // Endless loop: two CHIP_ID loads against the value in ID_RESULTS, external
+  // SRAM and data traffic, the pass count in ID_RESULTS + 4. A wrong value is
+  // stored at ID_RESULTS + 8 and stops the program.
+  task automatic build_id_traffic_program();
+    program_words[0]  = rv_lui(1, 20'hF0000);
+    program_words[1]  = rv_lui(3, 20'h10000);
+    program_words[2]  = rv_lui(4, 20'h40000);
+    program_words[3]  = rv_load(5, 3, 12'h100, F3_WORD);
+    program_words[4]  = rv_addi(6, 0, 0);
+    program_words[5]  = rv_addi(6, 6, 1);
+    program_words[6]  = rv_load(2, 1, 12'h04C, F3_WORD);
+    program_words[7]  = rv_bne(2, 5, 12'(2 * (14 - 7)));
+    program_words[8]  = rv_store(6, 4, 12'h010, F3_WORD);
+    program_words[9]  = rv_load(2, 1, 12'h04C, F3_WORD);
+    program_words[10] = rv_bne(2, 5, 12'(2 * (14 - 10)));
+    program_words[11] = rv_load(7, 4, 12'h010, F3_WORD);
+    program_words[12] = rv_store(6, 3, 12'h104, F3_WORD);
+    program_words[13] = rv_jal(0, 20'(2 * (5 - 13)));
+    program_words[14] = rv_store(2, 3, 12'h108, F3_WORD);
+    program_words[15] = RV_EBREAK;
+    program_length    = 16;
+  endtask
+
+  task automatic start_id_traffic();
+    @(negedge clk);
+    core_reset(200.0);
+    wait_core_ready("before the CHIP_ID traffic program");
+    build_id_traffic_program();
+    load_program(NATIVE_BASE);
+    ring_write(ID_RESULTS, CHIP_ID_VALUE);
+    ring_write_next(32'h0);
+    ring_write_next(32'h0BAD_0000);
+    ring_write(A_BOOT_PC, NATIVE_BASE);
+    ring_write(A_CORE_CTRL, 32'h1);
+  endtask
+
+  // The traffic program still runs, has made passes since the last look and
+  // has seen no wrong value
+  logic [31:0] id_passes = 32'h0;
+
+  task automatic check_id_traffic(input string what);
+    logic [31:0] data;
+
+    read_word(A_CORE_STATUS, data);
+    check(data[0] && !data[2], $sformatf("%s: CORE_STATUS %08h, the CHIP_ID traffic program must run", what, data));
+    expect_word(ID_RESULTS + 8, 32'h0BAD_0000, {what, ": a native load of CHIP_ID saw another value"});
+    read_word(ID_RESULTS + 4, data);
+    check(data > id_passes, $sformatf("%s: %0d passes of the CHIP_ID traffic program, %0d before", what, data,
+                                      id_passes));
+    id_passes = data;
+  endtask
+
+  task automatic test_chip_id();
+    logic [7:0]  status;
+    logic [31:0] data;
+    bit          received;
+
+    read_model_chip_id();
+
+    // Ring READ with the core stopped; bits 1:0 and the region's upper
+    // address bits are ignored; the neighbours keep their own values
+    expect_chip_id(A_CHIP_ID, "ring READ after power-up");
+    expect_chip_id(A_CHIP_ID | 32'h3, "ring READ with address bits 1:0 set");
+    expect_chip_id(A_CHIP_ID | 32'h0000_1000, "ring READ of the region's next copy");
+    expect_word(A_STOP_PC, 32'h0, "STOP_PC beside CHIP_ID after power-up");
+    expect_word(CTRL_BASE | 32'h050, 32'h0, "unlisted offset 0x050 beside CHIP_ID");
+    for (int b = 2; b < 12; b++) begin
+      read_word(CTRL_BASE | (32'h04C ^ (32'h1 << b)), data);
+      check(data != CHIP_ID_VALUE, $sformatf("offset %03h, CHIP_ID's with bit %0d inverted, reads the CHIP_ID value",
+                                             32'h04C ^ (32'h1 << b), b));
+    end
+
+    // Ring writes are ignored
+    ring_write(A_CHIP_ID, 32'h0000_0000);
+    expect_chip_id(A_CHIP_ID, "ring READ after a ring WRITE of 0");
+    ring_write(A_STOP_PC, 32'hFFFF_FFFF);
+    ring_write_next(32'hFFFF_FFFF);
+    expect_chip_id(A_CHIP_ID, "ring READ after a WRITE_NEXT of all ones");
+    expect_word(A_STOP_PC, 32'h0, "STOP_PC after a ring WRITE to it");
+
+    // Native loads in normal operation
+    @(negedge clk);
+    core_reset(200.0);
+    wait_core_ready("before the CHIP_ID load program");
+    build_id_load_program();
+    load_program(NATIVE_BASE);
+    for (int i = 0; i < 5; i++)
+      ring_write(ID_RESULTS + 4 * i, 32'h0BAD_0000 + i);
+    ring_write(A_BOOT_PC, NATIVE_BASE);
+    ring_write(A_CORE_CTRL, 32'h1);
+    wait_halted(20, "CHIP_ID load program");
+    expect_word(ID_RESULTS,      model_chip_id, "native word load of CHIP_ID");
+    expect_word(ID_RESULTS + 4,  model_chip_id, "native byte load of CHIP_ID returns the word");
+    expect_word(ID_RESULTS + 8,  model_chip_id, "native half load of CHIP_ID returns the word");
+    expect_word(ID_RESULTS + 12, model_chip_id, "native load of CHIP_ID after native word and byte stores to it");
+    expect_word(ID_RESULTS + 16, 32'h0, "native load of the unlisted offset 0x050");
+    expect_chip_id(A_CHIP_ID, "ring READ after native stores to CHIP_ID");
+
+    // Mid-traffic: native loads in a loop with external SRAM traffic, ring
+    // READs of CHIP_ID among other ring reads and writes
+    start_id_traffic();
+    id_passes = 32'h0;
+    for (int i = 0; i < 6; i++) begin
+      ring_write(DATA_BASE | (32'h0000_0200 + 4 * i), 32'h1D00_0000 + i);
+      expect_chip_id(A_CHIP_ID, $sformatf("ring READ %0d while the traffic program runs", i));
+      expect_word(DATA_BASE | (32'h0000_0200 + 4 * i), 32'h1D00_0000 + i, "ring READ of data beside CHIP_ID");
+      expect_word(NATIVE_BASE | 32'h0000_0018, program_words[6], "ring READ of native code beside CHIP_ID");
+    end
+    check_id_traffic("traffic program with ring traffic");
+
+    // Ring READ while a Java loop runs
+    @(negedge clk);
+    core_reset(200.0);
+    wait_core_ready("before the Java loop");
+    load_java_loop(16'h7FFF);
+    ring_write(A_BOOT_PC, 32'h0);
+    ring_write(A_CORE_CTRL, 32'h1);
+    #(2000.0);
+    expect_word(A_CORE_STATUS, 32'h3, "CORE_STATUS while the Java loop runs");
+    expect_chip_id(A_CHIP_ID, "ring READ while the Java loop runs");
+    expect_word(A_JSP, 32'd2, "JSP read beside CHIP_ID while Java runs");
+
+    // Core held in reset: the READ is dropped with status 0x02 and data 0
+    clear_ring_flags();
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (10) @(posedge ring_clk);
+    ring_request(CMD_READ, A_CHIP_ID, status, data, received);
+    check(received && status == 8'h02 && data == 32'h0,
+          $sformatf("READ of CHIP_ID with the core in reset: %s status %02h data %08h, expected dropped (02) with 0",
+                    received ? "response" : "no response", status, data));
+    ring_status(status, data, received);
+    check(received && status == 8'h01 && data == 32'h2,
+          $sformatf("STATUS after the dropped READ of CHIP_ID: status %02h data %08h, expected 01 and 00000002",
+                    status, data));
+
+    // First frame after the core's reset has crossed
+    rst_n = 1'b1;
+    wait_core_ready("after a held core reset");
+    expect_chip_id(A_CHIP_ID, "first READ after the core's reset has crossed");
+    #(2000.0);
+    expect_word(A_RING_STATUS, 32'h2, "RING_STATUS after the READ of CHIP_ID dropped in core reset");
+    ring_write(A_RING_STATUS, 32'h7);
+    expect_word(A_RING_STATUS, 32'h0, "RING_STATUS cleared");
+
+    // A READ frame that starts in the first ring cycle after the core's reset ends
+    @(negedge clk);
+    core_reset(300.0);
+    earliest_start = ring_cycle + 1;
+    expect_chip_id(A_CHIP_ID, "READ starting in the first ring cycle after a core reset");
+    read_word(A_RING_STATUS, data);
+    check(data[2:0] == 3'b000, $sformatf("RING_STATUS %08h after a READ in the first ring cycle after a core reset",
+                                         data));
+
+    // Ring resets alone while the traffic program runs. The reset ends at a
+    // later core cycle each time, so that the program's loads fall in each
+    // cycle after it, and the first frame after each reset reads CHIP_ID.
+    start_id_traffic();
+    id_passes = 32'h0;
+    #(2000.0);
+    check_id_traffic("traffic program before the ring resets");
+    for (int k = 0; k < 6; k++) begin
+      @(negedge ring_clk);
+      ring_rst_n = 1'b0;
+      #(300.0 + 10.0 * k);
+      ring_rst_n = 1'b1;
+      repeat (2) @(posedge ring_clk);
+      earliest_start = ring_cycle;
+      expect_chip_id(A_CHIP_ID, $sformatf("READ in the first frame after ring reset %0d", k));
+      check_id_traffic($sformatf("traffic program across ring reset %0d", k));
+      read_word(A_RING_STATUS, data);
+      check(data[2:0] == 3'b000, $sformatf("RING_STATUS %08h after ring reset %0d with no transfer in flight",
+                                           data, k));
+    end
+
+    // The traffic program is stopped over the ring
+    ring_write(A_CORE_CTRL, 32'h0);
+    expect_chip_id(A_CHIP_ID, "ring READ after the traffic program stopped");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run: native code and external SRAM byte lanes
   // ---------------------------------------------------------------------------
   task automatic test_lanes();
@@ -1778,6 +2018,7 @@
       "bist":   watchdog_us = 6000.0;
       "shift":  watchdog_us = 600.0;
       "ring":   watchdog_us = 3000.0;
+      "chip_id": watchdog_us = 3000.0;
       default:  watchdog_us = 6000.0;
     endcase
     void'($value$plusargs("watchdog_us=%f", watchdog_us));
@@ -1815,6 +2056,7 @@
         cases = "native_rules";
       end
       "resets": test_resets();
+      "chip_id": test_chip_id();
       "bist":   test_bist();
       "shift":  test_shift();
       default:  check(1'b0, {"unknown run ", test_name});
