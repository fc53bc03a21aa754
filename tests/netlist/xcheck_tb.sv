// -----------------------------------------------------------------------------
// xcheck_tb.sv : control outputs known after reset, from an all-X start
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  // ---------------------------------------------------------------------------
  // Pads
  // ---------------------------------------------------------------------------
  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        ring_clk     = 1'b0;
  logic        ring_rst_n   = 1'b0;
  logic        ring_rx_data = 1'b0;
  logic        ring_rx_sync = 1'b0;
  logic        test_clk     = 1'b0;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  wire         ring_tx_data;
  wire         ring_tx_sync;
  wire         sram_clk;
  wire         sram_ce_n;
  wire         sram_we_n;
  wire         sram_oe_n;
  wire  [1:0]  sram_bw_n;
  wire  [16:0] sram_addr;
  wire  [15:0] sram_dq;

  jfe_chip dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_rx_data (ring_rx_data),
    .ring_rx_sync (ring_rx_sync),
    .ring_tx_data (ring_tx_data),
    .ring_tx_sync (ring_tx_sync),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .sram_clk     (sram_clk),
    .sram_ce_n    (sram_ce_n),
    .sram_we_n    (sram_we_n),
    .sram_oe_n    (sram_oe_n),
    .sram_bw_n    (sram_bw_n),
    .sram_addr    (sram_addr),
    .sram_dq      (sram_dq)
  );

  // Defines dq_enable[15:0], the output enables of the sram_dq pads, and
  // GATES, gate_clock[], gated_clock[] and gate_name() of the clock gates
  `include "xcheck_probes.svh"

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  always #5.0  clk      = ~clk;
  always #50.0 ring_clk = ~ring_clk;
  always #20.0 test_clk = ~test_clk;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  localparam real RESET_NS  = 2000.0;
  localparam real SETTLE_NS = 1000.0;
  localparam real WINDOW_NS = 3000.0;

  int unknown   [string];
  int samples   = 0;
  int addr_seen = 0;

  function automatic void sample(input string name, input logic [15:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        if (!unknown.exists(name))
          $display("XCHECK UNKNOWN at %0.1f ns: %s = %b (%0d bits)", $realtime, name, value, width);
        unknown[name] = unknown.exists(name) ? unknown[name] + 1 : 1;
        break;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate latches
  // ---------------------------------------------------------------------------
  // A gate's latch shows at its gated clock while its clock is high. From
  // the end of reset on, every gate whose clock is high must give a known
  // gated clock, so an enable still unknown at the first clock is caught.
  bit gates_on    = 1'b0;
  int gate_high   [GATES];
  int gate_samples = 0;

  always @(posedge clk) begin
    #1.0;
    if (gates_on) begin
      gate_samples++;
      for (int g = 0; g < GATES; g++) begin
        if ($isunknown(gate_clock[g])) begin
          sample($sformatf("clock of gate %s", gate_name(g)), 16'(gate_clock[g]), 1);
        end else if (gate_clock[g]) begin
          gate_high[g]++;
          sample($sformatf("gate %s", gate_name(g)), 16'(gated_clock[g]), 1);
        end
      end
    end
  end

  initial begin
    bit skip_reset;

    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset)
      $display("xcheck: reset pins held high from the start");
    rst_n      = skip_reset;
    ring_rst_n = skip_reset;
    #(RESET_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    gates_on   = 1'b1;
    #(SETTLE_NS);

    // Every output of the list, at every falling edge of clk
    repeat (int'(WINDOW_NS / 10.0)) begin
      @(negedge clk);
      samples++;
      sample("sram_ce_n",    sram_ce_n,    1);
      sample("sram_we_n",    sram_we_n,    1);
      sample("sram_oe_n",    sram_oe_n,    1);
      sample("sram_bw_n",    sram_bw_n,    2);
      sample("sram_dq enables", dq_enable, 16);
      sample("ring_tx_data", ring_tx_data, 1);
      sample("ring_tx_sync", ring_tx_sync, 1);
      sample("sram_clk",     sram_clk,     1);
      if (!$isunknown(sram_addr))
        addr_seen++;
    end

    gates_on = 1'b0;
    $display("xcheck: %0d samples from %0.0f ns, %0d with sram_addr known (not judged)",
             samples, RESET_NS + SETTLE_NS, addr_seen);

    // A gate whose clock never rose was not observed
    begin
      int unseen;
      unseen = 0;
      for (int g = 0; g < GATES; g++) begin
        if (gate_high[g] == 0) begin
          unseen++;
          $display("xcheck: gate %s never had its clock high", gate_name(g));
        end
      end
      $display("xcheck: %0d clock gates sampled at %0d clock edges from %0.0f ns, %0d never clocked",
               GATES, gate_samples, RESET_NS, unseen);
      if (unseen > 0)
        unknown["unclocked gates"] = unseen;
    end
    if (unknown.size() == 0 && samples > 0) begin
      $display("XCHECK PASS");
    end else begin
      foreach (unknown[name]) begin
        int total;
        total = name.substr(0, 4) == "gate " || name.substr(0, 12) == "clock of gate" ? gate_samples : samples;
        $display("xcheck: %s unknown in %0d of %0d samples", name, unknown[name], total);
      end
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
