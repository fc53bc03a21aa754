// -----------------------------------------------------------------------------
// scan_shift_tb.sv : scan load, capture and unload of the chip netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // ---------------------------------------------------------------------------
  // Pads
  // ---------------------------------------------------------------------------
  logic        clk          = 1'b0;
  logic        rst_n        = 1'b1;
  logic        ring_clk     = 1'b0;
  logic        ring_rst_n   = 1'b1;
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

  // Tester drives the scan-in pads sram_dq[7:0]
  logic [7:0]  scan_in = 8'h00;

  assign sram_dq[7:0] = scan_in;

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

  // ---------------------------------------------------------------------------
  // Chains, probes and pad enables of this netlist
  // ---------------------------------------------------------------------------
  // Defines CHAINS, MAX_LENGTH, chain_length[], chain_q[] and chain_d[]
  // (bit i is the i-th flip-flop from scan-in), core_reset_n, ring_reset_n,
  // dq_enable[15:0], clock_roots[4:0] (groups 0 to 3, ring), the task
  // set_branch_skew, and the clock gates ahead of chain flip-flops: GATES,
  // gate_enable[] (each gate's enable net), gate_latch[], chain_gate[][]
  // (-1 where no gate) and gate_name().
  `include "scan_chains.svh"

  // ---------------------------------------------------------------------------
  // Test clock, 25 MHz, rising at multiples of the period
  // ---------------------------------------------------------------------------
  localparam real PERIOD       = 40.0;
  localparam real SCAN_EN_TIME = 19.0;   // inside the 15 to 23 ns window
  localparam real DRIVE_TIME   = 20.0;
  localparam real STROBE_TIME  = 38.0;
  localparam real SETTLE_TIME  = 10.0;   // after the latest staggered edge

  always begin
    test_clk = 1'b1;
    #(PERIOD / 2.0);
    test_clk = 1'b0;
    #(PERIOD / 2.0);
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int errors     = 0;
  int checks     = 0;
  int shown      = 0;
  bit rules_on   = 1'b0;
  int rule_fails = 0;

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (shown < 40) begin
        $display("SCAN MISMATCH at %0.1f ns: %s", $realtime, what);
        shown++;
      end
    end
  endfunction

  // Test-mode pad rules and the reset bypass, every nanosecond
  always #1.0 begin
    if (rules_on) begin
      if (!(sram_ce_n === 1'b1 && sram_we_n === 1'b1 && sram_oe_n === 1'b1)) begin
        rule_fails++;
        check(1'b0, $sformatf("sram_ce_n %b sram_we_n %b sram_oe_n %b in test mode", sram_ce_n, sram_we_n, sram_oe_n));
      end
      if (dq_enable !== 16'h0000) begin
        rule_fails++;
        check(1'b0, $sformatf("sram_dq output enables %04h in test mode", dq_enable));
      end
      if (core_reset_n !== 1'b1 || ring_reset_n !== 1'b1) begin
        rule_fails++;
        check(1'b0, $sformatf("reset fired during shift: core %b ring %b", core_reset_n, ring_reset_n));
      end
    end
  end

  // Each clock root rises exactly once in every test clock cycle, so a runt
  // pulse at a switch of the stagger select shows as a second edge
  int root_edges [5];
  int edge_fails = 0;

  for (genvar r = 0; r < 5; r++) begin : g_root_edges
    always @(posedge clock_roots[r])
      root_edges[r]++;
  end

  always @(posedge test_clk) begin
    #(PERIOD - 1.0);
    for (int r = 0; r < 5; r++) begin
      if (rules_on && root_edges[r] != 1) begin
        edge_fails++;
        check(1'b0, $sformatf("clock root %0d rose %0d times in one test clock cycle", r, root_edges[r]));
      end
      root_edges[r] = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  int unsigned seed = 32'h2545_F491;

  function automatic bit random_bit();
    seed = seed * 32'd1664525 + 32'd1013904223;
    return seed[27];
  endfunction

  localparam int LOAD_CYCLES = 2 * MAX_LENGTH + 8;

  // in_bits[k][c]: bit driven in cycle c; out_bits[k][c]: scan-out strobed in
  // cycle c, which shows the state after the edge that starts the cycle
  bit in_bits  [CHAINS][LOAD_CYCLES];
  bit out_bits [CHAINS][LOAD_CYCLES];

  // D and Q pins of each chain and the gates' enables just ahead of the
  // capture edge. A gate's latch is transparent then, so its enable is what
  // the latch holds at the edge.
  logic [MAX_LENGTH-1:0] captured [CHAINS];
  logic [MAX_LENGTH-1:0] loaded   [CHAINS];
  logic [GATES-1:0]      gate_open;

  // What each flip-flop holds after the capture edge: its D, or its loaded
  // bit behind a closed gate
  logic [MAX_LENGTH-1:0] expected [CHAINS];

  // Cycles start at a rising edge: drive at the falling edge, strobe 2 ns
  // ahead of the next rising edge, which shifts the driven bit in
  task automatic shift_cycles(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      #(DRIVE_TIME);
      for (int k = 0; k < CHAINS; k++) begin
        in_bits[k][c] = random_bit();
        scan_in[k]    = in_bits[k][c];
      end
      #(STROBE_TIME - DRIVE_TIME);
      for (int k = 0; k < CHAINS; k++)
        out_bits[k][c] = sram_addr[k];
      #(PERIOD - STROBE_TIME);
    end
  endtask

  // The bit driven in cycle c leaves chain k in cycle c + length
  task automatic check_stream(input string phase, input int cycles);
    for (int k = 0; k < CHAINS; k++) begin
      int bad = 0;
      for (int c = chain_length[k]; c < cycles; c++) begin
        if (out_bits[k][c] != in_bits[k][c - chain_length[k]]) begin
          bad++;
          check(1'b0, $sformatf("%s chain %0d: bit %0d came out as %b, went in as %b",
                                phase, k, c - chain_length[k], out_bits[k][c], in_bits[k][c - chain_length[k]]));
        end else begin
          checks++;
        end
      end
      $display("%s chain %0d: %0d bits through %0d flip-flops, %0d wrong", phase, k,
               cycles - chain_length[k], chain_length[k], bad);
    end
  endtask

  // After the last edge, flip-flop i holds the bit driven cycles - 1 - i ago
  task automatic check_positions(input int cycles);
    for (int k = 0; k < CHAINS; k++) begin
      int bad = 0;
      for (int i = 0; i < chain_length[k]; i++) begin
        if (chain_q[k][i] != in_bits[k][cycles - 1 - i]) begin
          bad++;
          check(1'b0, $sformatf("load chain %0d: flip-flop %0d of the description holds %b, expected %b",
                                k, i, chain_q[k][i], in_bits[k][cycles - 1 - i]));
        end else begin
          checks++;
        end
      end
      $display("load chain %0d: %0d flip-flops in described order, %0d wrong", k, chain_length[k], bad);
    end
  endtask

  task automatic check_capture();
    for (int k = 0; k < CHAINS; k++) begin
      int bad    = 0;
      int gated  = 0;
      int held   = 0;
      for (int i = 0; i < chain_length[k]; i++) begin
        int    gate;
        string where;

        gate = chain_gate[k][i];
        if (gate >= 0) begin
          gated++;
          if (!gate_open[gate])
            held++;
          where = $sformatf(" behind gate %s (%s)", gate_name(gate), gate_open[gate] ? "open" : "closed");
        end
        if (chain_q[k][i] != expected[k][i]) begin
          bad++;
          check(1'b0, $sformatf("capture chain %0d: flip-flop %0d%s holds %b, expected %s %b", k, i, where,
                                chain_q[k][i], gate >= 0 && !gate_open[gate] ? "its loaded bit" : "its D",
                                expected[k][i]));
        end else begin
          checks++;
        end
      end
      $display("capture chain %0d: %0d flip-flops, %0d behind gates, %0d held by a closed gate, %0d wrong",
               k, chain_length[k], gated, held, bad);
    end
  endtask

  // Each gate's latch against its enable net, and the gate's state
  task automatic report_gates();
    int closed     = 0;
    int open_gates = 0;
    for (int g = 0; g < GATES; g++) begin
      int flops  = 0;
      int differ = 0;
      for (int k = 0; k < CHAINS; k++) begin
        for (int i = 0; i < chain_length[k]; i++) begin
          if (chain_gate[k][i] == g) begin
            flops++;
            if (captured[k][i] != loaded[k][i])
              differ++;
          end
        end
      end
      if (flops == 0)
        continue;
      if (gate_latch[g] !== gate_open[g])
        check(1'b0, $sformatf("gate %s latch holds %b, its enable is %b", gate_name(g), gate_latch[g], gate_open[g]));
      else
        checks++;
      if (gate_open[g])
        open_gates++;
      if (!gate_open[g]) begin
        closed++;
        $display("gate %s closed at capture: %0d chain flip-flops, %0d with D unlike the loaded bit",
                 gate_name(g), flops, differ);
      end
    end
    if (open_gates > 0)
      captures_open++;
    $display("gates: %0d open and %0d closed at capture", open_gates, closed);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Each unload shifts in the next load, so the captures follow one another.
  // Several captures let the loaded state open some of the gates. A run
  // for the shift activity takes one (+captures=1).
  int captures      = 16;
  int captures_open = 0;

  // The capture check and scan_en's rise run beside the unload's first cycle.
  // A process of their own, not a fork, so that Verilator can trace the bench.
  event unload_start;

  initial begin
    forever begin
      @(unload_start);
      #(SETTLE_TIME);
      check_capture();
      #(SCAN_EN_TIME - SETTLE_TIME);
      scan_en = 1'b1;
      set_branch_skew(1'b1);
    end
  end

  initial begin
    void'($value$plusargs("captures=%d", captures));
    $display("scan: %0d chains, longest %0d, %0d captures", CHAINS, MAX_LENGTH, captures);

    // Functional mode clears the stagger select; test_mode rises while
    // test_clk is low, scan_en inside its window
    #(4 * PERIOD + 25.0);
    test_mode = 1'b1;
    #(PERIOD - 25.0 + SCAN_EN_TIME);
    scan_en = 1'b1;
    set_branch_skew(1'b1);
    #(2 * PERIOD - SCAN_EN_TIME);
    rules_on = 1'b1;

    // Load with random data through the staggered roots
    shift_cycles(LOAD_CYCLES);
    #(SETTLE_TIME);
    check_stream("load", LOAD_CYCLES);
    check_positions(LOAD_CYCLES);

    for (int capture = 1; capture <= captures; capture++) begin
      // Capture across the stagger select: scan_en falls inside its window
      // and the pins are sampled just ahead of the capture edge
      #(SCAN_EN_TIME - SETTLE_TIME);
      scan_en = 1'b0;
      set_branch_skew(1'b0);
      #(STROBE_TIME - SCAN_EN_TIME);
      gate_open = gate_enable;
      for (int k = 0; k < CHAINS; k++) begin
        captured[k] = chain_d[k];
        loaded[k]   = chain_q[k];
        for (int i = 0; i < MAX_LENGTH; i++)
          expected[k][i] = chain_gate[k][i] >= 0 && !gate_open[chain_gate[k][i]] ? loaded[k][i] : captured[k][i];
      end
      $display("capture %0d", capture);
      report_gates();
      #(PERIOD - STROBE_TIME);

      // Unload from the capture edge on: scan_en rises inside the window of
      // the first cycle, the captured bits leave last flip-flop first, then
      // the next load
      -> unload_start;
      shift_cycles(LOAD_CYCLES);
      #(SETTLE_TIME);
      for (int k = 0; k < CHAINS; k++) begin
        // Static in an initial block, so cleared for each chain
        int bad;
        bad = 0;
        for (int c = 0; c < chain_length[k]; c++) begin
          if (out_bits[k][c] != expected[k][chain_length[k] - 1 - c]) begin
            bad++;
            check(1'b0, $sformatf("unload chain %0d: bit %0d out %b, flip-flop %0d captured %b",
                                  k, c, out_bits[k][c], chain_length[k] - 1 - c,
                                  expected[k][chain_length[k] - 1 - c]));
          end else begin
            checks++;
          end
        end
        $display("unload chain %0d: %0d captured bits, %0d wrong", k, chain_length[k], bad);
      end
      check_stream("unload", LOAD_CYCLES);
    end
    rules_on = 1'b0;

    $display("scan: %0d checks, %0d mismatches, %0d pad or reset rule failures, %0d clock root edge failures",
             checks, errors, rule_fails, edge_fails);
    $display("scan: %0d captures, %0d of them with a gate open ahead of chain flip-flops", captures, captures_open);
    if (errors == 0 && checks > 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  // Activity of every net from the start of shift to the end, on request
  // (+saif=FILE, with a build that traces)
  string saif_file;

  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      wait (rules_on);
      $dumpfile(saif_file);
      $dumpvars(0, dut);
    end
  end

  // Watchdog
  initial begin
    #(PERIOD * 100);
    #(PERIOD * ((captures + 2) * LOAD_CYCLES));
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
