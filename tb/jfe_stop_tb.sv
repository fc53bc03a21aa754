// -----------------------------------------------------------------------------
// jfe_stop_tb.sv : ring stop and resume testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module jfe_stop_tb;

  import jfe_pkg::*;

  // ---------------------------------------------------------------------------
  // Pads
  // ---------------------------------------------------------------------------
  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        ring_clk;
  logic        ring_rst_n   = 1'b0;
  logic        ring_rx_data = 1'b0;
  logic        ring_rx_sync = 1'b0;
  logic        test_clk;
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

  // Board drivers of sram_dq (external SRAM or tester), pulled up when idle
  logic [15:0] dq_drive_en    = 16'h0000;
  logic [15:0] dq_drive_value = 16'h0000;

  pullup g_dq_pull [15:0] (sram_dq);

  for (genvar k = 0; k < 16; k++) begin : g_dq_drive
    assign sram_dq[k] = dq_drive_en[k] ? dq_drive_value[k] : 1'bz;
  end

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
  // Clocks
  // ---------------------------------------------------------------------------
  real period_ns = 10.0;

  // The tester holds clk and ring_clk low in capture
  bit  clocks_held = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = clocks_held ? 1'b0 : ~clk;
    end
  end

  // A stretch lengthens the next low phase of ring_clk, which moves the ring's
  // frames against clk by whole core cycles.
  real ring_stretch_ns = 0.0;

  initial begin
    ring_clk = 1'b0;
    forever begin
      #50.0;
      if (ring_clk && ring_stretch_ns > 0.0) begin
        ring_clk = 1'b0;
        #(50.0 + ring_stretch_ns);
        ring_stretch_ns = 0.0;
        ring_clk = 1'b1;
      end else begin
        ring_clk = clocks_held ? 1'b0 : ~ring_clk;
      end
    end
  end

  initial begin
    test_clk = 1'b0;
    forever #20.0 test_clk = ~test_clk;
  end

  // Rising edges of ring_clk so far
  int ring_cycle;

  initial ring_cycle = 0;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // ---------------------------------------------------------------------------
  // Checks and verdict
  // ---------------------------------------------------------------------------
  int    errors = 0;
  int    checks = 0;
  string test_name = "workload";

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("BENCH FAIL at %0.1f ns (%s): %s", $realtime, test_name, what);
    end
  endfunction

  task automatic finish_run();
    check(response_queue.size() == 0, "unrequested ring response frames left over");
    $display("checks %0d, failures %0d", checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog in simulated time, set per run
  real watchdog_us = 0.0;

  initial begin : watchdog
    forever begin
      #1000.0;
      if (watchdog_us > 0.0 && $realtime > watchdog_us * 1000.0) begin
        $display("BENCH FAIL at %0.1f ns (%s): watchdog expired after %0.0f us", $realtime, test_name, watchdog_us);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring response monitor
  // ---------------------------------------------------------------------------
  // The chip changes ring_tx after the rising edge, so the board samples it
  // on the falling edge. A response is 40 bits: status[7:0] then data[31:0].
  bit          ring_monitor_on = 1'b0;
  int          ring_quiet      = 0;
  logic [39:0] response_shift  = '0;
  int          response_bits   = 0;
  int          response_start  = 0;
  logic [39:0] response_queue [$];
  int          response_cycle_queue [$];

  initial begin : ring_monitor
    forever begin
      @(negedge ring_clk);
      if (!ring_monitor_on || test_mode || !ring_rst_n) begin
        response_bits = 0;
        ring_quiet    = 4;
      end else if (ring_quiet > 0) begin
        ring_quiet--;
      end else if (response_bits > 0) begin
        check(ring_tx_sync == 1'b0, "ring_tx_sync high inside a response frame");
        response_shift = {response_shift[38:0], ring_tx_data};
        response_bits--;
        if (response_bits == 0) begin
          response_queue.push_back(response_shift);
          response_cycle_queue.push_back(response_start);
        end
      end else if (ring_tx_sync == 1'b1) begin
        response_shift = {39'd0, ring_tx_data};
        response_bits  = 39;
        response_start = ring_cycle;
      end else begin
        check(ring_tx_data == 1'b0, "ring_tx_data not at idle 0 between response frames");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring master
  // ---------------------------------------------------------------------------
  localparam logic [7:0] CMD_WRITE      = 8'h01;
  localparam logic [7:0] CMD_READ       = 8'h02;
  localparam logic [7:0] CMD_WRITE_NEXT = 8'h03;
  localparam logic [7:0] CMD_STATUS     = 8'h04;

  int   earliest_start = 0;
  int   last_bit_cycle = 0;
  int   ring_gap       = 1;
  event last_bit_driven;

  // First bit driven after a falling edge, sampled on the next rising edge
  task automatic send_frame(input logic [71:0] bits, input int length);
    @(negedge ring_clk);
    while (ring_cycle + 1 < earliest_start)
      @(negedge ring_clk);
    for (int i = length - 1; i >= 0; i--) begin
      ring_rx_sync = (i == length - 1);
      ring_rx_data = bits[i];
      if (i == 0)
        -> last_bit_driven;
      @(negedge ring_clk);
    end
    ring_rx_sync   = 1'b0;
    ring_rx_data   = 1'b0;
    last_bit_cycle = ring_cycle;
  endtask

  // Transactions are carried out by one server process, which keeps the
  // bench's generated code small: callers only fill in the request.
  localparam int KIND_FRAME      = 0;
  localparam int KIND_WRITE      = 1;
  localparam int KIND_WRITE_NEXT = 2;
  localparam int KIND_REQUEST    = 3;

  int          server_kind       = KIND_FRAME;
  logic [71:0] server_bits       = '0;
  int          server_length     = 0;
  logic [7:0]  server_command    = 8'h00;
  logic [31:0] server_address    = 32'h0;
  logic [31:0] server_data       = 32'h0;
  bit          server_require_ok = 1'b0;
  bit          server_compare    = 1'b0;
  string       server_what       = "";
  bit          server_busy       = 1'b0;
  logic [7:0]  server_status     = 8'h00;
  logic [31:0] server_result     = 32'h0;
  bit          server_received   = 1'b0;
  int          server_latency    = 0;
  logic [2:1]  stickies_seen     = 2'b00;

  // Response wait and latency bound in ring cycles after the last bit
  int          response_wait     = 10;
  int          response_limit    = 8;

  initial begin : ring_server
    int          latency;
    logic [39:0] frame;

    forever begin
      wait (server_busy);
      case (server_kind)
        KIND_FRAME:
          send_frame(server_bits, server_length);
        KIND_WRITE: begin
          send_frame({CMD_WRITE, server_address, server_data}, 72);
          earliest_start = last_bit_cycle + 4 + ring_gap;
        end
        KIND_WRITE_NEXT: begin
          send_frame({32'd0, CMD_WRITE_NEXT, server_data}, 40);
          earliest_start = last_bit_cycle + 4 + ring_gap;
        end
        default: begin
          check(response_queue.size() == 0, "unrequested ring response frame before a request");
          response_queue.delete();
          response_cycle_queue.delete();
          if (server_command == CMD_STATUS)
            send_frame({64'd0, server_command}, 8);
          else
            send_frame({32'd0, server_command, server_address}, 40);
          while (response_queue.size() == 0 && (response_bits > 0 || ring_cycle <= last_bit_cycle + response_wait))
            @(posedge ring_clk);
          server_received = (response_queue.size() != 0);
          server_status   = 8'h00;
          server_result   = 32'h0;
          if (server_received) begin
            frame           = response_queue.pop_front();
            latency         = response_cycle_queue.pop_front() - last_bit_cycle;
            server_latency  = latency;
            server_status   = frame[39:32];
            server_result   = frame[31:0];
            earliest_start  = last_bit_cycle + latency + 40 + ring_gap;
            if (server_command == CMD_STATUS)
              stickies_seen = stickies_seen | server_result[2:1];
            check(latency >= 0 && latency <= response_limit,
                  $sformatf("response to command %02h at %08h started %0d ring cycles after the last bit (limit %0d)",
                            server_command, server_address, latency, response_limit));
          end else begin
            earliest_start = ring_cycle + ring_gap;
          end
          if (server_require_ok) begin
            check(server_received, $sformatf("%s: no response to READ %08h", server_what, server_address));
            check(!server_received || (server_status[1:0] == 2'b01 && server_status[7:4] == 4'h0),
                  $sformatf("%s: READ %08h response status %02h, expected ok",
                            server_what, server_address, server_status));
          end
          if (server_compare)
            check(server_result == server_data,
                  $sformatf("%s: READ %08h gave %08h, expected %08h",
                            server_what, server_address, server_result, server_data));
        end
      endcase
      server_busy = 1'b0;
    end
  end

  task automatic ring_call(input int kind, input logic [7:0] command, input logic [31:0] address,
                           input logic [31:0] data, input bit require_ok, input bit compare,
                           input string what);
    server_kind       = kind;
    server_command    = command;
    server_address    = address;
    server_data       = data;
    server_require_ok = require_ok;
    server_compare    = compare;
    server_what       = what;
    server_busy       = 1'b1;
    wait (!server_busy);
  endtask

  task automatic ring_frame(input logic [71:0] bits, input int length);
    server_bits   = bits;
    server_length = length;
    ring_call(KIND_FRAME, 8'h00, 32'h0, 32'h0, 1'b0, 1'b0, "");
  endtask

  task automatic ring_write(input logic [31:0] address, input logic [31:0] data);
    ring_call(KIND_WRITE, CMD_WRITE, address, data, 1'b0, 1'b0, "");
  endtask

  task automatic ring_write_next(input logic [31:0] data);
    ring_call(KIND_WRITE_NEXT, CMD_WRITE_NEXT, 32'h0, data, 1'b0, 1'b0, "");
  endtask

  // One request with a response; received is 0 when none came
  task automatic ring_request(input logic [7:0] command, input logic [31:0] address,
                              output logic [7:0] status, output logic [31:0] data,
                              output bit received);
    ring_call(KIND_REQUEST, command, address, 32'h0, 1'b0, 1'b0, "");
    status   = server_status;
    data     = server_result;
    received = server_received;
  endtask

  // Read that must succeed with status ok
  task automatic read_word(input logic [31:0] address, output logic [31:0] data);
    ring_call(KIND_REQUEST, CMD_READ, address, 32'h0, 1'b1, 1'b0, "read");
    data = server_result;
  endtask

  task automatic expect_word(input logic [31:0] address, input logic [31:0] expected,
                             input string what);
    ring_call(KIND_REQUEST, CMD_READ, address, expected, 1'b1, 1'b1, what);
  endtask

  task automatic ring_status(output logic [7:0] status, output logic [31:0] data,
                             output bit received);
    ring_request(CMD_STATUS, 32'h0, status, data, received);
  endtask

  // Wait until the ring side reports the core ready (STATUS data bit0)
  task automatic wait_core_ready(input string what);
    logic [7:0]  status;
    logic [31:0] data;
    bit          received;
    int          polls;

    polls = 0;
    do begin
      ring_status(status, data, received);
      check(received && status[0], $sformatf("%s: no ok response to STATUS (status %02h)", what, status));
      polls++;
    end while (!(received && data[0]) && polls < 40);
    check(data[0] == 1'b1, $sformatf("%s: core not ready after %0d STATUS polls", what, polls));
  endtask

  // Clear the ring-side stickies and the core-side RING_STATUS
  task automatic clear_ring_flags();
    logic [7:0]  status;
    logic [31:0] data;
    bit          received;

    ring_status(status, data, received);
    check(received && status[0] && data[0], $sformatf("STATUS %02h %08h before clearing the flags", status, data));
    ring_write(CTRL_BASE | 32'(REG_RING_STATUS), 32'h7);
  endtask

  // ---------------------------------------------------------------------------
  // External SRAM, flow-through synchronous 128K x 16
  // ---------------------------------------------------------------------------
  // Commands are sampled at the edge that ends their cycle. Read data stays
  // invalid (inverted) after the hold time and turns valid at the access time,
  // inside the 5.0 ns of the specification, so a capture one edge early or late
  // sees wrong data.
  logic [15:0] xsram [0:131071];
  bit          sram_checks_on = 1'b0;
  bit          sram_read_phase = 1'b0;
  logic [15:0] sram_read_value = 16'h0;
  int          sram_reads = 0;
  int          sram_writes = 0;

  // Transfers at the pins while traffic_on, in pin order
  bit          traffic_on = 1'b0;
  logic [31:0] traffic_control [$];
  logic [15:0] traffic_data [$];

  initial begin : external_sram
    bit          read_now;
    bit          write_now;
    logic [16:0] read_address;
    real         hold_ns;
    real         access_ns;

    for (int i = 0; i < 131072; i++)
      xsram[i] = 16'h0000;
    hold_ns   = (period_ns * 0.1 < 1.0) ? period_ns * 0.1 : 1.0;
    access_ns = (period_ns * 0.4 < 4.0) ? period_ns * 0.4 : 4.0;
    read_now  = 1'b0;
    forever begin
      @(posedge clk);
      hold_ns   = (period_ns * 0.1 < 1.0) ? period_ns * 0.1 : 1.0;
      access_ns = (period_ns * 0.4 < 4.0) ? period_ns * 0.4 : 4.0;

      // Bus value at the end of a read's data phase
      if (sram_read_phase && !test_mode)
        check(sram_dq === sram_read_value,
              $sformatf("sram_dq %04h while the SRAM drives %04h: chip drives the bus too",
                        sram_dq, sram_read_value));

      // Cycle that ends at this edge
      write_now = 1'b0;
      read_now  = 1'b0;
      if (sram_checks_on && !test_mode) begin
        check(!$isunknown({sram_ce_n, sram_we_n, sram_oe_n}), "SRAM control pins unknown");
        if (sram_ce_n == 1'b1) begin
          check(sram_we_n == 1'b1 && sram_oe_n == 1'b1,
                $sformatf("SRAM idle cycle with we_n %b oe_n %b (both must be high)",
                          sram_we_n, sram_oe_n));
        end else begin
          check(sram_we_n != sram_oe_n,
                $sformatf("SRAM cycle with ce_n low, we_n %b and oe_n %b", sram_we_n, sram_oe_n));
          write_now = (sram_we_n == 1'b0);
          read_now  = (sram_we_n == 1'b1 && sram_oe_n == 1'b0);
        end
        if ((write_now || read_now) && traffic_on) begin
          traffic_control.push_back({7'd0, write_now, 5'd0, sram_bw_n, sram_addr});
          traffic_data.push_back(write_now ? sram_dq : 16'h0);
        end
        if (write_now) begin
          check(!sram_read_phase, "SRAM write in the cycle after a read: chip and SRAM drive sram_dq together");
          check(!$isunknown({sram_addr, sram_bw_n}), "SRAM write with unknown address or byte enables");
          if (sram_bw_n[0] == 1'b0)
            xsram[sram_addr][7:0] = sram_dq[7:0];
          if (sram_bw_n[1] == 1'b0)
            xsram[sram_addr][15:8] = sram_dq[15:8];
          sram_writes++;
        end
        if (read_now) begin
          check(!$isunknown(sram_addr), "SRAM read with unknown address");
          read_address = sram_addr;
          sram_reads++;
        end
      end

      // Output timing of the SRAM
      #(hold_ns);
      sram_read_phase = read_now;
      if (read_now) begin
        sram_read_value = ~xsram[read_address];
        dq_drive_value  = ~xsram[read_address];
        dq_drive_en     = 16'hFFFF;
      end else if (!test_mode) begin
        dq_drive_en     = 16'h0000;
      end
      #((access_ns - hold_ns) / 2.0);
      if (read_now)
        check(sram_dq === sram_read_value,
              $sformatf("sram_dq %04h while the SRAM drives %04h: chip drives the bus too",
                        sram_dq, sram_read_value));
      #((access_ns - hold_ns) / 2.0);
      if (read_now) begin
        sram_read_value = xsram[read_address];
        dq_drive_value  = xsram[read_address];
      end
    end
  end

  // Forwarded clock follows clk in functional mode
  always @(clk) begin
    #(period_ns * 0.25);
    if (sram_checks_on && !test_mode)
      check(sram_clk === clk, "sram_clk does not follow clk");
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic core_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real low_ns);
    ring_rst_n = 1'b0;
    #(low_ns);
    ring_rst_n = 1'b1;
  endtask

  // Both domains from power-up
  task automatic power_up();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    #1000.0;
    @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    sram_checks_on = 1'b1;
    repeat (6) @(posedge ring_clk);
    ring_monitor_on = 1'b1;
    earliest_start  = ring_cycle + 2;
    wait_core_ready("power-up");
  endtask

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  localparam logic [31:0] A_CORE_CTRL   = CTRL_BASE | 32'(REG_CORE_CTRL);
  localparam logic [31:0] A_CORE_STATUS = CTRL_BASE | 32'(REG_CORE_STATUS);
  localparam logic [31:0] A_BOOT_PC     = CTRL_BASE | 32'(REG_BOOT_PC);
  localparam logic [31:0] A_RING_STATUS = CTRL_BASE | 32'(REG_RING_STATUS);
  localparam logic [31:0] A_JPC         = CTRL_BASE | 32'(REG_JPC);
  localparam logic [31:0] A_JSP         = CTRL_BASE | 32'(REG_JSP);
  localparam logic [31:0] A_JLV         = CTRL_BASE | 32'(REG_JLV);
  localparam logic [31:0] A_STACK_TOP   = CTRL_BASE | 32'(REG_STACK_TOP);
  localparam logic [31:0] A_BIST_CTRL   = CTRL_BASE | 32'(REG_BIST_CTRL);
  localparam logic [31:0] A_BIST_STATUS = CTRL_BASE | 32'(REG_BIST_STATUS);
  localparam logic [31:0] A_STOP_PC     = CTRL_BASE | 32'h048;
  localparam logic [31:0] A_CNT_CYCLES  = CTRL_BASE | 32'(REG_CNT_CYCLES);

  // CORE_CTRL writes
  localparam logic [31:0] CTRL_STOP   = 32'h0;
  localparam logic [31:0] CTRL_START  = 32'h1;
  localparam logic [31:0] CTRL_RESUME = 32'h3;

  // CORE_STATUS bits
  localparam int STATUS_RUNNING    = 0;
  localparam int STATUS_JAVA       = 1;
  localparam int STATUS_HALTED     = 2;
  localparam int STATUS_EBREAK     = 3;
  localparam int STATUS_STOPPING   = 4;
  localparam int STATUS_STOP_VALID = 5;
  localparam int STATUS_STOP_JAVA  = 6;

  // Counters that a stop must leave equal, then CNT_STACK_ENTRIES
  localparam int COUNTERS = 6;
  logic [31:0] counter_address [0:COUNTERS - 1];
  string       counter_name    [0:COUNTERS - 1];

  initial begin
    counter_address[0] = CTRL_BASE | 32'(REG_CNT_UOPS);
    counter_address[1] = CTRL_BASE | 32'(REG_CNT_BYTECODES);
    counter_address[2] = CTRL_BASE | 32'(REG_CNT_TRAPS);
    counter_address[3] = CTRL_BASE | 32'(REG_CNT_INSTRET);
    counter_address[4] = CTRL_BASE | 32'(REG_TRAP_CYCLES);
    counter_address[5] = CTRL_BASE | 32'(REG_CNT_STACK_ENTRIES);
    counter_name[0]    = "CNT_UOPS";
    counter_name[1]    = "CNT_BYTECODES";
    counter_name[2]    = "CNT_TRAPS";
    counter_name[3]    = "CNT_INSTRET";
    counter_name[4]    = "TRAP_CYCLES";
    counter_name[5]    = "CNT_STACK_ENTRIES";
  end

  // ---------------------------------------------------------------------------
  // Delay loop ahead of each case
  // ---------------------------------------------------------------------------
  // A ring frame takes 72 ring cycles, so a stop written after the start
  // reaches the core more than 700 core cycles later. The core therefore
  // starts in a loop at the top of native code that spins about as long and
  // then jumps to the case's start, and the stop's offset into the case is
  // set in core cycles by whole ring cycles of wait and a stretch of ring_clk.
  localparam logic [31:0] PREAMBLE      = NATIVE_BASE | 32'h0000_1FE0;
  localparam logic [31:0] PREAMBLE_END  = NATIVE_BASE | 32'h0000_1FFC;
  localparam logic [31:0] PREAMBLE_HALT = NATIVE_BASE | 32'h0000_1FF0;
  localparam int          SPINS         = 200;

  // rv32i: addi t6, x0, SPINS; addi t6, t6, -1; bne t6, x0, -4; jal x0, target; ebreak
  function automatic logic [31:0] jump_word(input logic [31:0] from, input logic [31:0] to);
    logic [20:0] offset;

    offset = 21'(to - from);
    return {offset[20], offset[10:1], offset[11], offset[19:12], 5'd0, 7'h6F};
  endfunction

  logic [31:0] preamble_target = 32'hFFFF_FFFF;

  task automatic load_preamble(input logic [31:0] target);
    ring_write(PREAMBLE, {12'(SPINS), 5'd0, 3'b000, 5'd31, 7'h13});
    ring_write_next({12'hFFF, 5'd31, 3'b000, 5'd31, 7'h13});
    ring_write_next({1'b1, 6'h3F, 5'd0, 5'd31, 3'b001, 4'hE, 1'b1, 7'h63});
    ring_write_next(jump_word(PREAMBLE + 32'hC, target));
    ring_write_next(32'h0010_0073);
    preamble_target = target;
  endtask

  // Instructions retired in the loop and the jump
  localparam int PREAMBLE_INSTRET = 2 * SPINS + 2;

  // ---------------------------------------------------------------------------
  // Register file check
  // ---------------------------------------------------------------------------
  // After the run a routine started at REGISTER_ROUTINE stores x1 to x31 in
  // native code, with x0-relative stores so that no register is used, and
  // compares each with its expected value in REGISTER_TABLE. The mask of the
  // entries that differ goes to the word of x0, and the registers are put
  // back before its ebreak. The expected values are the run without a stop's,
  // which that run compared with the model entry by entry.
  localparam logic [31:0] REGISTER_TABLE   = NATIVE_BASE | 32'h0000_0700;
  localparam logic [31:0] REGISTER_DUMP    = NATIVE_BASE | 32'h0000_0780;
  localparam logic [31:0] REGISTER_ROUTINE = NATIVE_BASE | 32'h0000_1E00;
  localparam logic [31:0] ROUTINE_END      = NATIVE_BASE | 32'h0000_1F28;

  function automatic logic [31:0] rv_store_word(input logic [4:0] source, input logic [4:0] base,
                                                input logic [11:0] offset);
    return {offset[11:5], source, base, 3'b010, offset[4:0], 7'h23};
  endfunction

  function automatic logic [31:0] rv_load_word(input logic [4:0] target, input logic [4:0] base,
                                               input logic [11:0] offset);
    return {offset, base, 3'b010, target, 7'h03};
  endfunction

  logic [31:0] routine_words [$];

  task automatic load_register_routine();
    routine_words.delete();

    // Dump
    for (int r = 1; r < 32; r++)
      routine_words.push_back(rv_store_word(5'(r), 5'd0, 12'(REGISTER_DUMP + 4 * r)));

    // x1 address, x2 mask, x3 bit; x4 and x5 the dumped and the expected word
    routine_words.push_back({12'(REGISTER_DUMP + 4), 5'd0, 3'b000, 5'd1, 7'h13});
    routine_words.push_back({12'd0, 5'd0, 3'b000, 5'd2, 7'h13});
    routine_words.push_back({12'd2, 5'd0, 3'b000, 5'd3, 7'h13});
    routine_words.push_back(rv_load_word(5'd4, 5'd1, 12'd0));
    routine_words.push_back(rv_load_word(5'd5, 5'd1, 12'(REGISTER_TABLE - REGISTER_DUMP)));
    routine_words.push_back({7'd0, 5'd5, 5'd4, 3'b000, 4'd4, 1'b0, 7'h63});
    routine_words.push_back({7'd0, 5'd3, 5'd2, 3'b110, 5'd2, 7'h33});
    routine_words.push_back({7'd0, 5'd3, 5'd3, 3'b000, 5'd3, 7'h33});
    routine_words.push_back({12'd4, 5'd1, 3'b000, 5'd1, 7'h13});
    routine_words.push_back({1'b1, 6'h3F, 5'd0, 5'd3, 3'b001, 4'h4, 1'b1, 7'h63});
    routine_words.push_back(rv_store_word(5'd2, 5'd0, 12'(REGISTER_DUMP)));

    // Registers back as they were
    for (int r = 1; r < 32; r++)
      routine_words.push_back(rv_load_word(5'(r), 5'd0, 12'(REGISTER_DUMP + 4 * r)));
    routine_words.push_back(32'h0010_0073);
    check(REGISTER_ROUTINE + 4 * routine_words.size() <= ROUTINE_END,
          $sformatf("register routine of %0d words overruns its area", routine_words.size()));

    ring_write(REGISTER_ROUTINE, routine_words[0]);
    for (int i = 1; i < routine_words.size(); i++)
      ring_write_next(routine_words[i]);

    // The read-back also keeps the next core reset clear of the last write
    expect_word(REGISTER_ROUTINE + 4 * (routine_words.size() - 1), routine_words[routine_words.size() - 1],
                "last word of the register check routine");
  endtask

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------
  string       case_dir = "tests/cases/";
  string       case_name = "";
  logic [31:0] file_words [0:65535];
  logic [31:0] load_address [$];
  logic [31:0] load_value [$];
  logic [31:0] restore_address [$];
  logic [31:0] restore_value [$];
  logic [31:0] expect_address [$];
  logic [31:0] expect_value [$];
  logic [31:0] poison_address [$];
  logic [31:0] poison_value [$];
  logic [31:0] model_count [0:4];
  bit          point_known [logic [32:0]];
  logic [31:0] program_stop [$];
  logic [31:0] model_control [$];
  logic [15:0] model_data [$];
  logic [15:0] xsram_image [0:131071];
  logic [31:0] model_register [1:31];
  bit          model_register_known [1:31];
  bit          routine_loaded = 1'b0;
  bit          table_loaded = 1'b0;
  logic [31:0] case_boot_pc = 32'h0;
  bit          counts_cleared = 1'b0;
  bit          case_loaded = 1'b0;

  initial
    void'($value$plusargs("case_dir=%s", case_dir));

  // Reads a hex file of pairs ended by the end pair; returns the word count, -1 if missing
  task automatic read_pairs(input string path, output int words);
    int fd;

    words = -1;
    fd = $fopen(path, "r");
    check(fd != 0, $sformatf("case file %s can't be opened", path));
    if (fd == 0)
      return;
    $fclose(fd);
    for (int i = 0; i < 65536; i++)
      file_words[i] = 32'hFFFF_FFFF;
    $readmemh(path, file_words);
    words = 0;
    while (words < 65534 && !(file_words[words] == 32'hFFFF_FFFF && file_words[words + 1] == 32'hFFFF_FFFF))
      words += 2;
    check(words < 65534, $sformatf("%s has no end pair", path));
  endtask

  function automatic bit in_load_list(input logic [31:0] address);
    foreach (load_address[i])
      if (load_address[i] == address)
        return 1'b1;
    return 1'b0;
  endfunction

  // Reads the case files and loads the case over the ring
  task automatic load_case(input string name);
    string folder;
    int    words;
    int    fd;

    case_name = name;
    folder    = {case_dir, name, "/"};
    $display("case %s", name);
    @(negedge clk);
    core_reset(200.0);
    wait_core_ready({name, ": before the load"});
    clear_ring_flags();

    // Load list
    load_address.delete();
    load_value.delete();
    restore_address.delete();
    restore_value.delete();
    case_boot_pc = 32'h0;
    read_pairs({folder, "load.hex"}, words);
    check(words > 0, {folder, "load.hex is missing or empty"});
    for (int i = 0; i < words; i += 2) begin
      load_address.push_back(file_words[i]);
      load_value.push_back(file_words[i + 1]);
    end
    for (int i = 0; i < load_address.size(); i++) begin
      logic [31:0] address;

      address = load_address[i];
      check(!(address >= PREAMBLE && address <= PREAMBLE_END),
            $sformatf("case %s loads %08h, inside the testbench's delay loop", name, address));
      check(!(address >= REGISTER_TABLE && address < REGISTER_DUMP + 32'h80)
            && !(address >= REGISTER_ROUTINE && address < ROUTINE_END),
            $sformatf("case %s loads %08h, inside the testbench's register check", name, address));
      if (address == A_BOOT_PC) begin
        case_boot_pc = load_value[i];
        continue;
      end
      if (i > 0 && address == load_address[i - 1] + 32'd4 && address[31:28] != 4'hF)
        ring_write_next(load_value[i]);
      else
        ring_write(address, load_value[i]);
      if (address[31:28] == 4'h1 || address[31:28] == 4'h2 || address[31:28] == 4'hF) begin
        restore_address.push_back(address);
        restore_value.push_back(load_value[i]);
      end
    end
    load_preamble(case_boot_pc);
    for (int i = 0; i < 131072; i++)
      xsram_image[i] = xsram[i];

    // Results of the model; words the run writes start from a poison value
    expect_address.delete();
    expect_value.delete();
    poison_address.delete();
    poison_value.delete();
    read_pairs({folder, "expect.hex"}, words);
    for (int i = 0; i < words; i += 2) begin
      expect_address.push_back(file_words[i]);
      expect_value.push_back(file_words[i + 1]);
      if ((file_words[i][31:28] == 4'h1 || file_words[i][31:28] == 4'h2 || file_words[i][31:28] == 4'h4)
          && !in_load_list(file_words[i])) begin
        poison_address.push_back(file_words[i]);
        poison_value.push_back(~file_words[i + 1]);
      end
    end

    fd = $fopen({folder, "counts.hex"}, "r");
    check(fd != 0, {folder, "counts.hex can't be opened"});
    if (fd != 0)
      $fclose(fd);
    for (int k = 0; k < 5; k++)
      file_words[k] = 32'hFFFF_FFFF;
    $readmemh({folder, "counts.hex"}, file_words);
    for (int k = 0; k < 5; k++)
      model_count[k] = file_words[k];

    // Boundaries and the program's own stop points
    point_known.delete();
    program_stop.delete();
    read_pairs({folder, "points.hex"}, words);
    check(words > 0, {folder, "points.hex is missing or empty"});
    counts_cleared = 1'b0;
    for (int i = 0; i < words; i += 2) begin
      if (file_words[i] < 32'h100)
        point_known[{file_words[i][0], file_words[i + 1]}] = 1'b1;
      else if (file_words[i] < 32'h200)
        program_stop.push_back(file_words[i + 1]);
      else
        counts_cleared = file_words[i + 1][0];
    end
    for (logic [31:0] address = PREAMBLE; address <= PREAMBLE + 32'hC; address += 4)
      point_known[{1'b0, address}] = 1'b1;
    check(program_stop.size() > 0, {folder, "points.hex names no stop of the program"});

    // Register file of the model
    read_pairs({folder, "regs.hex"}, words);
    check(words == 62, $sformatf("%sregs.hex holds %0d words, expected 31 registers", folder, words));
    for (int r = 1; r < 32; r++)
      model_register_known[r] = 1'b0;
    for (int i = 0; i < words; i += 2) begin
      if (file_words[i] >= 1 && file_words[i] < 32) begin
        model_register[file_words[i]]       = file_words[i + 1];
        model_register_known[file_words[i]] = 1'b1;
      end
    end
    if (!routine_loaded)
      load_register_routine();
    routine_loaded = 1'b1;

    // External SRAM transfers of the model
    model_control.delete();
    model_data.delete();
    read_pairs({folder, "traffic.hex"}, words);
    for (int i = 0; i < words; i += 2) begin
      model_control.push_back(file_words[i]);
      model_data.push_back(file_words[i + 1][15:0]);
    end
    case_loaded = 1'b1;
  endtask

  // Core reset, then the words that a run changes put back as loaded
  task automatic prepare_run();
    @(negedge clk);
    core_reset(200.0);
    wait_core_ready({case_name, ": after core reset"});
    clear_ring_flags();
    for (int i = 0; i < restore_address.size(); i++) begin
      if (i > 0 && restore_address[i] == restore_address[i - 1] + 32'd4 && restore_address[i][31:28] != 4'hF)
        ring_write_next(restore_value[i]);
      else
        ring_write(restore_address[i], restore_value[i]);
    end
    for (int i = 0; i < poison_address.size(); i++) begin
      if (poison_address[i][31:28] == 4'h4)
        continue;
      if (i > 0 && poison_address[i] == poison_address[i - 1] + 32'd4)
        ring_write_next(poison_value[i]);
      else
        ring_write(poison_address[i], poison_value[i]);
    end
    for (int i = 0; i < 131072; i++)
      xsram[i] = xsram_image[i];
    for (int i = 0; i < poison_address.size(); i++) begin
      if (poison_address[i][31:28] == 4'h4) begin
        xsram[{poison_address[i][17:2], 1'b0}] = poison_value[i][15:0];
        xsram[{poison_address[i][17:2], 1'b1}] = poison_value[i][31:16];
      end
    end
    if (preamble_target != case_boot_pc)
      load_preamble(case_boot_pc);
    ring_write(A_BOOT_PC, PREAMBLE);
    traffic_control.delete();
    traffic_data.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Stop, wait and resume
  // ---------------------------------------------------------------------------
  // Ring write of 0 to RUN, offset core cycles after the earliest slot behind
  // the last frame
  task automatic send_stop(input int offset);
    if (offset < 0)
      offset = 0;
    earliest_start  = earliest_start + offset / 10;
    ring_stretch_ns = real'(offset % 10) * period_ns;
    ring_write(A_CORE_CTRL, CTRL_STOP);
  endtask

  // Polls CORE_STATUS until RUN is 0
  int polls = 0;

  task automatic wait_stopped(input int max_polls, input string what, output logic [31:0] status);
    polls = 0;
    do begin
      read_word(A_CORE_STATUS, status);
      polls++;
    end while (status[STATUS_RUNNING] && polls < max_polls);
    check(!status[STATUS_RUNNING], $sformatf("%s: core still running after %0d polls (CORE_STATUS %08h)",
                                             what, polls, status));
  endtask

  // ---------------------------------------------------------------------------
  // One run of the case
  // ---------------------------------------------------------------------------
  // Baseline figures of the run without a stop
  bit          have_baseline = 1'b0;
  logic [31:0] base_counter [0:COUNTERS - 1];
  logic [31:0] base_control [$];
  logic [15:0] base_data [$];
  int          base_cycles = 0;
  int          program_stop_cycles = 0;
  int          own_stop_cycles [$];
  int          stop_latency = 0;

  // Actions while stopped
  localparam int ACTION_READ       = 0;
  localparam int ACTION_JAVA_STATE = 1;
  localparam int ACTION_BIST       = 2;
  localparam int ACTION_TRAP       = 3;

  // First ring stop of a run, with the trap registers and counters read there
  bit          first_stop_java = 1'b0;
  logic [31:0] first_stop_pc = 32'h0;
  logic [31:0] first_stop_trap_pc = 32'h0;
  logic [31:0] first_stop_trap_cycles = 32'h0;
  logic [31:0] first_stop_traps = 32'h0;
  logic [31:0] first_stop_cycles = 32'h0;

  int          runs_done = 0;
  bit          show_stops = 1'b1;
  int          ring_stops_total = 0;
  int          java_stops_total = 0;

  // Runs the prepared case with the first ring stop at first_offset and
  // stop_count stops in all, spaced by gap_min plus up to gap_span core
  // cycles after each resume. Returns the ring stops that took effect.
  task automatic run_with_stops(input int first_offset, input int stop_count, input int gap_min,
                                input int gap_span, input int action, input string what,
                                output int ring_stops, output bit ended, input int after_own_stops = 0);
    logic [31:0] status;
    logic [31:0] stop_pc;
    logic [31:0] data;
    logic [31:0] jsp;
    logic [31:0] jlv;
    int          stops_sent;
    int          program_stops;
    bit          mode;
    bit          stop_pending;

    ring_stops    = 0;
    program_stops = 0;
    stops_sent    = 0;
    ended         = 1'b0;
    traffic_on    = 1'b1;
    ring_write(A_CORE_CTRL, CTRL_START);
    stop_pending  = 1'b0;
    if (stops_sent < stop_count && after_own_stops == 0) begin
      send_stop(first_offset);
      stops_sent++;
      stop_pending = 1'b1;
    end
    for (int halts = 0; ; halts++) begin
      if (halts > stop_count + program_stop.size()) begin
        check(1'b0, $sformatf("%s: %0d halts, more than %0d ring stops and %0d own stops of the program",
                              what, halts, stop_count, program_stop.size()));
        break;
      end
      wait_stopped(600, what, status);
      if (status[STATUS_RUNNING])
        break;

      // The first READ behind a stop reaches the core more than 400 core
      // cycles after it, beyond the drain bound of the specification
      if (stop_pending)
        check(polls == 1, $sformatf("%s: %0d polls of CORE_STATUS before the stop had taken effect", what, polls));
      stop_pending = 1'b0;
      read_word(A_STOP_PC, stop_pc);
      mode = status[STATUS_STOP_JAVA];
      check(status[STATUS_HALTED] && status[STATUS_STOP_VALID] && !status[STATUS_STOPPING] && !status[STATUS_JAVA],
            $sformatf("%s: CORE_STATUS %08h after a stop, expected halted, stop point valid, no request, not Java",
                      what, status));

      // The program's own stop
      if (!mode && program_stops < program_stop.size() && stop_pc == program_stop[program_stops]) begin
        program_stops++;
        if (!have_baseline) begin
          read_word(A_CNT_CYCLES, data);
          own_stop_cycles.push_back(data);
          if (program_stops == 1)
            program_stop_cycles = data;
        end
        if (program_stops == program_stop.size()) begin
          ended = 1'b1;
          break;
        end
      end else begin
        ring_stops++;
        ring_stops_total++;
        if (show_stops)
          $display("%s: ring stop at %s %08h", what, mode ? "Java" : "native", stop_pc);
        check(point_known.exists({mode, stop_pc}),
              $sformatf("%s: stop point %s %08h (CORE_STATUS %08h) is no boundary of the run",
                        what, mode ? "Java" : "native", stop_pc, status));
        if (ring_stops == 1) begin
          first_stop_java = mode;
          first_stop_pc   = stop_pc;
        end
        if (action == ACTION_TRAP && ring_stops == 1) begin
          read_word(CTRL_BASE | 32'(REG_TRAP_PC), first_stop_trap_pc);
          read_word(CTRL_BASE | 32'(REG_TRAP_CYCLES), first_stop_trap_cycles);
          read_word(CTRL_BASE | 32'(REG_CNT_TRAPS), first_stop_traps);
          read_word(A_CNT_CYCLES, first_stop_cycles);
        end
        if (mode) begin
          java_stops_total++;
          expect_word(A_JPC, stop_pc, {what, ": JPC after a stop in Java mode equals STOP_PC"});
        end

        // Host accesses while stopped
        if (action == ACTION_JAVA_STATE && ring_stops == 1) begin
          read_word(A_JSP, jsp);
          read_word(A_JLV, jlv);
          ring_write(A_JPC, stop_pc ^ 32'h0000_0155);
          ring_write(A_JSP, jsp);
          ring_write(A_JLV, jlv);
          if (jsp != 0)
            read_word(A_STACK_TOP, data);
          ring_write(A_CORE_CTRL, CTRL_STOP);
          expect_word(A_STOP_PC, stop_pc, {what, ": STOP_PC after ring writes to JPC, JSP, JLV and RUN = 0"});
          expect_word(A_CORE_STATUS, status, {what, ": CORE_STATUS after ring writes while stopped"});
          expect_word(A_JSP, jsp, {what, ": JSP written with its own value while stopped"});
        end
        if (action == ACTION_BIST && ring_stops == 1) begin
          ring_write(A_BIST_CTRL, 32'h1);
          for (int poll = 0; poll < 400; poll++) begin
            read_word(A_BIST_STATUS, data);
            if (data[1])
              break;
          end
          check(data[1], $sformatf("%s: BIST_STATUS %08h, BIST not done", what, data));
          read_word(A_CORE_STATUS, data);
          check(!data[STATUS_STOP_VALID], $sformatf("%s: CORE_STATUS %08h after BIST, stop point must be invalid",
                                                    what, data));
          ring_write(A_CORE_CTRL, CTRL_RESUME);
          #(2000.0);
          read_word(A_CORE_STATUS, data);
          check(!data[STATUS_RUNNING], $sformatf("%s: CORE_STATUS %08h, a resume after BIST must not run",
                                                 what, data));
          case_loaded    = 1'b0;
          routine_loaded = 1'b0;
          table_loaded   = 1'b0;
          traffic_on     = 1'b0;
          return;
        end
      end

      // Resume, with the next ring stop behind it
      ring_write(A_CORE_CTRL, CTRL_RESUME);
      if (stops_sent == 0 && stop_count > 0 && program_stops == after_own_stops) begin
        send_stop(first_offset);
        stops_sent++;
        stop_pending = 1'b1;
      end else if (stops_sent > 0 && stops_sent < stop_count) begin
        send_stop(gap_min + ((gap_span > 0) ? int'($urandom % gap_span) : 0));
        stops_sent++;
        stop_pending = 1'b1;
      end
    end
    traffic_on = 1'b0;
    runs_done++;
  endtask

  // End state against the model, and against the run without a stop
  task automatic check_end(input int ring_stops, input string what);
    logic [31:0] data;
    logic [31:0] counter [0:COUNTERS - 1];
    logic [31:0] predicted;
    logic [31:0] expected;
    int          count;

    for (int i = 0; i < expect_address.size(); i++) begin
      read_word(expect_address[i], data);
      check(data == expect_value[i], $sformatf("%s: %08h = %08h, model expects %08h",
                                               what, expect_address[i], data, expect_value[i]));
    end
    read_word(A_RING_STATUS, data);
    check(data[2:0] == 3'b000, $sformatf("%s: RING_STATUS %08h", what, data));

    // Counters: the model's where it predicts them, and the run without a
    // stop's for those that a stop must leave equal. CNT_UOPS and
    // CNT_STACK_ENTRIES follow the window, which a stop changes.
    for (int k = 0; k < COUNTERS; k++)
      read_word(counter_address[k], counter[k]);
    for (int k = 0; k < 4; k++) begin
      predicted = (k == 0) ? model_count[0] : (k == 1) ? model_count[1] : (k == 2) ? model_count[3] : model_count[4];
      expected  = (k == 3 && !counts_cleared) ? predicted + PREAMBLE_INSTRET : predicted;
      if (predicted != 32'hFFFF_FFFF && (k != 0 || ring_stops == 0))
        check(counter[k] == expected, $sformatf("%s: %s = %0d, model expects %0d",
                                                what, counter_name[k], counter[k], expected));
    end
    if (ring_stops == 0 && model_count[2] != 32'hFFFF_FFFF)
      check(counter[5] == model_count[2], $sformatf("%s: CNT_STACK_ENTRIES = %0d, model expects %0d",
                                                    what, counter[5], model_count[2]));
    if (have_baseline) begin
      for (int k = 1; k < 5; k++)
        check(counter[k] == base_counter[k], $sformatf("%s: %s = %0d, the run without a stop gave %0d",
                                                       what, counter_name[k], counter[k], base_counter[k]));
    end else begin
      for (int k = 0; k < COUNTERS; k++)
        base_counter[k] = counter[k];
    end

    // External SRAM traffic, in order
    count = traffic_control.size();
    check(count == model_control.size(), $sformatf("%s: %0d external SRAM transfers, model gives %0d",
                                                   what, count, model_control.size()));
    for (int i = 0; i < count && i < model_control.size(); i++) begin
      logic [15:0] lanes;

      lanes = {model_control[i][18] ? 8'h00 : 8'hFF, model_control[i][17] ? 8'h00 : 8'hFF};
      check(traffic_control[i][24:0] == model_control[i][24:0],
            $sformatf("%s: SRAM transfer %0d is %s %05h bw_n %b, model gives %s %05h bw_n %b", what, i,
                      traffic_control[i][24] ? "write" : "read", traffic_control[i][16:0], traffic_control[i][18:17],
                      model_control[i][24] ? "write" : "read", model_control[i][16:0], model_control[i][18:17]));
      if (model_control[i][24] && !model_control[i][25])
        check((traffic_data[i] & lanes) == (model_data[i] & lanes),
              $sformatf("%s: SRAM write %0d data %04h, model gives %04h", what, i, traffic_data[i], model_data[i]));
    end
    if (have_baseline) begin
      check(count == base_control.size(), $sformatf("%s: %0d SRAM transfers, the run without a stop made %0d",
                                                    what, count, base_control.size()));
      for (int i = 0; i < count && i < base_control.size(); i++)
        check(traffic_control[i] == base_control[i] && traffic_data[i] == base_data[i],
              $sformatf("%s: SRAM transfer %0d differs from the run without a stop", what, i));
    end else begin
      base_control = traffic_control;
      base_data    = traffic_data;
    end
    check_registers(what);
  endtask

  // Register file, entry by entry
  logic [31:0] base_register [1:31];

  task automatic check_registers(input string what);
    logic [31:0] status;
    logic [31:0] mask;
    logic [31:0] data;

    if (have_baseline && !table_loaded) begin
      ring_write(REGISTER_TABLE + 4, base_register[1]);
      for (int r = 2; r < 32; r++)
        ring_write_next(base_register[r]);
      table_loaded = 1'b1;
    end
    ring_write(A_BOOT_PC, REGISTER_ROUTINE);
    ring_write(A_CORE_CTRL, CTRL_START);
    wait_stopped(20, {what, ": register check"}, status);
    check(status[STATUS_EBREAK], $sformatf("%s: CORE_STATUS %08h, the register check did not end at its ebreak",
                                           what, status));
    read_word(REGISTER_DUMP, mask);
    if (!have_baseline) begin
      for (int r = 1; r < 32; r++) begin
        read_word(REGISTER_DUMP + 4 * r, base_register[r]);
        if (model_register_known[r])
          check(base_register[r] == model_register[r],
                $sformatf("%s: x%0d = %08h, model expects %08h", what, r, base_register[r], model_register[r]));
      end
      table_loaded = 1'b0;
      return;
    end
    for (int r = 1; r < 32; r++) begin
      if (mask[r]) begin
        read_word(REGISTER_DUMP + 4 * r, data);
        check(1'b0, $sformatf("%s: x%0d = %08h, the run without a stop gave %08h%s", what, r, data,
                              base_register[r], model_register_known[r] ? "" : " (model: timing dependent)"));
      end
    end
    check(mask[0] == 1'b0, $sformatf("%s: register check mask %08h has bit 0 set", what, mask));
  endtask

  // Run without a stop: baseline counters and traffic, and the offset of the
  // program's first own stop
  // ---------------------------------------------------------------------------
  // Experiment server
  // ---------------------------------------------------------------------------
  // Every run of a case goes through this one process, as the ring's
  // transactions do, so that the long tasks below exist once in the
  // generated code. Callers fill in the request and wait.
  localparam int EXPERIMENT_LOAD = 0;
  localparam int EXPERIMENT_RUN  = 1;

  int    experiment_kind    = EXPERIMENT_RUN;
  string experiment_case    = "";
  string experiment_what    = "";
  int    experiment_offset  = 0;
  int    experiment_stops   = 0;
  int    experiment_gap     = 0;
  int    experiment_action  = ACTION_READ;
  int    experiment_after   = 0;
  bit    experiment_busy    = 1'b0;
  int    experiment_ring_stops = 0;
  bit    experiment_ended   = 1'b0;

  initial begin : experiment_server
    int ring_stops;
    bit ended;

    forever begin
      wait (experiment_busy);
      if (experiment_kind == EXPERIMENT_LOAD) begin
        load_case(experiment_case);
      end else begin
        if (!case_loaded)
          load_case(case_name);
        prepare_run();
        run_with_stops(experiment_offset, experiment_stops, 0, experiment_gap, experiment_action,
                       experiment_what, ring_stops, ended, experiment_after);
        if (experiment_action != ACTION_BIST)
          check_end(ring_stops, experiment_what);
        experiment_ring_stops = ring_stops;
        experiment_ended      = ended;
      end
      experiment_busy = 1'b0;
    end
  end

  task automatic experiment(input int offset, input int stops, input int gap, input int action,
                            input int after, input string what);
    experiment_kind   = EXPERIMENT_RUN;
    experiment_offset = offset;
    experiment_stops  = stops;
    experiment_gap    = gap;
    experiment_action = action;
    experiment_after  = after;
    experiment_what   = what;
    experiment_busy   = 1'b1;
    wait (!experiment_busy);
  endtask

  // Run without a stop: baseline counters and traffic, and the cycles of the
  // program's own stops
  task automatic baseline(input string name);
    if (!case_loaded || case_name != name) begin
      experiment_kind = EXPERIMENT_LOAD;
      experiment_case = name;
      experiment_busy = 1'b1;
      wait (!experiment_busy);
    end
    have_baseline = 1'b0;
    own_stop_cycles.delete();
    experiment(0, 0, 0, ACTION_READ, 0, {name, " without a stop"});
    check(experiment_ring_stops == 0 && experiment_ended,
          {name, ": run without a stop did not end at the program's stops"});
    have_baseline = 1'b1;
  endtask

  // Offset in core cycles from the stop's slot to the case's first cycle
  int case_offset = 0;

  // A stop inside the delay loop, where the drain is one instruction, gives
  // the cycle count at which the stop takes effect for a known offset
  task automatic calibrate();
    logic [31:0] status;
    logic [31:0] cycles;

    prepare_run();
    load_preamble(PREAMBLE_HALT);
    ring_write(A_CORE_CTRL, CTRL_START);
    send_stop(0);
    wait_stopped(20, "calibration", status);
    read_word(A_CNT_CYCLES, cycles);
    ring_write(A_CORE_CTRL, CTRL_RESUME);
    wait_stopped(20, "calibration end", status);
    read_word(A_CNT_CYCLES, base_cycles);
    check(status[STATUS_EBREAK], $sformatf("calibration: CORE_STATUS %08h, expected the loop's ebreak", status));
    case_offset  = base_cycles - int'(cycles) - 3;
    stop_latency = cycles;
    $display("calibration: stop at offset 0 took effect at cycle %0d, the loop ends at cycle %0d, case offset %0d",
             cycles, base_cycles, case_offset);
    load_preamble(case_boot_pc);
  endtask

  // One stop at the given cycle of the case, with end-state check
  task automatic stop_at(input int cycle, input int action);
    experiment(cycle + case_offset, 1, 0, action, 0, $sformatf("%s stopped at cycle %0d", case_name, cycle));
  endtask

  // Several stops at random cycles
  task automatic stop_random(input int stops, input int gap_span);
    string what;

    what = $sformatf("%s with %0d random stops", case_name, stops);
    experiment(case_offset + int'($urandom % 400), stops, gap_span, ACTION_READ, 0, what);
    $display("%s: %0d ring stops took effect", what, experiment_ring_stops);
  endtask

  // A ring stop sent behind the resume of the program's own stop number
  // own (0 for the start), near the cycle of the next own stop
  task automatic stop_near_own(input int own, input int shift);
    int target;

    target = own_stop_cycles[own] - ((own == 0) ? 0 : own_stop_cycles[own - 1]) - stop_latency + shift;
    experiment(target, 1, 0, ACTION_READ, own,
               $sformatf("%s stopped %0d cycles from own stop %0d", case_name, shift, own + 1));
  endtask

  // ---------------------------------------------------------------------------
  // Resets during the drain
  // ---------------------------------------------------------------------------
  task automatic reset_in_drain(input bit core_domain, input int cycle, input real delay_ns);
    logic [31:0] status;
    logic [31:0] data;
    int          ring_stops;
    string       what;

    ring_stops = 0;
    what = $sformatf("%s: %s reset %0.0f ns after the stop's last bit, stop at cycle %0d", case_name,
                     core_domain ? "core" : "ring", delay_ns, cycle);
    prepare_run();
    traffic_on = 1'b1;
    ring_write(A_CORE_CTRL, CTRL_START);
    fork
      begin
        @(last_bit_driven);
        #(delay_ns);
        if (core_domain)
          core_reset(40.0);
        else
          ring_reset(300.0);
      end
      send_stop(cycle + case_offset);
    join
    #(400.0);
    response_queue.delete();
    response_cycle_queue.delete();
    earliest_start = ring_cycle;
    if (core_domain) begin
      traffic_on = 1'b0;
      wait_core_ready({what, ": recovery"});
      read_word(A_CORE_STATUS, status);
      check(status == 32'h0, $sformatf("%s: CORE_STATUS %08h after the reset, expected 0", what, status));
      expect_word(A_STOP_PC, 32'h0, {what, ": STOP_PC after the reset"});
      ring_write(A_CORE_CTRL, CTRL_RESUME);
      #(1000.0);
      expect_word(A_CORE_STATUS, 32'h0, {what, ": a resume after a core reset must not run"});
      $display("%s: core stopped without a stop point, started again", what);
      experiment(0, 0, 0, ACTION_READ, 0, {what, ", then started"});
    end else begin
      wait_core_ready({what, ": recovery"});
      ring_write(A_RING_STATUS, 32'h7);
      // The stop may or may not have reached the core
      for (int halts = 0; halts < 3; halts++) begin
        wait_stopped(600, what, status);
        if (status[STATUS_RUNNING])
          break;
        read_word(A_STOP_PC, data);
        if (!status[STATUS_STOP_JAVA] && data == program_stop[program_stop.size() - 1])
          break;
        check(point_known.exists({status[STATUS_STOP_JAVA], data}),
              $sformatf("%s: stop point %08h is no boundary", what, data));
        ring_stops++;
        ring_stops_total++;
        ring_write(A_CORE_CTRL, CTRL_RESUME);
      end
      traffic_on = 1'b0;
      check_end(ring_stops, what);
      $display("%s: the stop %s", what, (ring_stops != 0) ? "took effect and was resumed" : "was lost with the reset");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Trap path
  // ---------------------------------------------------------------------------
  // A stop whose first requested cycle is trap cycle 1 leaves the complex
  // bytecode as the stop point, one in trap cycles 2 to 5 lets the entry
  // complete and stops at the handler's first instruction in trap cycle 5,
  // and a later one stops behind that instruction. The window runs one stop
  // at every cycle from the last that stops at the bytecode to the first that
  // stops behind the handler's first instruction.
  //
  // Where nothing older is left in ID, EX or MEM around the trap, the write
  // enters MEM in the cycle in which the agent offers it and cannot move the
  // trap, so each cycle of the window moves the request by one trap cycle and
  // exactly four stops land in the entry (entries = 4). Elsewhere the write
  // holds older micro-ops in EX and ID and may delay the trap, and any
  // nonzero count is accepted (entries = 0).
  int trap_windows = 0;

  // The sign-off's run of the new cases stops in trap cycles 1 to 3 alone,
  // 2 and 3 being the cycles that the older cases never reach, to keep the
  // bench's runs within their time; the stop sweep runs each whole window
  int entry_only = 0;

  task automatic trap_path(input int first, input int last, input logic [31:0] bytecode, input int entries);
    logic [31:0] word;
    logic [31:0] handler;
    logic [7:0]  opcode;
    string       kind;
    string       what;
    int          phase;
    int          entry_stops;
    logic [31:0] entry_cycles;
    logic [31:0] traps_before;

    read_word(APPLET_BASE | {bytecode[31:2], 2'b00}, word);
    opcode = word[8 * bytecode[1:0] +: 8];
    read_word(HANDLER_BASE | 32'(4 * opcode), word);
    handler = {16'h0, word[15:0]};
    what = $sformatf("%s trap of opcode %02h at %04h, handler %04h", case_name, opcode, bytecode, handler);

    phase       = 0;
    entry_stops = 0;
    for (int cycle = first; cycle <= (entry_only ? first + 2 : last); cycle++) begin
      experiment(cycle + case_offset, 1, 0, ACTION_TRAP, 0, $sformatf("%s, stop at cycle %0d", what, cycle));
      if (experiment_ring_stops == 0) begin
        check(1'b0, $sformatf("%s: no ring stop at cycle %0d", what, cycle));
        continue;
      end

      // Bytecode, entry or behind it
      if (first_stop_java && first_stop_pc == bytecode) begin
        kind = "bytecode";
        check(phase == 0, $sformatf("%s: stop at the bytecode at cycle %0d after the entry", what, cycle));
        traps_before = first_stop_traps;
      end else if (!first_stop_java && first_stop_pc == handler) begin
        kind = "entry";
        check(phase <= 1 && cycle > first, $sformatf("%s: stop at the handler's first instruction at cycle %0d out of order",
                                                      what, cycle));
        check(first_stop_trap_pc == bytecode && first_stop_trap_cycles == 32'd5,
              $sformatf("%s: stop in the entry at cycle %0d with TRAP_PC %08h and TRAP_CYCLES %0d, expected %08h and 5",
                        what, cycle, first_stop_trap_pc, first_stop_trap_cycles, bytecode));
        check(first_stop_traps == traps_before + 1,
              $sformatf("%s: CNT_TRAPS %0d at a stop in the entry, %0d at the bytecode", what, first_stop_traps,
                        traps_before));
        if (entry_stops == 0)
          entry_cycles = first_stop_cycles;
        check(first_stop_cycles == entry_cycles,
              $sformatf("%s: stop at cycle %0d took effect at CNT_CYCLES %0d, the entry's first stop at %0d (trap cycle 5)",
                        what, cycle, first_stop_cycles, entry_cycles));
        entry_stops++;
        phase = 1;
      end else if (!first_stop_java && first_stop_pc == handler + 32'd4) begin
        kind = "behind";
        check(phase == 1 && cycle == last, $sformatf("%s: stop behind the handler's first instruction at cycle %0d",
                                                      what, cycle));
        phase = 2;
      end else begin
        kind = "other";
        check(1'b0, $sformatf("%s: stop at cycle %0d at %s %08h, neither the bytecode nor the handler's first two",
                              what, cycle, first_stop_java ? "Java" : "native", first_stop_pc));
      end
      $display("%s: cycle %0d stops at %s %08h (%s), CNT_CYCLES %0d", what, cycle,
               first_stop_java ? "Java" : "native", first_stop_pc, kind, first_stop_cycles);
    end
    if (entry_only)
      check(entry_stops == 2, $sformatf("%s: %0d stops in the entry at cycles %0d and %0d, expected 2 (trap cycles 2 and 3)",
                                        what, entry_stops, first + 1, first + 2));
    else begin
      check(phase == 2 && entry_stops > 0, $sformatf("%s: window %0d to %0d does not cross the trap path", what, first,
                                                     last));
      check(entries == 0 || entry_stops == entries,
            $sformatf("%s: %0d stops in the entry, expected %0d, one in each of trap cycles 2 to 5", what, entry_stops,
                      entries));
    end
    $display("%s: %0d stops in the entry between the bytecode and the handler's second instruction", what, entry_stops);
    trap_windows++;
  endtask

  // ---------------------------------------------------------------------------
  // Windows and sweeps
  // ---------------------------------------------------------------------------
  // Every cycle from first to last, step apart
  task automatic sweep(input string name, input int first, input int last, input int step, input int action);
    baseline(name);
    calibrate();
    if (last < 0)
      last = program_stop_cycles - base_cycles + 4;
    $display("%s: sweep of cycles %0d to %0d by %0d, run without a stop %0d cycles to its first own stop",
             name, first, last, step, program_stop_cycles);
    for (int cycle = first; cycle <= last; cycle += step)
      stop_at(cycle, action);
  endtask

  // Comma-separated list of values of a plusarg
  function automatic int plus_int(input string name, input int fallback);
    int value;

    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------
  initial begin
    string name;
    int    seed;

    void'($value$plusargs("test=%s", test_name));
    seed = plus_int("seed", 1);
    void'($urandom(seed));
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    watchdog_us = 100000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    power_up();
    case (test_name)
      // Java applet: groups, stack bytecodes, spill and fill, traps, heap, branches
      "stop_java": begin
        sweep("stop_java", plus_int("first", 3), plus_int("last", 880), plus_int("step", 127), ACTION_READ);

        // First round's stack bytecodes, every fourth cycle
        for (int cycle = plus_int("stack_first", 41); cycle <= plus_int("stack_last", 65); cycle += 4)
          stop_at(cycle, ACTION_READ);

        stop_at(plus_int("state_cycle", 120), ACTION_JAVA_STATE);
        for (int k = -2; k <= 1; k++)
          stop_near_own(0, k);
      end
      // Native program: slow accesses in MEM and the program's own stops
      "stop_native": begin
        sweep("stop_native", plus_int("first", 2), plus_int("last", 320), plus_int("step", 79), ACTION_READ);
        for (int own = 0; own < own_stop_cycles.size(); own++)
          for (int k = plus_int("near_first", -2); k <= plus_int("near_last", 1); k++)
            stop_near_own(own, k);
      end
      // Every cycle of the trap path, through each trap of the two stop cases
      "stop_traps": begin
        baseline("stop_java");
        calibrate();
        trap_path(128, 131, 32'h7F, 0);
        trap_path(199, 202, 32'h84, 0);
        trap_path(251, 254, 32'h87, 0);
        trap_path(307, 312, 32'h88, 0);
        trap_path(328, 333, 32'h8B, 0);
        trap_path(712, 715, 32'hA7, 0);
        baseline("stop_native");
        calibrate();
        trap_path(294, 297, 32'h08, 0);
        check(trap_windows == 7, $sformatf("%0d trap windows run, expected 7", trap_windows));
      end
      // The same seven traps at branch targets, with MEM idle around each:
      // one stop in each of trap cycles 1 to 5 and one behind the entry
      "stop_trap_path": begin
        entry_only = plus_int("entry_only", 0);
        baseline("stop_trap_path");
        calibrate();
        trap_path(43, 48, 32'h09, 4);
        trap_path(122, 127, 32'h14, 4);
        trap_path(182, 187, 32'h1D, 4);
        trap_path(250, 255, 32'h27, 4);
        trap_path(271, 276, 32'h2A, 4);
        trap_path(300, 305, 32'h34, 4);
        trap_path(353, 358, 32'h40, 4);
        check(trap_windows == 7, $sformatf("%0d trap windows run, expected 7", trap_windows));
      end
      // Several stops a run at random cycles
      "stop_random": begin
        name = "workload";
        void'($value$plusargs("case=%s", name));
        baseline(name);
        calibrate();
        for (int i = 0; i < plus_int("runs", 2); i++)
          stop_random(plus_int("stops", 3), plus_int("gap", 600));
      end
      // Resets of each domain during the drain
      "stop_resets": begin
        baseline("stop_java");
        calibrate();
        // Stops inside the first round's stack bytecodes, whose drain lasts
        // up to nine cycles; the write leaves MEM about 200 ns after its
        // last bit is driven
        for (int i = 0; i < plus_int("resets", 3); i++) begin
          reset_in_drain(1'b1, 47 + 3 * (i % 5), 180.0 + 15.0 * real'(i));
          reset_in_drain(1'b0, 47 + 3 * (i % 5), 180.0 + 15.0 * real'(i));
        end
        stop_at(200, ACTION_BIST);
      end
      // One case over a window of cycles, for the sweep outside sign-off
      "sweep": begin
        name = "stop_java";
        void'($value$plusargs("case=%s", name));
        sweep(name, plus_int("first", 0), plus_int("last", -1), plus_int("step", 1), plus_int("action", 0));
      end
      // Every cycle near each of the program's own stops
      "near_own": begin
        name = "stop_native";
        void'($value$plusargs("case=%s", name));
        baseline(name);
        calibrate();
        for (int own = 0; own < own_stop_cycles.size(); own++)
          for (int k = plus_int("near_first", -12); k <= plus_int("near_last", 6); k++)
            stop_near_own(own, k);
      end
      default: check(1'b0, {"unknown run ", test_name});
    endcase
    $display("%0d runs, %0d ring stops took effect (%0d in Java mode)", runs_done, ring_stops_total, java_stops_total);
    check(ring_stops_total > 0, "no ring stop took effect");
    finish_run();
  end

endmodule
