Release 1.3 RTL: chip identification register.

CHIP_ID (0x04C) reads the part number, the base-layer revision and the
metal revision. Every bit comes from a kit tie cell in jfe_chip_id, and
each metal-revision bit has a tie-high and a tie-low cell, so that a
metal-only change can move the bit. No reset acts on it. Adds no
flip-flop.

diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-21 10:00:30.567410126 +0000
+++ b/design.json	2026-12-21 10:00:35.598203007 +0000
@@ -3,6 +3,7 @@
   "files": [
     "rtl/jfe_pkg.sv",
     "rtl/jfe_chip.sv",
+    "rtl/jfe_chip_id.sv",
     "rtl/jfe_clock_delay.sv",
     "rtl/jfe_clock_gate.sv",
     "rtl/jfe_clock_mux.sv",
diff -ruN a/rtl/jfe_chip_id.sv b/rtl/jfe_chip_id.sv
--- a/rtl/jfe_chip_id.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/jfe_chip_id.sv	2026-12-21 10:00:35.612015653 +0000
@@ -0,0 +1,50 @@
+// -----------------------------------------------------------------------------
+// jfe_chip_id.sv : chip identification word from tie cells
+// -----------------------------------------------------------------------------
+
+module jfe_chip_id #(
+  parameter logic [15:0] PART      = 16'h4A46,
+  parameter logic [7:0]  BASE_REV  = 8'h03,
+  parameter logic [7:0]  METAL_REV = 8'h00
+) (
+  output logic [31:0] id
+);
+
+  localparam logic [23:0] FIXED = {PART, BASE_REV};
+
+  // Part number and base-layer revision
+  for (genvar i = 0; i < 24; i++) begin : g_fixed
+    if (FIXED[i]) begin : g_high
+      (* keep *) sg13g2_tiehi u_tie (
+        .L_HI (id[i + 8])
+      );
+    end else begin : g_low
+      (* keep *) sg13g2_tielo u_tie (
+        .L_LO (id[i + 8])
+      );
+    end
+  end
+
+  // Metal revision
+  // Each bit has both tie cells side by side, so that a metal-only change
+  // moves its net from one to the other.
+  for (genvar i = 0; i < 8; i++) begin : g_metal
+    logic high;
+    logic low;
+
+    (* keep *) sg13g2_tiehi u_tie_high (
+      .L_HI (high)
+    );
+
+    (* keep *) sg13g2_tielo u_tie_low (
+      .L_LO (low)
+    );
+
+    if (METAL_REV[i]) begin : g_high
+      assign id[i] = high;
+    end else begin : g_low
+      assign id[i] = low;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/jfe_memory_stage.sv b/rtl/jfe_memory_stage.sv
--- a/rtl/jfe_memory_stage.sv	2026-12-21 07:36:37.838384950 +0000
+++ b/rtl/jfe_memory_stage.sv	2026-12-21 10:00:35.598596696 +0000
@@ -465,6 +465,11 @@
   // Control register reads
   // ---------------------------------------------------------------------------
   logic [31:0] ctrl_read;
+  logic [31:0] chip_id;
+
+  jfe_chip_id u_chip_id (
+    .id (chip_id)
+  );
 
   always_comb begin
     case (m_offset)
@@ -472,6 +477,7 @@
       REG_CORE_STATUS:  ctrl_read = {25'd0, stop_java, stop_valid, stop_requested, ebreak_seen, halted, java_mode, running};
       REG_BOOT_PC:      ctrl_read = boot_pc;
       REG_STOP_PC:      ctrl_read = stop_pc;
+      REG_CHIP_ID:      ctrl_read = chip_id;
       REG_RING_STATUS:  ctrl_read = {29'd0, ring_status};
       REG_BIST_STATUS:  ctrl_read = {16'd0, bist_fail_mask, 5'd0, bist_fail, bist_done, bist_busy};
       REG_CNT_INSTRET:  ctrl_read = instret;
diff -ruN a/rtl/jfe_pkg.sv b/rtl/jfe_pkg.sv
--- a/rtl/jfe_pkg.sv	2026-12-21 07:36:37.838779427 +0000
+++ b/rtl/jfe_pkg.sv	2026-12-21 10:00:35.597652843 +0000
@@ -35,6 +35,7 @@
   localparam logic [11:0] REG_BIST_CTRL         = 12'h040;
   localparam logic [11:0] REG_BIST_STATUS       = 12'h044;
   localparam logic [11:0] REG_STOP_PC           = 12'h048;
+  localparam logic [11:0] REG_CHIP_ID           = 12'h04C;
   localparam logic [11:0] REG_CNT_CYCLES        = 12'h080;
   localparam logic [11:0] REG_CNT_UOPS          = 12'h084;
   localparam logic [11:0] REG_CNT_ISSUE_CYCLES  = 12'h088;
