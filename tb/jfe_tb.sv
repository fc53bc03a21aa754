// -----------------------------------------------------------------------------
// jfe_tb.sv : self-checking chip testbench, ring master and SRAM
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module jfe_tb;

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

  initial begin
    ring_clk = 1'b0;
    forever begin
      #50.0;
      ring_clk = clocks_held ? 1'b0 : ~ring_clk;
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
  event first_bit_driven;
  event last_bit_driven;

  // First bit driven after a falling edge, sampled on the next rising edge
  task automatic send_frame(input logic [71:0] bits, input int length);
    @(negedge ring_clk);
    while (ring_cycle + 1 < earliest_start)
      @(negedge ring_clk);
    for (int i = length - 1; i >= 0; i--) begin
      ring_rx_sync = (i == length - 1);
      ring_rx_data = bits[i];
      if (i == length - 1)
        -> first_bit_driven;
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
  real         sram_write_ns = 0.0;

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
        if (write_now) begin
          check(!sram_read_phase, "SRAM write in the cycle after a read: chip and SRAM drive sram_dq together");
          check(!$isunknown({sram_addr, sram_bw_n}), "SRAM write with unknown address or byte enables");
          if (sram_bw_n[0] == 1'b0)
            xsram[sram_addr][7:0] = sram_dq[7:0];
          if (sram_bw_n[1] == 1'b0)
            xsram[sram_addr][15:8] = sram_dq[15:8];
          sram_writes++;
          sram_write_ns = $realtime;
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
  // RV32I encodings for the bench's own native programs
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] rv_addi(input logic [4:0] rd, input logic [4:0] rs1,
                                          input logic [11:0] imm);
    return {imm, rs1, 3'b000, rd, 7'h13};
  endfunction

  function automatic logic [31:0] rv_lui(input logic [4:0] rd, input logic [19:0] upper);
    return {upper, rd, 7'h37};
  endfunction

  function automatic logic [31:0] rv_load(input logic [4:0] rd, input logic [4:0] rs1,
                                          input logic [11:0] imm, input logic [2:0] funct3);
    return {imm, rs1, funct3, rd, 7'h03};
  endfunction

  function automatic logic [31:0] rv_store(input logic [4:0] rs2, input logic [4:0] rs1,
                                           input logic [11:0] imm, input logic [2:0] funct3);
    return {imm[11:5], rs2, rs1, funct3, imm[4:0], 7'h23};
  endfunction

  // Branch and jump offsets are even, so bit 0 is not encoded
  function automatic logic [31:0] rv_bne(input logic [4:0] rs1, input logic [4:0] rs2,
                                         input logic [12:1] offset);
    return {offset[12], offset[10:5], rs2, rs1, 3'b001, offset[4:1], offset[11], 7'h63};
  endfunction

  function automatic logic [31:0] rv_jal(input logic [4:0] rd, input logic [20:1] offset);
    return {offset[20], offset[10:1], offset[11], offset[19:12], rd, 7'h6F};
  endfunction

  localparam logic [31:0] RV_EBREAK = 32'h0010_0073;
  localparam logic [2:0]  F3_BYTE   = 3'b000;
  localparam logic [2:0]  F3_HALF   = 3'b001;
  localparam logic [2:0]  F3_WORD   = 3'b010;
  localparam logic [2:0]  F3_BYTE_U = 3'b100;
  localparam logic [2:0]  F3_HALF_U = 3'b101;

  logic [31:0] program_words [0:63];
  int          program_length = 0;

  task automatic load_program(input logic [31:0] base);
    ring_write(base, program_words[0]);
    for (int i = 1; i < program_length; i++)
      ring_write_next(program_words[i]);
  endtask

  // Loop that counts to the word at data 0x004 and stores each value at data 0x000
  task automatic build_count_program();
    program_words[0] = rv_lui(1, 20'h10000);
    program_words[1] = rv_load(3, 1, 4, F3_WORD);
    program_words[2] = rv_addi(2, 0, 0);
    program_words[3] = rv_addi(2, 2, 1);
    program_words[4] = rv_store(2, 1, 0, F3_WORD);
    program_words[5] = rv_bne(2, 3, 12'hFFC);
    program_words[6] = RV_EBREAK;
    program_length   = 7;
  endtask

  // Endless loop of loads and stores on every memory port
  task automatic build_traffic_program();
    program_words[0]  = rv_lui(1, 20'h10000);
    program_words[1]  = rv_lui(4, 20'h30000);
    program_words[2]  = rv_lui(5, 20'h40000);
    program_words[3]  = rv_addi(2, 0, 0);
    program_words[4]  = rv_addi(2, 2, 1);
    program_words[5]  = rv_load(6, 4, 0, F3_WORD);
    program_words[6]  = rv_load(7, 5, 0, F3_WORD);
    program_words[7]  = rv_store(2, 1, 256, F3_WORD);
    program_words[8]  = rv_store(2, 5, 256, F3_WORD);
    program_words[9]  = rv_store(6, 5, 260, F3_HALF);
    program_words[10] = rv_store(7, 1, 260, F3_WORD);
    program_words[11] = rv_jal(0, 20'hFFFF2);
    program_length    = 12;
  endtask

  // Byte, half and word stores and loads on the external SRAM
  task automatic build_lane_program();
    program_words[0]  = rv_lui(1, 20'h40000);
    program_words[1]  = rv_lui(2, 20'h11223);
    program_words[2]  = rv_addi(2, 2, 'h344);
    program_words[3]  = rv_store(2, 1, 0, F3_WORD);
    program_words[4]  = rv_addi(4, 0, 'hAB);
    program_words[5]  = rv_store(4, 1, 5, F3_BYTE);
    program_words[6]  = rv_store(4, 1, 8, F3_BYTE);
    program_words[7]  = rv_store(4, 1, 13, F3_BYTE);
    program_words[8]  = rv_lui(5, 20'h0000F);
    program_words[9]  = rv_addi(5, 5, -2);
    program_words[10] = rv_store(5, 1, 10, F3_HALF);
    program_words[11] = rv_lui(8, 20'h10000);
    program_words[12] = rv_load(6, 1, 0, F3_WORD);
    program_words[13] = rv_store(6, 8, 0, F3_WORD);
    program_words[14] = rv_load(6, 1, 5, F3_BYTE_U);
    program_words[15] = rv_store(6, 8, 4, F3_WORD);
    program_words[16] = rv_load(6, 1, 10, F3_HALF);
    program_words[17] = rv_store(6, 8, 8, F3_WORD);
    program_words[18] = rv_load(6, 1, 10, F3_HALF_U);
    program_words[19] = rv_store(6, 8, 12, F3_WORD);
    program_words[20] = rv_load(6, 1, 8, F3_BYTE);
    program_words[21] = rv_store(6, 8, 16, F3_WORD);
    program_words[22] = rv_load(6, 1, 2, F3_HALF_U);
    program_words[23] = rv_store(6, 8, 20, F3_WORD);
    program_words[24] = RV_EBREAK;
    program_length    = 25;
  endtask

  // ---------------------------------------------------------------------------
  // Core control over the ring
  // ---------------------------------------------------------------------------
  localparam logic [31:0] A_CORE_CTRL   = CTRL_BASE | 32'(REG_CORE_CTRL);
  localparam logic [31:0] A_CORE_STATUS = CTRL_BASE | 32'(REG_CORE_STATUS);
  localparam logic [31:0] A_BOOT_PC     = CTRL_BASE | 32'(REG_BOOT_PC);
  localparam logic [31:0] A_RING_STATUS = CTRL_BASE | 32'(REG_RING_STATUS);
  localparam logic [31:0] A_BIST_CTRL   = CTRL_BASE | 32'(REG_BIST_CTRL);
  localparam logic [31:0] A_BIST_STATUS = CTRL_BASE | 32'(REG_BIST_STATUS);
  localparam logic [31:0] A_STOP_PC     = CTRL_BASE | 32'h048;

  logic [31:0] watch_address [$];
  logic [31:0] watch_value [$];
  int          watch_index = 0;
  int          watch_reads = 0;

  // Polls CORE_STATUS until halted; reads watched words between polls
  task automatic wait_halted(input int max_polls, input string what);
    logic [31:0] status;
    logic [31:0] data;
    int          polls;

    polls = 0;
    do begin
      read_word(A_CORE_STATUS, status);
      polls++;
      if (!status[2] && watch_address.size() != 0) begin
        read_word(watch_address[watch_index], data);
        check(data == watch_value[watch_index],
              $sformatf("%s: read-back while running, %08h gave %08h, expected %08h", what,
                        watch_address[watch_index], data, watch_value[watch_index]));
        watch_index = (watch_index + 1) % watch_address.size();
        watch_reads++;
      end
    end while (!status[2] && polls < max_polls);
    check(status[2] == 1'b1, $sformatf("%s: core not halted after %0d polls (CORE_STATUS %08h)",
                                       what, polls, status));
    check(status[0] == 1'b0, $sformatf("%s: CORE_STATUS %08h shows running and halted", what, status));
  endtask

  // ---------------------------------------------------------------------------
  // Case folders of the reference model
  // ---------------------------------------------------------------------------
  logic [31:0] file_words [0:65535];
  logic [31:0] counter_value [0:4];
  logic [31:0] case_counter_address [0:4];

  initial begin
    case_counter_address[0] = CTRL_BASE | 32'(REG_CNT_UOPS);
    case_counter_address[1] = CTRL_BASE | 32'(REG_CNT_BYTECODES);
    case_counter_address[2] = CTRL_BASE | 32'(REG_CNT_STACK_ENTRIES);
    case_counter_address[3] = CTRL_BASE | 32'(REG_CNT_TRAPS);
    case_counter_address[4] = CTRL_BASE | 32'(REG_CNT_INSTRET);
  end

  // Reads a hex file; returns the number of words before the end pair, -1 if missing
  task automatic read_hex(input string path, input bit pairs, output int words);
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
    if (pairs) begin
      while (words < 65534 && !(file_words[words] == 32'hFFFF_FFFF && file_words[words + 1] == 32'hFFFF_FFFF))
        words += 2;
      check(words < 65534, $sformatf("%s has no end pair", path));
    end else begin
      words = 5;
    end
  endtask

  // Case folders, moved by +case_dir= for a patched copy of the project
  string case_dir = "tests/cases/";

  initial
    void'($value$plusargs("case_dir=%s", case_dir));

  // Load, run and check one case folder; watch adds read-back while running
  task automatic run_case(input string name, input bit watch, input bit figures);
    string       folder;
    int          words;
    logic [31:0] previous;
    logic [31:0] data;
    logic [31:0] status;
    real         start_ns;
    real         end_ns;

    folder = {case_dir, name, "/"};
    $display("case %s", name);

    // Core reset between cases
    @(negedge clk);
    core_reset(200.0);
    wait_core_ready({name, ": after core reset"});
    clear_ring_flags();

    // Load
    watch_address.delete();
    watch_value.delete();
    watch_index = 0;
    watch_reads = 0;
    read_hex({folder, "load.hex"}, 1'b1, words);
    if (words < 0)
      return;
    check(words > 0, {folder, "load.hex is empty"});
    previous = 32'hFFFF_FFFF;
    for (int i = 0; i < words; i += 2) begin
      if (i > 0 && file_words[i] == previous + 32'd4)
        ring_write_next(file_words[i + 1]);
      else
        ring_write(file_words[i], file_words[i + 1]);
      previous = file_words[i];
      if (watch && (file_words[i][31:24] == 8'h30 || file_words[i][31:24] == 8'h38)) begin
        watch_address.push_back(file_words[i]);
        watch_value.push_back(file_words[i][31:24] == 8'h38 ? {16'h0, file_words[i + 1][15:0]}
                                                             : file_words[i + 1]);
      end
    end

    // Run
    ring_write(A_CORE_CTRL, 32'h1);
    start_ns = $realtime;

    // Ring accesses stall the pipeline, so the measured phases run undisturbed
    if (figures)
      #(4000.0 * period_ns);
    wait_halted(2000, name);
    end_ns = $realtime;
    if (watch) begin
      $display("%0d read-backs of the applet store and handler table while running", watch_reads);
      check(watch_reads > 0, {name, ": no read-back while the core ran"});
    end

    // Results
    read_hex({folder, "expect.hex"}, 1'b1, words);
    for (int i = 0; i < words; i += 2) begin
      read_word(file_words[i], data);
      check(data == file_words[i + 1], $sformatf("case %s: %08h = %08h, model expects %08h",
                                                 name, file_words[i], data, file_words[i + 1]));
    end

    // Counters against the model
    read_hex({folder, "counts.hex"}, 1'b0, words);
    for (int k = 0; k < 5; k++)
      counter_value[k] = file_words[k];
    if (words > 0) begin
      for (int k = 0; k < 5; k++) begin
        if (counter_value[k] != 32'hFFFF_FFFF) begin
          read_word(case_counter_address[k], data);
          check(data == counter_value[k], $sformatf("case %s: counter at %08h = %0d, model expects %0d",
                                                    name, case_counter_address[k], data, counter_value[k]));
        end
      end
    end

    read_word(A_RING_STATUS, status);
    check(status[2:0] == 3'b000, $sformatf("case %s: RING_STATUS %08h after plain traffic", name, status));

    if (figures)
      report_figures(start_ns, end_ns);
  endtask

  // Throughput figures: phase counters stored by the workload's handler, final counters
  task automatic report_figures(input real start_ns, input real end_ns);
    logic [31:0] uops;
    logic [31:0] issue_cycles;
    logic [31:0] long_uops;
    logic [31:0] long_issue_cycles;
    logic [31:0] stalls;
    logic [31:0] entries;
    logic [31:0] trap_cycles;
    logic [31:0] traps;
    logic [31:0] cycles;
    real         uops_per_cycle;
    real         long_uops_per_cycle;
    real         cycles_per_entry;

    read_word(DATA_BASE | 32'h0000_1F00, uops);
    read_word(DATA_BASE | 32'h0000_1F04, issue_cycles);
    read_word(DATA_BASE | 32'h0000_1F08, long_uops);
    read_word(DATA_BASE | 32'h0000_1F0C, long_issue_cycles);
    read_word(CTRL_BASE | 32'(REG_CNT_STACK_STALLS), stalls);
    read_word(CTRL_BASE | 32'(REG_CNT_STACK_ENTRIES), entries);
    read_word(CTRL_BASE | 32'(REG_TRAP_CYCLES), trap_cycles);
    read_word(CTRL_BASE | 32'(REG_CNT_TRAPS), traps);
    read_word(CTRL_BASE | 32'(REG_CNT_CYCLES), cycles);
    check(issue_cycles != 0 && long_issue_cycles != 0, "no Java issue cycles measured");
    check(entries != 0, "CNT_STACK_ENTRIES is 0: no spill or fill measured");
    check(traps != 0, "CNT_TRAPS is 0: no trap measured");
    uops_per_cycle      = (issue_cycles == 0) ? 0.0 : real'(uops) / real'(issue_cycles);
    long_uops_per_cycle = (long_issue_cycles == 0) ? 0.0 : real'(long_uops) / real'(long_issue_cycles);
    cycles_per_entry    = (entries == 0) ? 99.0 : real'(stalls) / real'(entries);
    $display("four-byte groups: %0d uops in %0d issue cycles; seven-byte groups: %0d uops in %0d issue cycles",
             uops, issue_cycles, long_uops, long_issue_cycles);
    $display("stack: %0d stall cycles for %0d entries; %0d traps; %0d core cycles",
             stalls, entries, traps, cycles);
    $display("FIGURE uops_per_cycle %0.4f", uops_per_cycle);
    $display("FIGURE uops_per_cycle_seven_byte_groups %0.4f", long_uops_per_cycle);
    $display("FIGURE cycles_per_stack_entry %0.4f", cycles_per_entry);
    $display("FIGURE trap_cycles %0d", trap_cycles);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE workload_start_ns %0.0f", start_ns);
    $display("FIGURE workload_end_ns %0.0f", end_ns);
    check(uops_per_cycle >= 1.0, $sformatf("uops_per_cycle %0.4f below 1.0", uops_per_cycle));
    check(long_uops_per_cycle >= 0.95 * 4.0 / 7.0 && long_uops_per_cycle <= 1.05 * 4.0 / 7.0,
          $sformatf("seven-byte groups issue at %0.4f per cycle, expected 4/7 within 5%%", long_uops_per_cycle));
    check(cycles_per_entry <= 1.0, $sformatf("cycles_per_stack_entry %0.4f above 1.0", cycles_per_entry));
    check(trap_cycles >= 1 && trap_cycles <= 7, $sformatf("trap_cycles %0d outside 1..7", trap_cycles));
  endtask

  // Comma-separated case list of a run, or +cases=
  task automatic run_case_list(input string list, input bit watch, input bit figures);
    string name;
    string override_list;
    int    first;

    if ($value$plusargs("cases=%s", override_list))
      list = override_list;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > first) begin
          name = list.substr(first, i - 1);
          run_case(name, watch, figures);
        end
        first = i + 1;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: ring protocol
  // ---------------------------------------------------------------------------
  task automatic test_ring();
    logic [7:0]  status;
    logic [31:0] data;
    bit          received;
    logic [31:0] region_address [0:11];
    logic [31:0] region_value   [0:11];
    logic [31:0] region_expect  [0:11];

    // STATUS after power-up
    ring_status(status, data, received);
    check(received && status[0] == 1'b1, $sformatf("STATUS response status %02h", status));
    check(data[2:0] == 3'b001, $sformatf("STATUS data %08h after power-up, expected ready and no stickies", data));

    // Write and read back in every region
    region_address[0]  = NATIVE_BASE  | 32'h0000_0000;
    region_address[1]  = NATIVE_BASE  | 32'h0000_1FFC;
    region_address[2]  = DATA_BASE    | 32'h0000_0004;
    region_address[3]  = DATA_BASE    | 32'h0000_1FF8;
    region_address[4]  = STACK_BASE   | 32'h0000_0000;
    region_address[5]  = STACK_BASE   | 32'h0000_07FC;
    region_address[6]  = APPLET_BASE  | 32'h0000_0000;
    region_address[7]  = APPLET_BASE  | 32'h0000_1FFC;
    region_address[8]  = HANDLER_BASE | 32'h0000_03FC;
    region_address[9]  = XSRAM_BASE   | 32'h0003_FFFC;
    region_address[10] = XSRAM_BASE   | 32'h0000_0010;
    region_address[11] = A_BOOT_PC;
    for (int i = 0; i < 12; i++) begin
      region_value[i]  = 32'hA5C3_0000 ^ (32'h0101_0101 * (i + 1)) ^ {16'h0, 16'h1234 + 16'(i * 293)};
      region_expect[i] = region_value[i];
    end
    region_value[11]  = 32'h0000_0200;
    region_expect[11] = 32'h0000_0200;
    region_expect[8]  = {16'h0, region_value[8][15:0]};
    for (int i = 0; i < 12; i++)
      ring_write(region_address[i], region_value[i]);
    for (int i = 0; i < 12; i++)
      expect_word(region_address[i], region_expect[i], "region write and read-back");

    // External SRAM halves: lower half at the even 16-bit address
    check(xsram[17'h00008] == region_value[10][15:0] && xsram[17'h00009] == region_value[10][31:16],
          $sformatf("external SRAM words 8 and 9 hold %04h %04h after a ring write of %08h",
                    xsram[17'h00008], xsram[17'h00009], region_value[10]));
    check(xsram[17'h1FFFE] == region_value[9][15:0] && xsram[17'h1FFFF] == region_value[9][31:16],
          "external SRAM top word halves after a ring write");

    // Read of words the bench placed in its SRAM
    xsram[17'h00100] = 16'h5A0F;
    xsram[17'h00101] = 16'hC3E1;
    xsram[17'h00102] = 16'hFFFF;
    xsram[17'h00103] = 16'h0000;
    expect_word(XSRAM_BASE | 32'h200, 32'hC3E1_5A0F, "external SRAM read");
    expect_word(XSRAM_BASE | 32'h204, 32'h0000_FFFF, "external SRAM read");

    // Unmapped space reads 0
    expect_word(32'h5000_0000, 32'h0, "unmapped read");
    ring_write(32'h6000_0010, 32'hDEAD_BEEF);
    expect_word(32'h6000_0010, 32'h0, "unmapped write then read");

    // WRITE_NEXT chain at the shortest spacing of the specification
    ring_gap = 0;
    ring_write(DATA_BASE | 32'h0000_0100, 32'h1000_0001);
    for (int i = 1; i < 8; i++)
      ring_write_next(32'h1000_0001 + i);
    for (int i = 0; i < 8; i++)
      expect_word(DATA_BASE | (32'h0000_0100 + 4 * i), 32'h1000_0001 + i, "WRITE_NEXT chain");
    ring_write(APPLET_BASE | 32'h0000_0040, 32'h2000_0000);
    for (int i = 1; i < 4; i++)
      ring_write_next(32'h2000_0000 + i);
    for (int i = 0; i < 4; i++)
      expect_word(APPLET_BASE | (32'h0000_0040 + 4 * i), 32'h2000_0000 + i, "WRITE_NEXT chain in the applet store");
    ring_gap = 1;

    // No flags after legal traffic
    ring_status(status, data, received);
    check(received && data[2:0] == 3'b001, $sformatf("STATUS data %08h after legal traffic", data));
    expect_word(A_RING_STATUS, 32'h0, "RING_STATUS after legal traffic");

    // Overrun: a write starting two cycles after a write is ignored
    ring_write(DATA_BASE | 32'h0000_0204, 32'hAAAA_5555);
    ring_write(DATA_BASE | 32'h0000_0200, 32'h0000_1111);
    earliest_start = last_bit_cycle + 2;
    ring_write(DATA_BASE | 32'h0000_0204, 32'h0000_2222);
    earliest_start = last_bit_cycle + 20;
    expect_word(DATA_BASE | 32'h0000_0200, 32'h0000_1111, "write ahead of an overrun");
    expect_word(DATA_BASE | 32'h0000_0204, 32'hAAAA_5555, "overrunning write must be ignored");
    ring_status(status, data, received);
    check(received && status[2] == 1'b1, $sformatf("STATUS response status %02h after an overrun, expected bit2", status));
    check(data[2] == 1'b1, $sformatf("STATUS data %08h after an overrun, expected sticky bit2", data));
    ring_status(status, data, received);
    check(received && data[2:0] == 3'b001, $sformatf("STATUS data %08h after reading STATUS, expected stickies cleared", data));
    expect_word(A_RING_STATUS, 32'h1, "RING_STATUS after an overrun");

    // Overrun: a READ inside the previous READ's wait is ignored
    ring_frame({32'd0, CMD_READ, DATA_BASE | 32'h0000_0200}, 40);
    ring_frame({32'd0, CMD_READ, DATA_BASE | 32'h0000_0104}, 40);
    repeat (130) @(posedge ring_clk);
    check(response_queue.size() == 1, $sformatf("%0d responses to a READ and an overrunning READ, expected 1",
                                                response_queue.size()));
    if (response_queue.size() != 0) begin
      check(response_queue[0][31:0] == 32'h0000_1111,
            $sformatf("response data %08h, expected the first READ's", response_queue[0][31:0]));
    end
    response_queue.delete();
    response_cycle_queue.delete();
    earliest_start = ring_cycle + 2;
    ring_write(A_RING_STATUS, 32'h1);
    expect_word(A_RING_STATUS, 32'h0, "RING_STATUS after write-1-to-clear");
    clear_ring_flags();

    // Bad command: ignored, no response, flagged
    ring_frame({64'd0, 8'h55}, 8);
    earliest_start = last_bit_cycle + 12;
    repeat (12) @(posedge ring_clk);
    check(response_queue.size() == 0, "response to an unknown command");
    response_queue.delete();
    response_cycle_queue.delete();
    ring_frame({32'd0, 8'h82, DATA_BASE | 32'h0000_0200}, 40);
    earliest_start = last_bit_cycle + 12;
    repeat (12) @(posedge ring_clk);
    check(response_queue.size() == 0, "response to an unknown command with a READ-like body");
    response_queue.delete();
    response_cycle_queue.delete();
    ring_status(status, data, received);
    check(received && status[3] == 1'b1, $sformatf("STATUS response status %02h after a bad command, expected bit3", status));
    expect_word(A_RING_STATUS, 32'h4, "RING_STATUS after a bad command");
    ring_write(A_RING_STATUS, 32'h4);
    expect_word(A_RING_STATUS, 32'h0, "RING_STATUS after write-1-to-clear");
    expect_word(DATA_BASE | 32'h0000_0200, 32'h0000_1111, "memory after bad commands");

    // Back-to-back READs at the shortest spacing
    ring_gap = 0;
    for (int i = 0; i < 8; i++)
      expect_word(DATA_BASE | (32'h0000_0100 + 4 * i), 32'h1000_0001 + i, "back-to-back READ");
    ring_gap = 1;
    ring_status(status, data, received);
    check(received && data[2:0] == 3'b001, $sformatf("STATUS data %08h after back-to-back READs", data));

    test_crossing_latency();
    test_ring_stack_registers();
    test_ring_java();
  endtask

  // ---------------------------------------------------------------------------
  // Crossing latency in core clock cycles (specification section 7)
  // ---------------------------------------------------------------------------
  // The node raises req on the ring_clk edge after the one that samples the
  // last bit. From there: two synchronizer edges, the agent's accept, the
  // insertion into MEM, then the external SRAM port's first cycle.
  localparam int CROSSING_EDGES = 5;

  // Rising edges of clk after req rises up to the one that starts the
  // access's first external SRAM cycle, whose kind is returned in cycle_ok
  task automatic crossing_edges(input bit is_write, input logic [31:0] address, input logic [31:0] value,
                                output int edges, output bit cycle_ok);
    logic [7:0]  status;
    logic [31:0] data;
    bit          received;

    edges    = -1;
    cycle_ok = 1'b0;
    fork
      begin
        @(last_bit_driven);
        @(posedge ring_clk);
        @(posedge ring_clk);
        edges = 0;
        // Pins sampled in the middle of the cycle that each rising edge starts
        do begin
          @(posedge clk);
          edges++;
          @(negedge clk);
        end while (sram_ce_n !== 1'b0 && edges < 100);
        cycle_ok = is_write ? (sram_we_n === 1'b0 && sram_oe_n === 1'b1)
                            : (sram_we_n === 1'b1 && sram_oe_n === 1'b0);
      end
      begin
        if (is_write)
          ring_write(address, value);
        else
          ring_request(CMD_READ, address, status, data, received);
      end
    join
    if (!is_write)
      check(received && status[1:0] == 2'b01 && data == value,
            $sformatf("crossing: READ %08h status %02h data %08h, expected ok with %08h",
                      address, status, data, value));
  endtask

  // Ring WRITEs and READs of the external SRAM with the core stopped, so
  // nothing else holds MEM
  task automatic test_crossing_latency();
    int    edges;
    bit    cycle_ok;
    string command;

    for (int i = 0; i < 4; i++) begin
      for (int is_read = 0; is_read < 2; is_read++) begin
        command = (is_read != 0) ? "READ" : "WRITE";
        crossing_edges(is_read == 0, XSRAM_BASE | (32'h0000_0500 + 4 * i), 32'hC805_0000 + i, edges, cycle_ok);
        check(edges == CROSSING_EDGES,
              $sformatf("crossing: ring %s %0d starts its first SRAM cycle on clk edge %0d after req rises, expected edge %0d",
                        command, i, edges, CROSSING_EDGES));
        check(cycle_ok, $sformatf("crossing: the first SRAM cycle of ring %s %0d is of the wrong kind", command, i));
      end
    end
    $display("crossing: 8 ring accesses checked against clk edge %0d after req rises", CROSSING_EDGES);
  endtask

  localparam logic [31:0] A_JSP        = CTRL_BASE | 32'(REG_JSP);
  localparam logic [31:0] A_STACK_PUSH = CTRL_BASE | 32'(REG_STACK_PUSH);
  localparam logic [31:0] A_STACK_POP  = CTRL_BASE | 32'(REG_STACK_POP);
  localparam logic [31:0] A_STACK_TOP  = CTRL_BASE | 32'(REG_STACK_TOP);

  // Stack registers over the ring while the core is stopped
  task automatic test_ring_stack_registers();
    ring_write(A_JSP, 32'd3);
    ring_write(A_STACK_PUSH, 32'h1111_0001);
    ring_write(A_STACK_PUSH, 32'h2222_0002);
    expect_word(A_JSP, 32'd5, "JSP after two ring writes to STACK_PUSH");
    expect_word(A_STACK_PUSH, 32'h0, "ring read of STACK_PUSH returns 0");
    expect_word(A_JSP, 32'd5, "JSP after a ring read of STACK_PUSH (no push)");
    expect_word(A_STACK_TOP, 32'h2222_0002, "STACK_TOP after a ring read of STACK_PUSH");

    // Same stack again, so the next checks stand alone
    ring_write(A_JSP, 32'd3);
    ring_write(A_STACK_PUSH, 32'h1111_0001);
    ring_write(A_STACK_PUSH, 32'h2222_0002);
    expect_word(A_JSP, 32'd5, "JSP after two more ring writes to STACK_PUSH");
    ring_write(A_STACK_POP, 32'h9999_9999);
    expect_word(A_JSP, 32'd5, "JSP after a ring write to STACK_POP (ignored)");
    expect_word(A_STACK_TOP, 32'h2222_0002, "STACK_TOP after a ring write to STACK_POP (ignored)");

    // Same stack again for the pop
    ring_write(A_JSP, 32'd3);
    ring_write(A_STACK_PUSH, 32'h1111_0001);
    ring_write(A_STACK_PUSH, 32'h2222_0002);
    expect_word(A_STACK_POP, 32'h2222_0002, "ring read of STACK_POP");
    expect_word(A_JSP, 32'd4, "JSP after a ring read of STACK_POP");
    expect_word(A_STACK_TOP, 32'h1111_0001, "STACK_TOP after a ring read of STACK_POP");
    expect_word(STACK_BASE | 32'h0000_000C, 32'h1111_0001, "slot 3 after the pushes");
  endtask

  // READ and WRITE while the core is held in reset: refused and reported
  task automatic test_ring_in_core_reset();
    logic [7:0]  status;
    logic [31:0] data;
    bit          received;
    logic [31:0] address;

    address = DATA_BASE | 32'h0000_0300;
    ring_write(address, 32'h0DD0_1234);
    clear_ring_flags();
    repeat (20) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);

    ring_status(status, data, received);
    check(received && status == 8'h01 && data == 32'h0,
          $sformatf("STATUS during a held core reset: status %02h data %08h, expected 01 and 00000000", status, data));
    ring_request(CMD_READ, address, status, data, received);
    check(received, "READ while the core is held in reset: no response (must answer dropped)");
    check(!received || (status == 8'h02 && data == 32'h0),
          $sformatf("READ while the core is held in reset: status %02h data %08h, expected 02 with 00000000",
                    status, data));
    ring_status(status, data, received);
    check(received && status == 8'h01 && data == 32'h2,
          $sformatf("STATUS after a dropped READ: status %02h data %08h, expected 01 and 00000002", status, data));
    ring_write(address, 32'hBAD0_0001);
    repeat (10) @(posedge ring_clk);
    ring_status(status, data, received);
    check(received && status == 8'h01 && data == 32'h2,
          $sformatf("STATUS after a WRITE in core reset: status %02h data %08h, expected 01 and 00000002", status, data));

    rst_n = 1'b1;
    wait_core_ready("after a held core reset");
    expect_word(address, 32'h0DD0_1234, "word after a WRITE refused in core reset");
    #(2000.0);
    expect_word(A_RING_STATUS, 32'h2, "RING_STATUS after a WRITE refused in core reset");
    ring_write(A_RING_STATUS, 32'h7);
  endtask

  // Java loop: bipush 17, then local 0 counts to N, then pop, bipush 85, invokestatic
  logic [7:0] applet_bytes [0:19];

  task automatic load_java_loop(input logic [15:0] limit);
    logic [31:0] word;

    applet_bytes = '{8'h10, 8'h11, 8'h84, 8'h00, 8'h01, 8'h1A, 8'h11, limit[15:8], limit[7:0], 8'hA1,
                     8'hFF, 8'hF9, 8'h57, 8'h10, 8'h55, 8'hB8, 8'h00, 8'h00, 8'h00, 8'h00};
    for (int i = 0; i < 5; i++) begin
      word = {applet_bytes[4 * i + 3], applet_bytes[4 * i + 2], applet_bytes[4 * i + 1], applet_bytes[4 * i]};
      if (i == 0)
        ring_write(APPLET_BASE, word);
      else
        ring_write_next(word);
    end

    // Boot: JSP = 0, local 0 = 0, JLV = 0, enter Java at 0
    program_words[0] = rv_lui(1, 20'hF0000);
    program_words[1] = rv_store(0, 1, 12'(REG_JSP), F3_WORD);
    program_words[2] = rv_store(0, 1, 12'(REG_STACK_PUSH), F3_WORD);
    program_words[3] = rv_store(0, 1, 12'(REG_JLV), F3_WORD);
    program_words[4] = rv_store(0, 1, 12'(REG_JAVA_ENTER), F3_WORD);
    program_words[5] = rv_jal(0, 20'h0);
    program_length   = 6;
    load_program(NATIVE_BASE);

    // invokestatic handler: stop
    program_words[0] = rv_lui(1, 20'hF0000);
    program_words[1] = rv_store(0, 1, 12'(REG_CORE_CTRL), F3_WORD);
    program_words[2] = rv_jal(0, 20'h0);
    program_length   = 3;
    load_program(NATIVE_BASE | 32'h0000_0100);
    ring_write(HANDLER_BASE | 32'(4 * 8'hB8), 32'h0000_0100);
  endtask

  // Ring accesses, stop and restart while Java runs
  task automatic test_ring_java();
    logic [31:0] data;
    logic [31:0] local_later;

    // Ring stop while Java runs
    load_java_loop(16'h7FFF);
    ring_write(A_BOOT_PC, 32'h0);
    ring_write(A_CORE_CTRL, 32'h1);
    #(3000.0);
    expect_word(A_CORE_STATUS, 32'h3, "CORE_STATUS while the Java loop runs");
    expect_word(A_JSP, 32'd2, "JSP read over the ring while Java runs");
    ring_write(A_CORE_CTRL, 32'h0);
    expect_word(A_CORE_STATUS, 32'h64, "CORE_STATUS after a ring stop in Java mode (halted, stop point valid, Java)");
    read_word(A_STOP_PC, data);
    check(data == 32'h2 || data == 32'h5,
          $sformatf("STOP_PC %08h after a ring stop in the loop, expected iinc (0x2) or the folded compare (0x5)", data));
    expect_word(CTRL_BASE | 32'(REG_JPC), data, "JPC after a ring stop in Java mode equals STOP_PC");
    expect_word(A_JSP, 32'd2, "JSP after a ring stop in Java mode");
    expect_word(A_STACK_TOP, 32'd17, "STACK_TOP after a ring stop in Java mode");
    read_word(STACK_BASE, data);
    check(data > 32'd0 && data < 32'h7FFF, $sformatf("local 0 = %0d after a ring stop in the loop", data));

    // Restart from BOOT_PC in native mode
    build_count_program();
    load_program(NATIVE_BASE | 32'h0000_0200);
    ring_write(DATA_BASE | 32'h4, 32'd500);
    ring_write(DATA_BASE | 32'h0, 32'd0);
    ring_write(A_BOOT_PC, 32'h0000_0200);
    ring_write(A_CORE_CTRL, 32'h1);
    wait_halted(100, "count program restarted at BOOT_PC 0x200 after a stop in Java mode");
    expect_word(A_CORE_STATUS, 32'h2C, "CORE_STATUS after ebreak in the restarted program");
    expect_word(DATA_BASE | 32'h0, 32'd500, "count program result after the restart");

    // Stack registers refused while Java runs
    load_java_loop(16'h7FFF);
    ring_write(A_BOOT_PC, 32'h0);
    ring_write(A_CORE_CTRL, 32'h1);
    #(2000.0);
    expect_word(A_CORE_STATUS, 32'h3, "CORE_STATUS while the long Java loop runs");
    expect_word(A_STACK_TOP, 32'h0, "STACK_TOP read in Java mode returns 0 at once");
    expect_word(A_STACK_POP, 32'h0, "STACK_POP read in Java mode returns 0 at once");
    expect_word(A_STACK_PUSH, 32'h0, "STACK_PUSH read in Java mode returns 0 at once");
    ring_write(A_STACK_PUSH, 32'h5555_0001);
    ring_write(A_STACK_POP, 32'h5555_0002);
    ring_write(A_STACK_TOP, 32'h5555_0003);
    ring_write(A_JSP, 32'd9);
    ring_write(CTRL_BASE | 32'(REG_JLV), 32'd7);
    ring_write(CTRL_BASE | 32'(REG_JAVA_ENTER), 32'h4);
    expect_word(A_CORE_STATUS, 32'h3, "Java mode kept after refused ring accesses");
    read_word(STACK_BASE, data);
    #(3000.0);
    read_word(STACK_BASE, local_later);
    check(local_later > data,
          $sformatf("local 0 went from %0d to %0d: the loop must keep counting after a ring write to JAVA_ENTER",
                    data, local_later));
    expect_word(A_JSP, 32'd2, "JSP after refused ring writes in Java mode");
    expect_word(CTRL_BASE | 32'(REG_JLV), 32'd0, "JLV after a refused ring write in Java mode");
    ring_write(A_CORE_CTRL, 32'h0);
    expect_word(A_CORE_STATUS, 32'h64, "CORE_STATUS after the second ring stop in Java mode");
    expect_word(A_JSP, 32'd2, "JSP after refused ring writes and a stop");
    expect_word(A_STACK_TOP, 32'd17, "STACK_TOP after refused ring writes and a stop");
  endtask

  // ---------------------------------------------------------------------------
  // Run: chip identification
  // ---------------------------------------------------------------------------
  // CHIP_ID of release 2.1 by the specification: part 0x4A46, base-layer
  // revision 0x05, metal revision 0x00
  localparam logic [31:0] CHIP_ID_VALUE = 32'h4A46_0500;
  localparam logic [31:0] A_CHIP_ID     = CTRL_BASE | 32'h04C;
  localparam logic [31:0] ID_RESULTS    = DATA_BASE | 32'h0000_0100;

  logic [31:0] model_chip_id = 32'h0;

  // The model's CHIP_ID, from the control registers of a case's expected words
  task automatic read_model_chip_id();
    int words;
    bit found;

    found = 1'b0;
    read_hex({case_dir, "native_rules/expect.hex"}, 1'b1, words);
    for (int i = 0; i < words; i += 2) begin
      if (file_words[i] == A_CHIP_ID) begin
        model_chip_id = file_words[i + 1];
        found         = 1'b1;
      end
    end
    check(found, "native_rules/expect.hex holds no CHIP_ID word of the model");
    check(model_chip_id == CHIP_ID_VALUE, $sformatf("model CHIP_ID %08h, the specification gives %08h",
                                                    model_chip_id, CHIP_ID_VALUE));
  endtask

  task automatic expect_chip_id(input logic [31:0] address, input string what);
    logic [31:0] data;

    read_word(address, data);
    check(data == CHIP_ID_VALUE && data == model_chip_id,
          $sformatf("%s: READ %08h gave %08h, specification and model give %08h and %08h", what, address, data,
                    CHIP_ID_VALUE, model_chip_id));
  endtask

  // Native loads of CHIP_ID as word, byte and half, with a word and a byte
  // store to it in between, results to ID_RESULTS
  task automatic build_id_load_program();
    program_words[0]  = rv_lui(1, 20'hF0000);
    program_words[1]  = rv_lui(3, 20'h10000);
    program_words[2]  = rv_load(2, 1, 12'h04C, F3_WORD);
    program_words[3]  = rv_store(2, 3, 12'h100, F3_WORD);
    program_words[4]  = rv_load(4, 1, 12'h04D, F3_BYTE_U);
    program_words[5]  = rv_store(4, 3, 12'h104, F3_WORD);
    program_words[6]  = rv_load(4, 1, 12'h04E, F3_HALF);
    program_words[7]  = rv_store(4, 3, 12'h108, F3_WORD);
    program_words[8]  = rv_addi(5, 0, 12'hFFF);
    program_words[9]  = rv_store(5, 1, 12'h04C, F3_WORD);
    program_words[10] = rv_store(0, 1, 12'h04F, F3_BYTE);
    program_words[11] = rv_load(6, 1, 12'h04C, F3_WORD);
    program_words[12] = rv_store(6, 3, 12'h10C, F3_WORD);
    program_words[13] = rv_load(6, 1, 12'h050, F3_WORD);
    program_words[14] = rv_store(6, 3, 12'h110, F3_WORD);
    program_words[15] = RV_EBREAK;
    program_length    = 16;
  endtask

  // Endless loop: two CHIP_ID loads against the value in ID_RESULTS, external
  // SRAM and data traffic, the pass count in ID_RESULTS + 4. A wrong value is
  // stored at ID_RESULTS + 8 and stops the program.
  task automatic build_id_traffic_program();
    program_words[0]  = rv_lui(1, 20'hF0000);
    program_words[1]  = rv_lui(3, 20'h10000);
    program_words[2]  = rv_lui(4, 20'h40000);
    program_words[3]  = rv_load(5, 3, 12'h100, F3_WORD);
    program_words[4]  = rv_addi(6, 0, 0);
    program_words[5]  = rv_addi(6, 6, 1);
    program_words[6]  = rv_load(2, 1, 12'h04C, F3_WORD);
    program_words[7]  = rv_bne(2, 5, 12'(2 * (14 - 7)));
    program_words[8]  = rv_store(6, 4, 12'h010, F3_WORD);
    program_words[9]  = rv_load(2, 1, 12'h04C, F3_WORD);
    program_words[10] = rv_bne(2, 5, 12'(2 * (14 - 10)));
    program_words[11] = rv_load(7, 4, 12'h010, F3_WORD);
    program_words[12] = rv_store(6, 3, 12'h104, F3_WORD);
    program_words[13] = rv_jal(0, 20'(2 * (5 - 13)));
    program_words[14] = rv_store(2, 3, 12'h108, F3_WORD);
    program_words[15] = RV_EBREAK;
    program_length    = 16;
  endtask

  // The traffic program, or the program of load blocks
  task automatic start_id_program(input bit blocks);
    @(negedge clk);
    core_reset(200.0);
    wait_core_ready("before a CHIP_ID program");
    if (blocks)
      build_id_block_program();
    else
      build_id_traffic_program();
    load_program(NATIVE_BASE);
    ring_write(ID_RESULTS, CHIP_ID_VALUE);
    ring_write_next(32'h0);
    ring_write_next(32'h0BAD_0000);
    ring_write(A_BOOT_PC, NATIVE_BASE);
    ring_write(A_CORE_CTRL, 32'h1);
  endtask

  // The traffic program still runs, has made passes since the last look and
  // has seen no wrong value
  logic [31:0] id_passes = 32'h0;

  task automatic check_id_traffic(input string what);
    logic [31:0] data;

    read_word(A_CORE_STATUS, data);
    check(data[0] && !data[2], $sformatf("%s: CORE_STATUS %08h, the CHIP_ID traffic program must run", what, data));
    expect_word(ID_RESULTS + 8, 32'h0BAD_0000, {what, ": a native load of CHIP_ID saw another value"});
    read_word(ID_RESULTS + 4, data);
    check(data > id_passes, $sformatf("%s: %0d passes of the CHIP_ID traffic program, %0d before", what, data,
                                      id_passes));
    id_passes = data;
  endtask

  // ---------------------------------------------------------------------------
  // CHIP_ID READ against core and ring resets
  // ---------------------------------------------------------------------------
  // A core reset asserts on the second rising clk edge after rst_n falls. Its
  // phase in the READ's handshake is taken from that edge's time, counted from
  // the ring_clk edge that samples the frame's last bit (interface section
  // 2.4, specification section 7): P1 before that edge, P2 until the next
  // ring_clk edge raises req (+100 ns), P3 until the agent takes the request
  // on the third clk edge after that (+125 ns), P4 to P6 until the response's
  // first bit, P7 during the response. The pins do not show where P4 ends and
  // P5 and P6 begin, so that span must give both outcomes.
  int id_phase_hits [1:7];
  int id_late_ok;
  int id_late_dropped;

  task automatic id_read_core_reset(input real offset_ns, input real low_ns);
    logic [7:0]  status;
    logic [31:0] data;
    bit          received;
    real         sample_ns;
    real         fall_ns;
    real         assert_ns;
    real         rise_ns;
    int          assert_cycle;
    int          phase;
    bit          must_serve;
    bit          must_drop;
    string       what;

    stickies_seen = 2'b00;
    sample_ns     = 0.0;
    assert_ns     = 0.0;
    rise_ns       = 0.0;
    assert_cycle  = 0;

    fork
      begin
        @(first_bit_driven);
        sample_ns = $realtime + 50.0 + 3900.0;
        #(sample_ns + offset_ns - $realtime);
        rst_n   = 1'b0;
        fall_ns = $realtime;
        @(posedge clk);
        @(posedge clk);
        assert_ns    = $realtime;
        assert_cycle = ring_cycle;
        if (fall_ns + low_ns > $realtime)
          #(fall_ns + low_ns - $realtime);
        rst_n   = 1'b1;
        rise_ns = $realtime;
      end
      ring_request(CMD_READ, A_CHIP_ID, status, data, received);
    join

    // Phase of the assertion
    if (assert_ns < sample_ns)
      phase = 1;
    else if (assert_ns < sample_ns + 100.0)
      phase = 2;
    else if (assert_ns < sample_ns + 125.0)
      phase = 3;
    else if (!received || assert_cycle < last_bit_cycle + server_latency)
      phase = 4;
    else
      phase = 7;
    id_phase_hits[phase]++;
    what = $sformatf("core reset asserted %0.0f ns from the last bit of a READ of CHIP_ID (phase %s)",
                     assert_ns - sample_ns, phase == 4 ? "P4 to P6" : $sformatf("P%0d", phase));

    // Outcome: served with the value, or dropped with 0 (interface section 5.7)
    must_serve = (phase == 1 && rise_ns <= sample_ns - 400.0) || phase == 7;
    must_drop  = (phase == 1 && assert_ns < sample_ns - 100.0 && rise_ns > sample_ns - 100.0) || phase == 3;
    check(received, {what, ": no response, the ring domain must answer"});
    check(!received || (status == 8'h01 && data == CHIP_ID_VALUE) || (status == 8'h02 && data == 32'h0),
          $sformatf("%s: status %02h data %08h, expected 01 with %08h or 02 with 0", what, status, data,
                    CHIP_ID_VALUE));
    if (must_serve)
      check(status == 8'h01, $sformatf("%s: status %02h, the READ must be served", what, status));
    if (must_drop)
      check(status == 8'h02, $sformatf("%s: status %02h, the READ must be dropped", what, status));
    $display("%s: status %02h data %08h", what, status, data);
    if (phase == 4 && status == 8'h01)
      id_late_ok++;
    if (phase == 4 && status == 8'h02)
      id_late_dropped++;

    // Report of the drop, and the next READ
    earliest_start = ring_cycle + 2;
    wait_core_ready({what, ": recovery"});
    check(stickies_seen[1] == (status == 8'h02),
          $sformatf("%s: STATUS dropped bit %0b after a response with status %02h", what, stickies_seen[1], status));
    #(1000.0);
    expect_word(A_RING_STATUS, (status == 8'h02) ? 32'h2 : 32'h0, {what, ": RING_STATUS"});
    expect_chip_id(A_CHIP_ID, {what, ": next READ"});
    if (status == 8'h02)
      ring_write(A_RING_STATUS, 32'h7);
  endtask

  task automatic id_core_reset_sweep();
    real offsets [$];

    for (int p = 1; p <= 7; p++)
      id_phase_hits[p] = 0;
    id_late_ok      = 0;
    id_late_dropped = 0;
    clear_ring_flags();

    // Reset early in the frame and released 4 ring cycles ahead of its end,
    // then one that covers the frame's end
    id_read_core_reset(-2000.0, 300.0);
    id_read_core_reset(-600.0, 1000.0);

    // P2, P3, then every 20 ns through P4 to P6, then P7
    // Core resets of three clk cycles in P3, too short for the node to see,
    // are dropped as well (interface section 2.4)
    id_read_core_reset(87.0, 3.0 * period_ns);
    id_read_core_reset(97.0, 3.0 * period_ns);

    offsets = '{20.0, 60.0, 87.0, 97.0};
    for (int k = 0; k < 11; k++)
      offsets.push_back(107.0 + 20.0 * k);
    offsets.push_back(800.0);
    offsets.push_back(2500.0);
    foreach (offsets[k])
      id_read_core_reset(offsets[k], 300.0);

    $display("CHIP_ID READ with core resets: P1 %0d, P2 %0d, P3 %0d, P4 to P6 %0d (%0d served, %0d dropped), P7 %0d",
             id_phase_hits[1], id_phase_hits[2], id_phase_hits[3], id_phase_hits[4], id_late_ok, id_late_dropped,
             id_phase_hits[7]);
    for (int p = 1; p <= 7; p++)
      if (p < 5 || p == 7)
        check(id_phase_hits[p] > 0, $sformatf("no core reset asserted in phase %0d of a READ of CHIP_ID", p));
    check(id_late_ok > 0 && id_late_dropped > 0,
          "core resets from P4 to P6 must give both a served and a dropped READ of CHIP_ID");
  endtask

  // Ring reset while the READ's response is sent: the response is cut off and
  // discarded, ring_tx is 0 from the node's reset on, and the first frame
  // after the reset reads the value.
  task automatic id_ring_reset_in_response();
    logic [7:0]  status;
    logic [31:0] data;
    bit          received;

    for (int k = 0; k < 3; k++) begin
      clear_ring_flags();
      fork
        begin
          @(posedge ring_tx_sync);
          repeat (2 + 16 * k) @(posedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n = 1'b0;
          @(posedge ring_clk);
          @(posedge ring_clk);
          for (int c = 0; c < 6; c++) begin
            @(negedge ring_clk);
            check(ring_tx_data == 1'b0 && ring_tx_sync == 1'b0,
                  $sformatf("ring reset %0d in a CHIP_ID response: ring_tx_data %b ring_tx_sync %b in reset",
                            k, ring_tx_data, ring_tx_sync));
          end
          ring_rst_n = 1'b1;
        end
        ring_request(CMD_READ, A_CHIP_ID, status, data, received);
      join
      check(!received, $sformatf("ring reset %0d in a CHIP_ID response: the cut-off response was taken as one (%02h %08h)",
                                 k, status, data));
      repeat (2) @(posedge ring_clk);
      earliest_start = ring_cycle;
      expect_chip_id(A_CHIP_ID, $sformatf("first READ after ring reset %0d in a CHIP_ID response", k));
      ring_status(status, data, received);
      check(received && status == 8'h01 && data == 32'h1,
            $sformatf("STATUS after ring reset %0d in a CHIP_ID response: %02h %08h, expected 01 00000001", k, status,
                      data));
      expect_word(A_RING_STATUS, 32'h0, $sformatf("RING_STATUS after ring reset %0d in a CHIP_ID response", k));
    end
  endtask

  // Loop of 26 native CHIP_ID loads back to back between two external SRAM
  // stores, the markers at half-word addresses 0x10 and 0x12, then a check of
  // every loaded value. A wrong value stores the pass count at ID_RESULTS + 8
  // and stops the program.
  localparam logic [16:0] MARK_BEFORE = 17'h00010;
  localparam logic [16:0] MARK_AFTER  = 17'h00012;
  localparam int          ID_LOADS    = 26;

  function automatic logic [4:0] id_load_register(input int k);
    return (k == 0) ? 5'd2 : 5'(6 + k);
  endfunction

  task automatic build_id_block_program();
    int check_end;

    check_end = 8 + 2 * ID_LOADS;
    program_words[0] = rv_lui(1, 20'hF0000);
    program_words[1] = rv_lui(3, 20'h10000);
    program_words[2] = rv_lui(4, 20'h40000);
    program_words[3] = rv_load(5, 3, 12'h100, F3_WORD);
    program_words[4] = rv_addi(6, 0, 0);
    program_words[5] = rv_addi(6, 6, 1);
    program_words[6] = rv_store(6, 4, 12'h020, F3_WORD);
    for (int k = 0; k < ID_LOADS; k++)
      program_words[7 + k] = rv_load(id_load_register(k), 1, 12'h04C, F3_WORD);
    program_words[7 + ID_LOADS] = rv_store(6, 4, 12'h024, F3_WORD);
    for (int k = 0; k < ID_LOADS; k++)
      program_words[8 + ID_LOADS + k] = rv_bne(id_load_register(k), 5, 12'(2 * (check_end + 2 - (8 + ID_LOADS + k))));
    program_words[check_end]     = rv_store(6, 3, 12'h104, F3_WORD);
    program_words[check_end + 1] = rv_jal(0, 20'(2 * (5 - (check_end + 1))));
    program_words[check_end + 2] = rv_store(6, 3, 12'h108, F3_WORD);
    program_words[check_end + 3] = RV_EBREAK;
    program_length = check_end + 4;
  endtask

  // Time of the rising clk edge that starts an external SRAM write of the
  // marker's lower half
  task automatic wait_marker(input logic [16:0] half_address, output real edge_ns);
    edge_ns = -1.0;
    for (int c = 0; c < 1000 && edge_ns < 0.0; c++) begin
      @(posedge clk);
      #(period_ns * 0.5);
      if (sram_ce_n == 1'b0 && sram_we_n == 1'b0 && sram_addr == half_address)
        edge_ns = $realtime - period_ns * 0.5;
    end
    check(edge_ns >= 0.0, $sformatf("no external SRAM write of the marker at %05h in 1000 cycles", half_address));
  endtask

  // The ring domain leaves reset on the second rising ring_clk edge after
  // ring_rst_n rises. Each reset is released so that this edge falls inside
  // the block of loads, at a chosen parity of clk cycles from the block's
  // start. Then the first clk cycle after the edge holds either a load's
  // first cycle in MEM or its second, and both are reached.
  task automatic id_loads_after_ring_reset();
    real before_ns;
    real after_ns;
    real fall_ns;
    real release_ns;
    int  parity;
    int  parity_hits [0:1];
    int  blocks;

    start_id_program(1'b1);
    id_passes      = 32'h0;
    parity_hits[0] = 0;
    parity_hits[1] = 0;
    #(2000.0);
    check_id_traffic("CHIP_ID load blocks before the ring resets");

    for (int k = 0; k < 4; k++) begin
      wait_marker(MARK_AFTER, after_ns);
      ring_rst_n = 1'b0;
      fall_ns    = $realtime;
      blocks     = 0;
      release_ns = -1.0;
      while (release_ns < 0.0 && blocks < 8) begin
        wait_marker(MARK_BEFORE, before_ns);
        blocks++;
        release_ns = 50.0 + 100.0 * $ceil((before_ns + 150.0 - 50.0) / 100.0);
        parity     = int'($floor((release_ns + 5.0 - before_ns) / period_ns + 0.5)) % 2;
        if (parity != k % 2 || release_ns - 130.0 < fall_ns + 300.0)
          release_ns = -1.0;
      end
      check(release_ns >= 0.0, $sformatf("ring reset %0d: no block of CHIP_ID loads at parity %0d", k, k % 2));
      if (release_ns < 0.0) begin
        ring_rst_n = 1'b1;
        break;
      end
      #(release_ns - 130.0 - $realtime);
      ring_rst_n = 1'b1;
      @(posedge ring_clk);
      @(posedge ring_clk);
      check($realtime == release_ns, $sformatf("ring reset %0d released at %0.1f ns, planned %0.1f ns", k,
                                               $realtime, release_ns));
      wait_marker(MARK_AFTER, after_ns);
      check(release_ns >= before_ns + 60.0 && release_ns <= after_ns - 60.0,
            $sformatf("ring reset %0d released at %0.1f ns, outside the loads between %0.1f and %0.1f ns", k,
                      release_ns, before_ns, after_ns));
      parity_hits[parity]++;

      // The first frame after the reset reads CHIP_ID too
      earliest_start = ring_cycle;
      expect_chip_id(A_CHIP_ID, $sformatf("READ in the first frame after ring reset %0d", k));
      check_id_traffic($sformatf("CHIP_ID loads across ring reset %0d", k));
      expect_word(A_RING_STATUS, 32'h0, $sformatf("RING_STATUS after ring reset %0d with no transfer in flight", k));
    end
    check(parity_hits[0] > 0 && parity_hits[1] > 0,
          $sformatf("ring resets released at %0d even and %0d odd cycles into the loads, both are needed",
                    parity_hits[0], parity_hits[1]));
    $display("CHIP_ID loads after ring resets: %0d and %0d releases at even and odd cycles of a block",
             parity_hits[0], parity_hits[1]);
  endtask

  task automatic test_chip_id();
    logic [7:0]  status;
    logic [31:0] data;
    bit          received;

    read_model_chip_id();

    // Ring READ with the core stopped; bits 1:0 and the region's upper
    // address bits are ignored; the neighbours keep their own values
    expect_chip_id(A_CHIP_ID, "ring READ after power-up");
    expect_chip_id(A_CHIP_ID | 32'h3, "ring READ with address bits 1:0 set");
    expect_chip_id(A_CHIP_ID | 32'h0000_1000, "ring READ of the region's next copy");
    expect_word(A_STOP_PC, 32'h0, "STOP_PC beside CHIP_ID after power-up");
    expect_word(CTRL_BASE | 32'h050, 32'h0, "unlisted offset 0x050 beside CHIP_ID");
    for (int b = 2; b < 12; b++) begin
      read_word(CTRL_BASE | (32'h04C ^ (32'h1 << b)), data);
      check(data != CHIP_ID_VALUE, $sformatf("offset %03h, CHIP_ID's with bit %0d inverted, reads the CHIP_ID value",
                                             32'h04C ^ (32'h1 << b), b));
    end

    // Ring writes are ignored
    ring_write(A_CHIP_ID, 32'h0000_0000);
    expect_chip_id(A_CHIP_ID, "ring READ after a ring WRITE of 0");
    ring_write(A_STOP_PC, 32'hFFFF_FFFF);
    ring_write_next(32'hFFFF_FFFF);
    expect_chip_id(A_CHIP_ID, "ring READ after a WRITE_NEXT of all ones");
    expect_word(A_STOP_PC, 32'h0, "STOP_PC after a ring WRITE to it");

    // Native loads in normal operation
    @(negedge clk);
    core_reset(200.0);
    wait_core_ready("before the CHIP_ID load program");
    build_id_load_program();
    load_program(NATIVE_BASE);
    for (int i = 0; i < 5; i++)
      ring_write(ID_RESULTS + 4 * i, 32'h0BAD_0000 + i);
    ring_write(A_BOOT_PC, NATIVE_BASE);
    ring_write(A_CORE_CTRL, 32'h1);
    wait_halted(20, "CHIP_ID load program");
    expect_word(ID_RESULTS,      model_chip_id, "native word load of CHIP_ID");
    expect_word(ID_RESULTS + 4,  model_chip_id, "native byte load of CHIP_ID returns the word");
    expect_word(ID_RESULTS + 8,  model_chip_id, "native half load of CHIP_ID returns the word");
    expect_word(ID_RESULTS + 12, model_chip_id, "native load of CHIP_ID after native word and byte stores to it");
    expect_word(ID_RESULTS + 16, 32'h0, "native load of the unlisted offset 0x050");
    expect_chip_id(A_CHIP_ID, "ring READ after native stores to CHIP_ID");

    // Mid-traffic: native loads in a loop with external SRAM traffic, ring
    // READs of CHIP_ID among other ring reads and writes
    start_id_program(1'b0);
    id_passes = 32'h0;
    for (int i = 0; i < 6; i++) begin
      ring_write(DATA_BASE | (32'h0000_0200 + 4 * i), 32'h1D00_0000 + i);
      expect_chip_id(A_CHIP_ID, $sformatf("ring READ %0d while the traffic program runs", i));
      expect_word(DATA_BASE | (32'h0000_0200 + 4 * i), 32'h1D00_0000 + i, "ring READ of data beside CHIP_ID");
      expect_word(NATIVE_BASE | 32'h0000_0018, program_words[6], "ring READ of native code beside CHIP_ID");
    end
    check_id_traffic("traffic program with ring traffic");

    // Ring READ while a Java loop runs
    @(negedge clk);
    core_reset(200.0);
    wait_core_ready("before the Java loop");
    load_java_loop(16'h7FFF);
    ring_write(A_BOOT_PC, 32'h0);
    ring_write(A_CORE_CTRL, 32'h1);
    #(2000.0);
    expect_word(A_CORE_STATUS, 32'h3, "CORE_STATUS while the Java loop runs");
    expect_chip_id(A_CHIP_ID, "ring READ while the Java loop runs");
    expect_word(A_JSP, 32'd2, "JSP read beside CHIP_ID while Java runs");

    // Core held in reset: the READ is dropped with status 0x02 and data 0
    clear_ring_flags();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    ring_request(CMD_READ, A_CHIP_ID, status, data, received);
    check(received && status == 8'h02 && data == 32'h0,
          $sformatf("READ of CHIP_ID with the core in reset: %s status %02h data %08h, expected dropped (02) with 0",
                    received ? "response" : "no response", status, data));
    ring_status(status, data, received);
    check(received && status == 8'h01 && data == 32'h2,
          $sformatf("STATUS after the dropped READ of CHIP_ID: status %02h data %08h, expected 01 and 00000002",
                    status, data));

    // First frame after the core's reset has crossed
    rst_n = 1'b1;
    wait_core_ready("after a held core reset");
    expect_chip_id(A_CHIP_ID, "first READ after the core's reset has crossed");
    #(2000.0);
    expect_word(A_RING_STATUS, 32'h2, "RING_STATUS after the READ of CHIP_ID dropped in core reset");
    ring_write(A_RING_STATUS, 32'h7);
    expect_word(A_RING_STATUS, 32'h0, "RING_STATUS cleared");

    // A READ frame that starts in the first ring cycle after the core's reset ends
    @(negedge clk);
    core_reset(300.0);
    earliest_start = ring_cycle + 1;
    expect_chip_id(A_CHIP_ID, "READ starting in the first ring cycle after a core reset");
    read_word(A_RING_STATUS, data);
    check(data[2:0] == 3'b000, $sformatf("RING_STATUS %08h after a READ in the first ring cycle after a core reset",
                                         data));

    // Resets in the handshake of a READ of CHIP_ID itself
    id_core_reset_sweep();
    id_ring_reset_in_response();

    // Native loads of CHIP_ID in the first core cycles after ring resets alone
    id_loads_after_ring_reset();

    // The traffic program is stopped over the ring
    ring_write(A_CORE_CTRL, 32'h0);
    expect_chip_id(A_CHIP_ID, "ring READ after the traffic program stopped");
  endtask

  // ---------------------------------------------------------------------------
  // Run: native code and external SRAM byte lanes
  // ---------------------------------------------------------------------------
  task automatic test_lanes();
    for (int i = 0; i < 16; i++)
      xsram[i] = 16'h0000;
    build_lane_program();
    @(negedge clk);
    core_reset(200.0);
    wait_core_ready("lanes: after core reset");
    load_program(NATIVE_BASE);
    ring_write(A_CORE_CTRL, 32'h1);
    wait_halted(100, "lanes");
    check(xsram[0] == 16'h3344 && xsram[1] == 16'h1122,
          $sformatf("word store: SRAM %04h %04h, expected 3344 1122", xsram[0], xsram[1]));
    check(xsram[2] == 16'hAB00, $sformatf("byte store to byte 5: SRAM word 2 = %04h, expected AB00", xsram[2]));
    check(xsram[3] == 16'h0000, $sformatf("SRAM word 3 = %04h, expected untouched 0000", xsram[3]));
    check(xsram[4] == 16'h00AB, $sformatf("byte store to byte 8: SRAM word 4 = %04h, expected 00AB", xsram[4]));
    check(xsram[6] == 16'hAB00, $sformatf("byte store to byte 13: SRAM word 6 = %04h, expected AB00", xsram[6]));
    check(xsram[5] == 16'hEFFE, $sformatf("half store to byte 10: SRAM word 5 = %04h, expected EFFE", xsram[5]));
    expect_word(DATA_BASE | 32'h00, 32'h1122_3344, "external SRAM lw");
    expect_word(DATA_BASE | 32'h04, 32'h0000_00AB, "external SRAM lbu of byte 5");
    expect_word(DATA_BASE | 32'h08, 32'hFFFF_EFFE, "external SRAM lh of byte 10");
    expect_word(DATA_BASE | 32'h0C, 32'h0000_EFFE, "external SRAM lhu of byte 10");
    expect_word(DATA_BASE | 32'h10, 32'hFFFF_FFAB, "external SRAM lb of byte 8");
    expect_word(DATA_BASE | 32'h14, 32'h0000_1122, "external SRAM lhu of byte 2");
    expect_word(XSRAM_BASE | 32'h04, 32'h0000_AB00, "external SRAM over the ring after byte stores");
    expect_word(XSRAM_BASE | 32'h08, 32'hEFFE_00AB, "external SRAM over the ring after byte and half stores");
  endtask

  // ---------------------------------------------------------------------------
  // Run: resets
  // ---------------------------------------------------------------------------
  logic [31:0] keep_address [$];
  logic [31:0] keep_value [$];

  // Words outside the traffic program's scratch area, loaded once
  task automatic load_keep_words();
    keep_address.delete();
    keep_value.delete();
    for (int i = 0; i < program_length; i++) begin
      keep_address.push_back(NATIVE_BASE + 4 * i);
      keep_value.push_back(program_words[i]);
    end
    for (int i = 0; i < 6; i++) begin
      keep_address.push_back(NATIVE_BASE  | (32'h0000_1000 + 4 * i));
      keep_value.push_back(32'h4E41_0000 + i);
      keep_address.push_back(DATA_BASE    | (32'h0000_0010 + 4 * i));
      keep_value.push_back(32'h4441_0000 + i);
      keep_address.push_back(DATA_BASE    | (32'h0000_1000 + 4 * i));
      keep_value.push_back(32'h4442_0000 + i);
      keep_address.push_back(STACK_BASE   | (32'h0000_0000 + 4 * i));
      keep_value.push_back(32'h5354_0000 + i);
      keep_address.push_back(APPLET_BASE  | (32'h0000_0000 + 4 * i));
      keep_value.push_back(32'h4150_0000 + i);
      keep_address.push_back(HANDLER_BASE | (32'h0000_0100 + 4 * i));
      keep_value.push_back(32'h0000_4800 + i);
      keep_address.push_back(XSRAM_BASE   | (32'h0000_0000 + 4 * i));
      keep_value.push_back(32'h5853_0000 + i);
    end
    for (int i = 0; i < keep_address.size(); i++) begin
      if (i > 0 && keep_address[i] == keep_address[i - 1] + 32'd4)
        ring_write_next(keep_value[i]);
      else
        ring_write(keep_address[i], keep_value[i]);
    end
  endtask

  task automatic check_keep_words(input string what);
    for (int i = 0; i < keep_address.size(); i++)
      expect_word(keep_address[i], keep_value[i], what);
  endtask

  // A write or a READ with a reset at an offset from the request's last bit
  task automatic reset_in_transfer(input bit core_domain, input bit is_read, input real offset_ns,
                                   input real low_ns, input int index);
    logic [31:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [7:0]  status;
    bit          received;
    string       what;

    address   = DATA_BASE | (32'h0000_0400 + 4 * index);
    old_value = 32'h0DD0_0000 + index;
    new_value = 32'h4E45_0000 + index;
    what      = $sformatf("%s reset %0.0f ns after the last bit of a %s (low %0.0f ns)",
                          core_domain ? "core" : "ring", offset_ns, is_read ? "READ" : "WRITE", low_ns);
    ring_write(address, old_value);
    clear_ring_flags();
    stickies_seen = 2'b00;

    fork
      begin
        @(last_bit_driven);
        #(50.0 + offset_ns);
        if (core_domain)
          core_reset(low_ns);
        else
          ring_reset(low_ns);
      end
      begin
        if (is_read)
          ring_request(CMD_READ, address, status, data, received);
        else
          ring_write(address, new_value);
      end
    join

    // Outcome
    #(low_ns + 400.0);
    response_queue.delete();
    response_cycle_queue.delete();
    earliest_start = ring_cycle + 2;
    if (is_read && core_domain) begin
      check(received, {what, ": no response, the ring domain must answer"});
      check(!received || (status[0] && !status[1] && data == old_value) || (status[1] && data == 32'h0),
            $sformatf("%s: response status %02h data %08h, expected ok with %08h or dropped with 0",
                      what, status, data, old_value));
    end
    if (is_read && !core_domain && received)
      check((status[0] && !status[1] && data == old_value) || (status[1] && data == 32'h0),
            $sformatf("%s: response status %02h data %08h", what, status, data));
    wait_core_ready({what, ": recovery"});
    if (is_read && core_domain && received && status[1])
      check(stickies_seen[1] == 1'b1, {what, ": READ dropped but the STATUS sticky bit1 was not set"});
    if (is_read) begin
      expect_word(address, old_value, {what, ": word after the READ"});
    end else begin
      logic [31:0] result;

      read_word(address, result);
      check(result == old_value || result == new_value,
            $sformatf("%s: word %08h holds %08h, neither old %08h nor new %08h",
                      what, address, result, old_value, new_value));
      if (core_domain)
        check(result == new_value || stickies_seen[1],
              $sformatf("%s: write lost (word still %08h) without a drop report in STATUS", what, result));
    end

    // No stale response: the next READ answers with its own word
    expect_word(DATA_BASE | 32'h0000_0010, 32'h4441_0000, {what, ": next READ"});
    if (core_domain)
      ring_write(A_CORE_CTRL, 32'h1);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [7:0]  status;
    bit          received;
    real         phase;
    real         offsets [0:10];

    // Memories and the traffic program
    build_traffic_program();
    load_keep_words();
    ring_write(A_BOOT_PC, 32'h0);
    ring_write(A_CORE_CTRL, 32'h1);
    #(3000.0);
    read_word(A_CORE_STATUS, data);
    check(data[0] == 1'b1, $sformatf("traffic program not running, CORE_STATUS %08h", data));

    // Core reset at several phases of clk during traffic
    for (int p = 0; p < 6; p++) begin
      phase = period_ns * real'(p) / 6.0 + 0.05 * period_ns;
      ring_write(A_BOOT_PC, 32'h0000_0100);
      ring_write(CTRL_BASE | 32'(REG_CNT_CLEAR), 32'h0);
      #(1000.0 + 370.0 * p);
      @(posedge clk);
      #(phase);
      rst_n = 1'b0;

      // The ring domain keeps running and reports the core not ready
      ring_status(status, data, received);
      check(received && status[0], $sformatf("no ok STATUS response during core reset (phase %0.2f ns)", phase));
      check(data[0] == 1'b0, $sformatf("STATUS data %08h during core reset, expected not ready", data));
      rst_n = 1'b1;

      // First access after the reset ends
      wait_core_ready($sformatf("core reset at phase %0.2f ns", phase));
      read_word(A_BOOT_PC, data);
      check(data == 32'h0, $sformatf("BOOT_PC %08h after core reset, expected 0", data));
      read_word(A_CORE_STATUS, data);
      check(data == 32'h0, $sformatf("CORE_STATUS %08h after core reset, expected 0", data));
      read_word(CTRL_BASE | 32'(REG_CNT_CYCLES), data);
      check(data == 32'h0, $sformatf("CNT_CYCLES %08h after core reset, expected 0", data));
      read_word(CTRL_BASE | 32'(REG_JSP), data);
      check(data == 32'h0, $sformatf("JSP %08h after core reset, expected 0", data));
      ring_write(A_CORE_CTRL, 32'h1);
      if (p == 2)
        check_keep_words("memories after core resets during traffic");
    end

    // Core and ring resets at each phase of a WRITE and a READ handshake
    offsets[0]  = -30.0;
    offsets[1]  = 0.0;
    offsets[2]  = 20.0;
    offsets[3]  = 40.0;
    offsets[4]  = 70.0;
    offsets[5]  = 110.0;
    offsets[6]  = 160.0;
    offsets[7]  = 230.0;
    offsets[8]  = 320.0;
    offsets[9]  = 450.0;
    offsets[10] = 650.0;
    // Long pulses in both domains, then core pulses shorter than a ring cycle
    for (int i = 0; i < 50; i++) begin
      if (i < 44)
        reset_in_transfer(i % 4 < 2, i % 2 == 1, offsets[i / 4], 300.0, i);
      else
        reset_in_transfer(1'b1, i % 2 == 1, offsets[2 + 3 * ((i - 44) / 2)], 3.0 * period_ns, i);
    end

    // Loaded memories intact after all core resets
    ring_write(A_CORE_CTRL, 32'h0);
    #(2000.0);
    check_keep_words("memories after core resets");

    // Ring reset leaves the core running
    build_count_program();
    @(negedge clk);
    core_reset(200.0);
    wait_core_ready("before the ring reset run");
    load_program(NATIVE_BASE);
    ring_write(DATA_BASE | 32'h4, 32'd3000);
    ring_write(DATA_BASE | 32'h0, 32'd0);
    ring_write(A_CORE_CTRL, 32'h1);
    #(2000.0);
    @(negedge ring_clk);
    ring_reset(300.0);
    repeat (4) @(posedge ring_clk);

    // First frame in the first ring cycles after the ring reset ends
    earliest_start = ring_cycle;
    read_word(DATA_BASE | 32'h0, data);
    check(data != 32'd0 && data < 32'd3000,
          $sformatf("count %0d read during the run, expected the core to keep counting", data));
    wait_halted(400, "count program across a ring reset");
    expect_word(DATA_BASE | 32'h0, 32'd3000, "count program result after a ring reset");

    // Core reset in the middle of stack bytecode sequences
    test_reset_in_stack_ops();

    // READ and WRITE while the core is held in reset
    test_ring_in_core_reset();

    // Core reset in every cycle of an external SRAM store
    test_reset_in_sram_writes();
  endtask

  // A stack bytecode runs as a sequence of moves over several cycles. A core
  // reset in the middle of one must leave nothing of it for the next program.
  task automatic test_reset_in_stack_ops();
    logic [31:0] word;

    for (int phase = 0; phase < 3; phase++) begin
      // Boot and stop handler of the counting loop, then its applet replaced:
      // iconst_1..4, then dup2_x2, pop2, dup_x2, pop, swap and goto back
      load_java_loop(16'd40);
      applet_bytes = '{8'h04, 8'h05, 8'h06, 8'h07, 8'h5E, 8'h58, 8'h5B, 8'h57, 8'h5F, 8'hA7,
                       8'hFF, 8'hFB, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      for (int i = 0; i < 3; i++) begin
        word = {applet_bytes[4 * i + 3], applet_bytes[4 * i + 2], applet_bytes[4 * i + 1], applet_bytes[4 * i]};
        if (i == 0)
          ring_write(APPLET_BASE, word);
        else
          ring_write_next(word);
      end
      ring_write(A_BOOT_PC, 32'h0);
      ring_write(A_CORE_CTRL, 32'h1);
      #(1500.0 + 3.0 * phase);
      expect_word(A_CORE_STATUS, 32'h3, $sformatf("stack bytecode loop runs in Java mode (phase %0d)", phase));
      @(negedge clk);
      #(1.0 * phase);
      core_reset(60.0);
      wait_core_ready($sformatf("after a core reset in stack bytecodes (phase %0d)", phase));

      // A finite loop after the reset gives its known result
      load_java_loop(16'd40);
      ring_write(A_BOOT_PC, 32'h0);
      ring_write(A_CORE_CTRL, 32'h1);
      wait_halted(100, $sformatf("counting loop after a reset in stack bytecodes (phase %0d)", phase));
      expect_word(STACK_BASE, 32'd40, $sformatf("local 0 after a reset in stack bytecodes (phase %0d)", phase));
      expect_word(A_STACK_TOP, 32'd85, $sformatf("STACK_TOP after a reset in stack bytecodes (phase %0d)", phase));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core reset against external SRAM stores
  // ---------------------------------------------------------------------------
  // A store is done completely or not at all, except that a word store cut
  // between its two transfers keeps its new lower half (interface sections
  // 2.4 and 7). The pull-up leaves 0xFFFF on an undriven bus, and no written
  // half-word or byte equals it, so a write cycle whose data drivers are
  // already off shows as a value that nobody wrote.
  localparam int  CUT_BYTE  = 0;
  localparam int  CUT_HALF  = 1;
  localparam int  CUT_WORD  = 2;
  localparam int  CUT_RING  = 3;
  localparam int  CUT_OLD   = 0;
  localparam int  CUT_NEW   = 1;
  localparam int  CUT_LOWER = 2;
  localparam int  CUT_WRONG = 3;

  string       cut_name [0:3]    = '{"native byte store", "native half store", "native word store", "ring WRITE"};
  logic [31:0] cut_address [0:3] = '{32'h4000_06F1, 32'h4000_06E2, 32'h4000_06D0, 32'h4000_06D0};
  logic [31:0] cut_old [0:3]     = '{32'h6C1B_9A27, 32'h5A3C_1E69, 32'h3836_C707, 32'h3836_C707};
  logic [31:0] cut_new [0:3]     = '{32'h6C1B_4E27, 32'h2B4D_1E69, 32'hC7C9_38F8, 32'hC7C9_38F8};
  real         cut_delta [0:3];
  int          cut_tally [0:3][0:3];

  function automatic bit cut_is_word(input int kind);
    return kind >= CUT_WORD;
  endfunction

  // Half-word address of the store's first transfer
  function automatic logic [16:0] cut_first_half(input int kind);
    return cut_is_word(kind) ? {cut_address[kind][17:2], 1'b0} : cut_address[kind][17:1];
  endfunction

  function automatic int cut_outcome(input int kind, input logic [31:0] value);
    if (value == cut_old[kind])
      return CUT_OLD;
    if (value == cut_new[kind])
      return CUT_NEW;
    if (cut_is_word(kind) && value == {cut_old[kind][31:16], cut_new[kind][15:0]})
      return CUT_LOWER;
    return CUT_WRONG;
  endfunction

  function automatic string cut_allowed(input int kind);
    string text;

    text = $sformatf("old %08h or new %08h", cut_old[kind], cut_new[kind]);
    if (cut_is_word(kind))
      text = $sformatf("%s or new lower half %08h", text, {cut_old[kind][31:16], cut_new[kind][15:0]});
    return text;
  endfunction

  // Upper immediate that pairs with an addi of the low 12 bits
  function automatic logic [19:0] upper_immediate(input logic [31:0] value);
    return 20'((value + 32'h800) >> 12);
  endfunction

  // Word, half and byte store to the SRAM, a few cycles apart
  task automatic build_cut_program();
    logic [31:0] word_data;
    logic [31:0] half_data;

    word_data = cut_new[CUT_WORD];
    half_data = {16'h0000, cut_new[CUT_HALF][31:16]};
    program_words[0]  = rv_lui(5, 20'h40000);
    program_words[1]  = rv_lui(6, upper_immediate(word_data));
    program_words[2]  = rv_addi(6, 6, word_data[11:0]);
    program_words[3]  = rv_lui(7, upper_immediate(half_data));
    program_words[4]  = rv_addi(7, 7, half_data[11:0]);
    program_words[5]  = rv_addi(8, 0, {4'h0, cut_new[CUT_BYTE][15:8]});
    program_words[6]  = rv_store(6, 5, cut_address[CUT_WORD][11:0], F3_WORD);
    program_words[7]  = rv_addi(0, 0, 12'h000);
    program_words[8]  = rv_addi(0, 0, 12'h000);
    program_words[9]  = rv_store(7, 5, cut_address[CUT_HALF][11:0], F3_HALF);
    program_words[10] = rv_addi(0, 0, 12'h000);
    program_words[11] = rv_addi(0, 0, 12'h000);
    program_words[12] = rv_store(8, 5, cut_address[CUT_BYTE][11:0], F3_BYTE);
    program_words[13] = RV_EBREAK;
    program_length    = 14;
  endtask

  // Write cycles of a store on the pins up to a time: the rising clk edge
  // that starts the first, and the number of transfers
  task automatic watch_cut_store(input int kind, input real until_ns, output real first_ns,
                                 output int transfers);
    first_ns  = -1.0;
    transfers = 0;
    while ($realtime < until_ns) begin
      @(posedge clk);
      #(period_ns * 0.5);
      if (sram_ce_n == 1'b0 && sram_we_n == 1'b0 &&
          (sram_addr == cut_first_half(kind) || (cut_is_word(kind) && sram_addr == cut_first_half(kind) + 1))) begin
        if (transfers == 0)
          first_ns = $realtime - period_ns * 0.5;
        transfers++;
      end
    end
  endtask

  // One store from the ring or from the program, with rst_n falling at an
  // offset (fraction of a period) into a cycle of the word-write table
  // (cycle 1 is the first transfer). Without a cut the store's timing is
  // measured for the trials.
  task automatic reset_in_sram_write(input int kind, input bit cut, input int cycle, input real offset);
    logic [16:0] half;
    logic [31:0] data;
    logic [31:0] stored;
    real         start_ns;
    real         first_ns;
    int          transfers;
    int          expected;
    int          outcome;
    string       what;

    if (cut)
      what = $sformatf("core reset %0.1f ns into cycle %0d of a %s to %08h", offset * period_ns, cycle,
                       cut_name[kind], cut_address[kind]);
    else
      what = $sformatf("%s to %08h without a reset", cut_name[kind], cut_address[kind]);

    // Old words in the SRAM
    for (int k = 0; k < 3; k++) begin
      half            = cut_first_half(k) & ~17'h1;
      xsram[half]     = cut_old[k][15:0];
      xsram[half + 1] = cut_old[k][31:16];
    end

    // Store, reset and pins
    fork
      begin
        if (kind == CUT_RING)
          ring_write(cut_address[kind], cut_new[kind]);
        else
          ring_write(A_CORE_CTRL, 32'h1);
      end
      begin
        @(last_bit_driven);
        start_ns = $realtime;
        if (cut) begin
          #(cut_delta[kind] + period_ns * (real'(cycle - 1) + offset));
          core_reset(4.0 * period_ns);
        end
      end
      begin
        @(last_bit_driven);
        watch_cut_store(kind, $realtime + (cut ? cut_delta[kind] + 3.5 * period_ns : 3000.0), first_ns, transfers);
      end
    join

    // Reset point against the transfers on the pins
    if (cut) begin
      expected = (cycle < 0) ? 0 : (cut_is_word(kind) && cycle >= 1) ? 2 : 1;
      check(transfers == expected,
            $sformatf("%s: %0d write cycles on the pins, expected %0d", what, transfers, expected));
      if (cycle >= 0)
        check(first_ns >= 0.0 && first_ns - start_ns > cut_delta[kind] - 0.01 &&
              first_ns - start_ns < cut_delta[kind] + 0.01,
              $sformatf("%s: first transfer %0.1f ns after the last bit, planned %0.1f ns", what,
                        first_ns - start_ns, cut_delta[kind]));
    end else begin
      check(transfers == (cut_is_word(kind) ? 2 : 1), $sformatf("%s: %0d write cycles on the pins", what, transfers));
      cut_delta[kind] = first_ns - start_ns;
      $display("%s: first transfer %0.1f ns after the frame's last bit", what, cut_delta[kind]);
    end

    // Stored word as the host reads it
    read_word(cut_address[kind] & ~32'h3, data);
    outcome = cut_outcome(kind, data);
    check(outcome != CUT_WRONG,
          $sformatf("%s: READ gave %08h, expected %s", what, data, cut_allowed(kind)));
    check(cut || outcome == CUT_NEW,
          $sformatf("%s: READ gave %08h, expected new %08h", what, data, cut_new[kind]));
    if (cut)
      cut_tally[kind][outcome]++;

    // Every word of the program in the SRAM
    for (int k = 0; k < 3; k++) begin
      half   = cut_first_half(k) & ~17'h1;
      stored = {xsram[half + 1], xsram[half]};
      check(cut_outcome(k, stored) != CUT_WRONG,
            $sformatf("%s: SRAM holds %08h at %08h, expected %s", what, stored, cut_address[k] & ~32'h3,
                      cut_allowed(k)));
    end

    // Stopped core from reset again
    if (!cut) begin
      core_reset(4.0 * period_ns);
      wait_core_ready({what, ": core reset after it"});
    end
  endtask

  task automatic test_reset_in_sram_writes();
    real offsets [0:2];

    offsets = '{0.1, 0.45, 0.9};
    foreach (cut_tally[k, j])
      cut_tally[k][j] = 0;
    build_cut_program();
    load_program(NATIVE_BASE);
    ring_write(A_BOOT_PC, NATIVE_BASE);
    core_reset(4.0 * period_ns);
    wait_core_ready("SRAM store program loaded");

    // Store timing, then rst_n falling early, in the middle and late in
    // cycles -1 to 2
    for (int kind = 0; kind < 4; kind++)
      reset_in_sram_write(kind, 1'b0, 0, 0.0);
    for (int kind = 0; kind < 4; kind++)
      for (int cycle = -1; cycle <= 2; cycle++)
        foreach (offsets[i])
          reset_in_sram_write(kind, 1'b1, cycle, offsets[i]);

    // Each outcome that the timing allows is reached
    for (int kind = 0; kind < 4; kind++) begin
      $display("reset in SRAM stores: %s, %0d old, %0d new, %0d new lower half, %0d wrong", cut_name[kind],
               cut_tally[kind][CUT_OLD], cut_tally[kind][CUT_NEW], cut_tally[kind][CUT_LOWER],
               cut_tally[kind][CUT_WRONG]);
      check(cut_tally[kind][CUT_OLD] > 0 && cut_tally[kind][CUT_NEW] > 0 &&
            (!cut_is_word(kind) || cut_tally[kind][CUT_LOWER] > 0),
            $sformatf("reset in SRAM stores: a %s kept %0d old, %0d new and %0d new lower half values, each is needed",
                      cut_name[kind], cut_tally[kind][CUT_OLD], cut_tally[kind][CUT_NEW], cut_tally[kind][CUT_LOWER]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: collisions of the crossing and the stack unit
  // ---------------------------------------------------------------------------
  // Ring reset while the agent's access is still in the memory stage: a ring
  // WRITE of JSP spills a window of 12 pushed entries, one a cycle, and the
  // node's reset asserts one ring cycle after req rises. The write is done
  // completely and reported as dropped (interface section 2.4, P4).
  task automatic ring_reset_in_long_write();
    logic [7:0]  status;
    logic [31:0] data;
    bit          received;

    ring_write(A_JSP, 32'd0);
    for (int i = 0; i < 12; i++)
      ring_write(A_STACK_PUSH, 32'h5B11_0000 + i);
    expect_word(A_JSP, 32'd12, "JSP after 12 ring pushes");
    clear_ring_flags();
    fork
      begin
        @(last_bit_driven);
        #(100.0);
        ring_rst_n = 1'b0;
        #(400.0);
        ring_rst_n = 1'b1;
      end
      ring_write(A_JSP, 32'd0);
    join
    repeat (4) @(posedge ring_clk);
    earliest_start = ring_cycle;
    expect_word(A_JSP, 32'd0, "JSP after a ring reset in its WRITE");
    for (int i = 0; i < 12; i++)
      expect_word(STACK_BASE | 32'(4 * i), 32'h5B11_0000 + i,
                  $sformatf("slot %0d spilled by a WRITE of JSP cut by a ring reset", i));
    ring_status(status, data, received);
    check(received && status == 8'h01 && data == 32'h1,
          $sformatf("STATUS after a ring reset in a WRITE of JSP: %02h %08h, expected 01 00000001", status, data));
    expect_word(A_RING_STATUS, 32'h2, "RING_STATUS after a ring reset in a WRITE of JSP, before its access was done");
    ring_write(A_RING_STATUS, 32'h7);
  endtask

  // Core reset while the node's report of a bad command crosses: the report
  // is sent again once the core is ready (interface section 2.1). The reset
  // asserts from 60 ns before to 40 ns after the edge that samples the
  // command's last bit, so the agent never takes the report.
  task automatic core_reset_in_report();
    for (int k = 0; k < 3; k++) begin
      clear_ring_flags();
      fork
        begin
          @(first_bit_driven);
          #(50.0 + 700.0 - 70.0 + 50.0 * k);
          core_reset(300.0);
        end
        ring_frame({64'd0, 8'hA5}, 8);
      join
      earliest_start = last_bit_cycle + 12;
      wait_core_ready($sformatf("core reset %0d in a bad command's report", k));
      #(2000.0);
      expect_word(A_RING_STATUS, 32'h4, $sformatf("RING_STATUS after core reset %0d in a bad command's report", k));
      ring_write(A_RING_STATUS, 32'h7);
    end
  endtask

  // Ring stop of a native loop of byte stores to the external SRAM, timed
  // from the pins so that edge S falls early in a pass. The stop takes effect
  // within the drain bound, the stores before STOP_PC are done and none
  // behind it, and the resume ends the program as the run without a stop
  // does (specification sections 5.3.1, 5.3.4 and 5.3.6).
  localparam int STOP_STORES      = 40;
  localparam int STOP_PASSES      = 20;
  localparam int DRAIN_CYCLES     = 2 * 15 + 15;
  localparam int STOP_BYTE_OFFSET = 'h300;

  task automatic test_native_stop();
    logic [31:0] data;
    logic [31:0] stop_pc;
    real         pass_ns [$];
    real         sample_ns;
    real         start_ns;
    int          boundary;
    logic [7:0]  bytes [0:STOP_STORES - 1];
    logic [7:0]  last;

    // Program: x6 counts passes, each pass stores it to 40 bytes
    program_words[0] = rv_lui(4, 20'h40000);
    program_words[1] = rv_addi(6, 0, 0);
    program_words[2] = rv_addi(8, 0, 12'(STOP_PASSES));
    program_words[3] = rv_addi(6, 6, 1);
    for (int k = 0; k < STOP_STORES; k++)
      program_words[4 + k] = rv_store(6, 4, 12'(STOP_BYTE_OFFSET + k), F3_BYTE);
    program_words[4 + STOP_STORES] = rv_bne(6, 8, 12'(2 * (3 - (4 + STOP_STORES))));
    program_words[5 + STOP_STORES] = RV_EBREAK;
    program_length = 6 + STOP_STORES;
    load_program(NATIVE_BASE);
    ring_write(A_CORE_CTRL, 32'h1);

    // Pass period from the first store's write cycles
    while (pass_ns.size() < 3) begin
      @(posedge clk);
      #(period_ns * 0.5);
      if (sram_ce_n == 1'b0 && sram_we_n == 1'b0 && sram_addr == 17'(STOP_BYTE_OFFSET / 2) && sram_bw_n == 2'b10)
        pass_ns.push_back($realtime - period_ns * 0.5);
    end
    check(pass_ns[2] - pass_ns[1] == pass_ns[1] - pass_ns[0],
          $sformatf("native stop: passes of %0.0f and %0.0f ns, the loop must be regular", pass_ns[1] - pass_ns[0],
                    pass_ns[2] - pass_ns[1]));

    // The stop write's last bit sampled about 30 ns after a pass's first
    // store, so that edge S falls some 20 cycles into the pass
    start_ns = pass_ns[2];
    while (start_ns - 7150.0 < $realtime + 200.0)
      start_ns += pass_ns[2] - pass_ns[1];
    #(start_ns - 7150.0 - 60.0 - $realtime);
    fork
      begin
        @(last_bit_driven);
        sample_ns = $realtime + 50.0;
      end
      ring_write(A_CORE_CTRL, 32'h0);
    join
    #(2000.0);
    check(sram_write_ns <= sample_ns + 190.0 + 10.0 * DRAIN_CYCLES,
          $sformatf("native stop: external SRAM write %0.0f ns after the stop write's last bit, the drain bound ends at %0.0f ns",
                    sram_write_ns - sample_ns, 190.0 + 10.0 * DRAIN_CYCLES));
    expect_word(A_CORE_STATUS, 32'h24, "CORE_STATUS after a ring stop of the native loop");
    read_word(A_STOP_PC, stop_pc);
    check(stop_pc >= 32'h0C && stop_pc <= 32'(4 * (4 + STOP_STORES)),
          $sformatf("native stop: STOP_PC %08h outside the loop", stop_pc));

    $display("native stop: STOP_PC %08h, last external SRAM write %0.0f ns after the stop write's last bit", stop_pc,
             sram_write_ns - sample_ns);

    // Stores older than the stop point done, none behind it
    boundary = (int'(stop_pc) / 4) - 4;
    if (boundary < 0)
      boundary = 0;
    for (int k = 0; k < STOP_STORES; k++) begin
      logic [15:0] half;
      half     = xsram[17'((STOP_BYTE_OFFSET + k) / 2)];
      bytes[k] = ((STOP_BYTE_OFFSET + k) % 2 == 0) ? half[7:0] : half[15:8];
    end
    last = bytes[STOP_STORES - 1];
    for (int k = 0; k < STOP_STORES; k++)
      check(bytes[k] == ((k < boundary && boundary < STOP_STORES) ? last + 8'd1 : last),
            $sformatf("native stop at %08h: byte %0d holds %0d, last byte %0d", stop_pc, k, bytes[k], last));

    // Resume to the end
    ring_write(A_CORE_CTRL, 32'h3);
    wait_halted(100, "native loop resumed after a ring stop");
    expect_word(A_CORE_STATUS, 32'h2C, "CORE_STATUS after ebreak in the resumed native loop");
    for (int k = 0; k < STOP_STORES; k += 2)
      check(xsram[17'((STOP_BYTE_OFFSET + k) / 2)] == {8'(STOP_PASSES), 8'(STOP_PASSES)},
            $sformatf("native loop resumed: bytes %0d and %0d hold %04h", k, k + 1,
                      xsram[17'((STOP_BYTE_OFFSET + k) / 2)]));
    expect_word(CTRL_BASE | 32'(REG_CNT_INSTRET), 32'(4 + STOP_PASSES * (STOP_STORES + 2)),
                "CNT_INSTRET of the native loop stopped and resumed");
  endtask

  // Ring stop of a Java loop and its resume: the loop ends with the result
  // and the counters of the run without a stop (specification sections
  // 5.3.6 and 5.3.7, interface section 5.6)
  task automatic test_java_resume();
    logic [31:0] counter_address [0:3];
    logic [31:0] uninterrupted [0:3];
    logic [31:0] data;
    logic [31:0] stop_pc;

    counter_address[0] = CTRL_BASE | 32'(REG_CNT_BYTECODES);
    counter_address[1] = CTRL_BASE | 32'(REG_CNT_TRAPS);
    counter_address[2] = CTRL_BASE | 32'(REG_TRAP_CYCLES);
    counter_address[3] = CTRL_BASE | 32'(REG_CNT_INSTRET);

    // Without a stop
    load_java_loop(16'd300);
    ring_write(A_BOOT_PC, 32'h0);
    ring_write(A_CORE_CTRL, 32'h1);
    wait_halted(100, "Java loop without a stop");
    expect_word(STACK_BASE, 32'd300, "local 0 of the Java loop without a stop");
    for (int k = 0; k < 4; k++)
      read_word(counter_address[k], uninterrupted[k]);

    // Stopped in the loop and resumed
    @(negedge clk);
    core_reset(200.0);
    wait_core_ready("before the Java loop with a stop");
    ring_write(A_BOOT_PC, 32'h0);
    ring_write(A_CORE_CTRL, 32'h1);
    #(3000.0);
    ring_write(A_CORE_CTRL, 32'h0);
    expect_word(A_CORE_STATUS, 32'h64, "CORE_STATUS after a ring stop of the Java loop");
    read_word(A_STOP_PC, stop_pc);
    expect_word(CTRL_BASE | 32'(REG_JPC), stop_pc, "JPC after a ring stop of the Java loop");
    read_word(STACK_BASE, data);
    check(data > 32'd0 && data < 32'd300, $sformatf("local 0 = %0d at the ring stop of the Java loop", data));
    ring_write(A_CORE_CTRL, 32'h3);
    wait_halted(100, "Java loop resumed");
    expect_word(STACK_BASE, 32'd300, "local 0 of the resumed Java loop");
    expect_word(A_STACK_TOP, 32'd85, "STACK_TOP of the resumed Java loop");
    for (int k = 0; k < 4; k++)
      expect_word(counter_address[k], uninterrupted[k], "counter of the resumed Java loop against the run without a stop");
  endtask

  task automatic test_stop_resume();
    test_native_stop();
    @(negedge clk);
    core_reset(200.0);
    wait_core_ready("before the Java loop");
    test_java_resume();
  endtask

  // Ring READs of the handler table whose first cycle in MEM meets a trap's
  // lookup: the READ waits for the port and returns its own entry
  // (interface section 6.1). A Java loop traps on return (0xB1) in every
  // pass, and the handler's first instruction, an external SRAM store,
  // marks the trap at the pins. The READ is placed c cycles ahead of a
  // marker, for c over the span that holds the trap cycle.
  task automatic handler_read_in_trap();
    real         marker_ns [$];
    real         pass_ns;
    real         target_ns;
    real         first_ns;
    logic [7:0]  status;
    logic [31:0] data;
    bit          received;

    // Applet: return, goto back; boot enters Java at 0; handler marks and returns
    ring_write(APPLET_BASE, 32'hFFFF_A7B1);
    program_words[0] = rv_lui(1, 20'hF0000);
    program_words[1] = rv_lui(4, 20'h40000);
    program_words[2] = rv_store(0, 1, 12'(REG_JSP), F3_WORD);
    program_words[3] = rv_store(0, 1, 12'(REG_JLV), F3_WORD);
    program_words[4] = rv_store(0, 1, 12'(REG_JAVA_ENTER), F3_WORD);
    program_words[5] = rv_jal(0, 20'h0);
    program_length   = 6;
    load_program(NATIVE_BASE);
    program_words[0] = rv_store(0, 4, 12'h040, F3_WORD);
    program_words[1] = rv_load(2, 1, 12'(REG_TRAP_NEXT_PC), F3_WORD);
    program_words[2] = rv_store(2, 1, 12'(REG_JAVA_ENTER), F3_WORD);
    program_words[3] = rv_jal(0, 20'h0);
    program_length   = 4;
    load_program(NATIVE_BASE | 32'h0000_0100);
    ring_write(HANDLER_BASE | 32'(4 * 8'hB1), 32'h0000_0100);
    ring_write(HANDLER_BASE | 32'(4 * 8'h10), 32'h0000_5A5A);
    ring_write(A_BOOT_PC, 32'h0);
    ring_write(A_CORE_CTRL, 32'h1);

    for (int c = 3; c <= 12; c++) begin
      // Pass period from three markers
      marker_ns.delete();
      while (marker_ns.size() < 3) begin
        @(posedge clk);
        #(period_ns * 0.5);
        if (sram_ce_n == 1'b0 && sram_we_n == 1'b0 && sram_addr == 17'h00020)
          marker_ns.push_back($realtime - period_ns * 0.5);
      end
      pass_ns = marker_ns[2] - marker_ns[1];
      check(pass_ns == marker_ns[1] - marker_ns[0] && pass_ns > 0.0,
            $sformatf("handler table READ: trap passes of %0.0f and %0.0f ns, the loop must be regular", pass_ns,
                      marker_ns[1] - marker_ns[0]));

      // A later marker whose trap cycle starts 5 ns after a ring_clk edge;
      // the READ's last bit is sampled 135 ns ahead of it
      target_ns = marker_ns[2];
      for (int j = 0; j < 200; j++) begin
        target_ns += pass_ns;
        first_ns = target_ns - period_ns * c - 135.0 - 3900.0 - 50.0;
        if (first_ns > $realtime + 300.0 && int'(first_ns) % 100 == 0)
          break;
      end
      check(int'(first_ns) % 100 == 0,
            $sformatf("handler table READ: no trap %0d cycles ahead of a marker on the ring_clk grid", c));
      #(first_ns - 60.0 - $realtime);
      ring_request(CMD_READ, HANDLER_BASE | 32'(4 * 8'h10), status, data, received);
      check(received && status == 8'h01 && data == 32'h0000_5A5A,
            $sformatf("handler table READ placed %0d cycles ahead of a trap's marker: %s status %02h data %08h, expected 01 with 00005a5a",
                      c, received ? "response" : "no response", status, data));
    end
    ring_write(A_CORE_CTRL, 32'h0);
    read_word(A_CORE_STATUS, data);
    check(data == 32'h24 || data == 32'h64, $sformatf("CORE_STATUS %08h after a ring stop of the trap loop", data));
  endtask

  // Fill stalls: a ring write of JSP leaves the window empty at slot 40, and
  // an applet of 20 pop2 drains it faster than the fill engine refills it,
  // so FD waits for fills (CNT_STACK_STALLS) and each slot is filled once
  task automatic fill_stalls();
    logic [31:0] data;

    @(negedge clk);
    core_reset(200.0);
    wait_core_ready("before the fill stall applet");
    program_words[0] = rv_lui(1, 20'hF0000);
    program_words[1] = rv_store(0, 1, 12'(REG_JLV), F3_WORD);
    program_words[2] = rv_store(0, 1, 12'(REG_JAVA_ENTER), F3_WORD);
    program_words[3] = rv_jal(0, 20'h0);
    program_length   = 4;
    load_program(NATIVE_BASE);
    program_words[0] = rv_store(0, 1, 12'(REG_CORE_CTRL), F3_WORD);
    program_words[1] = rv_jal(0, 20'h0);
    program_length   = 2;
    load_program(NATIVE_BASE | 32'h0000_0200);
    ring_write(HANDLER_BASE | 32'(4 * 8'hB8), 32'h0000_0200);
    ring_write(APPLET_BASE, 32'h5858_5858);
    for (int i = 1; i < 5; i++)
      ring_write_next(32'h5858_5858);
    ring_write_next(32'h0000_00B8);
    ring_write(A_JSP, 32'd40);
    ring_write(A_BOOT_PC, 32'h0);
    ring_write(A_CORE_CTRL, 32'h1);
    wait_halted(20, "fill stall applet");
    expect_word(A_JSP, 32'd0, "JSP after 20 pop2 from 40");
    expect_word(CTRL_BASE | 32'(REG_CNT_STACK_ENTRIES), 32'd40, "CNT_STACK_ENTRIES after 40 slots were filled");
    read_word(CTRL_BASE | 32'(REG_CNT_STACK_STALLS), data);
    check(data > 32'd0, "CNT_STACK_STALLS is 0 after 20 pop2 that drain the window faster than its fill");
    $display("fill stalls: %0d cycles for 40 filled slots", data);
  endtask

  // Locals 64 to 127, cached and not: the index byte's bit 6 in each window
  // position that the folded loads and stores of an applet reach, with JLV 50
  // and JSP 128. The boot waits for the background fill, so that locals 0x45
  // to 0x48 lie in the cached window, and clears the counters.
  task automatic high_locals();
    logic [7:0]  bytes [0:23];
    logic [31:0] slots [0:9];
    logic [31:0] values [0:9];

    bytes = '{8'h04, 8'h36, 8'h45, 8'h05, 8'h36, 8'h46, 8'h07, 8'h15, 8'h45, 8'h60, 8'h36, 8'h47,
              8'h08, 8'h15, 8'h46, 8'h60, 8'h36, 8'h48, 8'h10, 8'h7F, 8'h36, 8'h7F, 8'hB8, 8'h00};
    for (int i = 0; i < 6; i++) begin
      if (i == 0)
        ring_write(APPLET_BASE, {bytes[3], bytes[2], bytes[1], bytes[0]});
      else
        ring_write_next({bytes[4 * i + 3], bytes[4 * i + 2], bytes[4 * i + 1], bytes[4 * i]});
    end
    ring_write_next(32'h0);
    program_words[0] = rv_lui(1, 20'hF0000);
    program_words[1] = rv_addi(2, 0, 12'd128);
    program_words[2] = rv_addi(3, 0, 12'd50);
    program_words[3] = rv_store(2, 1, 12'(REG_JSP), F3_WORD);
    program_words[4] = rv_store(3, 1, 12'(REG_JLV), F3_WORD);
    program_words[5] = rv_addi(4, 0, 12'd40);
    program_words[6] = rv_addi(4, 4, 12'hFFF);
    program_words[7] = rv_bne(4, 0, 12'hFFE);
    program_words[8] = rv_store(0, 1, 12'(REG_CNT_CLEAR), F3_WORD);
    program_words[9] = rv_store(0, 1, 12'(REG_JAVA_ENTER), F3_WORD);
    program_words[10] = rv_jal(0, 20'h0);
    program_length   = 11;
    load_program(NATIVE_BASE);

    // Slots that a lost bit 6 would reach hold a mark
    slots  = '{32'd55, 32'd56, 32'd57, 32'd58, 32'd113, 32'd119, 32'd120, 32'd121, 32'd122, 32'd177};
    values = '{32'hEE00_0037, 32'hEE00_0038, 32'hEE00_0039, 32'hEE00_003A, 32'hEE00_0071,
               32'd1, 32'd2, 32'd5, 32'd7, 32'd127};
    for (int k = 0; k < 10; k++)
      ring_write(STACK_BASE | (slots[k] << 2), (k < 5) ? values[k] : 32'hEE00_0000);
    ring_write(A_BOOT_PC, 32'h0);
    ring_write(A_CORE_CTRL, 32'h1);
    wait_halted(20, "applet on locals 64 to 127");

    // Four folded groups on the cached locals, then bipush and the store to
    // local 0x7F, which lies outside the window and takes a micro-op of its
    // own (interface section 5.6)
    expect_word(CTRL_BASE | 32'(REG_CNT_UOPS), 32'd6, "CNT_UOPS of the applet on locals 64 to 127");
    for (int k = 0; k < 10; k++)
      expect_word(STACK_BASE | (slots[k] << 2), values[k], $sformatf("slot %0d after the applet on locals 64 to 127",
                                                                        slots[k]));
  endtask

  task automatic test_collisions();
    logic [31:0] entries;

    // A read of STACK_TOP with 11 slots cached above a bottom of 29 needs no
    // fill, and the window is above the background fill's start level
    ring_write(A_JSP, 32'd40);
    #(1000.0);
    read_word(CTRL_BASE | 32'(REG_CNT_STACK_ENTRIES), entries);
    read_word(A_STACK_TOP, entries);
    read_word(CTRL_BASE | 32'(REG_CNT_STACK_ENTRIES), entries);
    check(entries == 32'd11, $sformatf("CNT_STACK_ENTRIES %0d after a write of JSP 40, expected 11 slots filled", entries));
    read_word(A_STACK_TOP, entries);
    expect_word(CTRL_BASE | 32'(REG_CNT_STACK_ENTRIES), 32'd11, "CNT_STACK_ENTRIES after reads of STACK_TOP with 11 slots cached");

    // Slot 0 filled from the stack memory with nothing in flight, after a
    // reset and no start: JSP 1 over an empty window, then STACK_TOP
    ring_write(A_JSP, 32'd0);
    ring_write(STACK_BASE, 32'h5107_0000);
    ring_write(A_JSP, 32'd1);
    expect_word(A_STACK_TOP, 32'h5107_0000, "STACK_TOP at JSP 1, filled from slot 0");

    // Stack registers at JSP 0, and JPC written while stopped
    ring_write(A_JSP, 32'd0);
    expect_word(A_STACK_TOP, 32'h0, "STACK_TOP at JSP 0");
    expect_word(A_STACK_POP, 32'h0, "STACK_POP at JSP 0");
    expect_word(A_JSP, 32'd0, "JSP after a STACK_POP at JSP 0");
    ring_write(CTRL_BASE | 32'(REG_JPC), 32'h0000_0ABC);
    expect_word(CTRL_BASE | 32'(REG_JPC), 32'h0000_0ABC, "JPC written over the ring while stopped");
    ring_write(CTRL_BASE | 32'(REG_JPC), 32'hFFFF_E543);
    expect_word(CTRL_BASE | 32'(REG_JPC), 32'h0000_0543, "JPC keeps bits 12:0 of a ring write");

    ring_reset_in_long_write();
    core_reset_in_report();
    handler_read_in_trap();
    fill_stalls();
    high_locals();
  endtask

  // ---------------------------------------------------------------------------
  // Run: memory BIST
  // ---------------------------------------------------------------------------
  task automatic test_bist();
    logic [31:0] data;
    logic [31:0] address [0:7];
    int          polls;

    // Start while stopped
    ring_write(A_BIST_CTRL, 32'h1);
    read_word(A_BIST_CTRL, data);
    check(data[0] == 1'b0, $sformatf("BIST_CTRL %08h, start bit must clear itself", data));
    polls = 0;
    do begin
      read_word(A_BIST_STATUS, data);
      polls++;
    end while (data[1] == 1'b0 && polls < 400);
    $display("BIST done after %0d status polls, BIST_STATUS %08h", polls, data);
    check(data[1] == 1'b1, $sformatf("BIST not done, BIST_STATUS %08h", data));
    check(data[0] == 1'b0, $sformatf("BIST_STATUS %08h: busy with done", data));
    check(data[2] == 1'b0, $sformatf("BIST_STATUS %08h: fail", data));
    check(data[15:8] == 8'h00, $sformatf("BIST_STATUS %08h: failing macro mask", data));

    // Second run: done falls at the start, busy is seen, done rises again
    ring_write(A_BIST_CTRL, 32'h1);
    read_word(A_BIST_STATUS, data);
    check(data[1:0] == 2'b01, $sformatf("BIST_STATUS %08h right after a second start, expected busy and not done", data));
    polls = 0;
    do begin
      read_word(A_BIST_STATUS, data);
      polls++;
    end while (data[1] == 1'b0 && polls < 400);
    $display("second BIST done after %0d status polls, BIST_STATUS %08h", polls, data);
    check(data == 32'h0000_0002, $sformatf("BIST_STATUS %08h after the second run, expected 00000002", data));

    // Every macro works over the ring after the BIST
    address[0] = APPLET_BASE  | 32'h0000_0010;
    address[1] = APPLET_BASE  | 32'h0000_0014;
    address[2] = NATIVE_BASE  | 32'h0000_0020;
    address[3] = NATIVE_BASE  | 32'h0000_1020;
    address[4] = DATA_BASE    | 32'h0000_0020;
    address[5] = DATA_BASE    | 32'h0000_1020;
    address[6] = STACK_BASE   | 32'h0000_0020;
    address[7] = HANDLER_BASE | 32'h0000_0020;
    for (int k = 0; k < 8; k++)
      ring_write(address[k], 32'h0B15_7000 + 32'h0000_0111 * k);
    for (int k = 0; k < 8; k++)
      expect_word(address[k], (k == 7) ? 32'h0000_7777 : 32'h0B15_7000 + 32'h0000_0111 * k,
                  $sformatf("macro %0d after BIST", k));

    // A program runs after the BIST
    build_count_program();
    load_program(NATIVE_BASE);
    ring_write(DATA_BASE | 32'h4, 32'd3000);
    ring_write(A_CORE_CTRL, 32'h1);

    // Start while running is ignored
    ring_write(A_BIST_CTRL, 32'h1);
    read_word(A_BIST_STATUS, data);
    check(data[0] == 1'b0, $sformatf("BIST_STATUS %08h: BIST started while the core runs", data));
    wait_halted(400, "count program after BIST");
    expect_word(DATA_BASE | 32'h0, 32'd3000, "count program result after BIST");
  endtask

  // ---------------------------------------------------------------------------
  // Run: scan shift and capture pad rules
  // ---------------------------------------------------------------------------
  bit test_pins_watch = 1'b0;

  // Every nanosecond while test_mode is high
  task automatic watch_test_pins();
    while (test_pins_watch) begin
      #1.0;
      if (test_mode) begin
        check(sram_ce_n === 1'b1 && sram_we_n === 1'b1 && sram_oe_n === 1'b1,
              $sformatf("test mode: sram_ce_n %b sram_we_n %b sram_oe_n %b, all must be high",
                        sram_ce_n, sram_we_n, sram_oe_n));
        check(sram_dq === ((dq_drive_value & dq_drive_en) | ~dq_drive_en),
              $sformatf("test mode: sram_dq %04h, tester drives %04h under enable %04h: chip drives sram_dq",
                        sram_dq, dq_drive_value, dq_drive_en));
      end
    end
  endtask

  // One request frame clocked on test_clk, and its response when one is due
  task automatic capture_frame(input logic [71:0] bits, input int length, input bit wants_response,
                               output logic [39:0] response, output bit received, output int latency);
    @(negedge test_clk);
    for (int i = length - 1; i >= 0; i--) begin
      ring_rx_sync = (i == length - 1);
      ring_rx_data = bits[i];
      @(negedge test_clk);
    end
    ring_rx_sync = 1'b0;
    ring_rx_data = 1'b0;
    response     = '0;
    received     = 1'b0;
    latency      = 0;
    if (!wants_response)
      return;
    while (!ring_tx_sync && latency < 20) begin
      check(ring_tx_data == 1'b0, "capture: ring_tx_data not 0 before the response");
      @(negedge test_clk);
      latency++;
    end
    if (!ring_tx_sync)
      return;
    received = 1'b1;
    for (int i = 39; i >= 0; i--) begin
      response[i] = ring_tx_data;
      if (i > 0)
        @(negedge test_clk);
    end
  endtask

  task automatic capture_ring();
    logic [39:0] response;
    bit          received;
    int          latency;

    @(negedge test_clk);
    clocks_held = 1'b1;
    rst_n       = 1'b0;
    ring_rst_n  = 1'b0;
    repeat (3) @(negedge test_clk);
    rst_n       = 1'b1;
    ring_rst_n  = 1'b1;
    repeat (8) @(negedge test_clk);

    capture_frame({64'd0, CMD_STATUS}, 8, 1'b1, response, received, latency);
    check(received, "capture: no response to a STATUS frame clocked on test_clk");
    check(response == {8'h01, 32'h0000_0001},
          $sformatf("capture: STATUS response %010h, expected ok with core ready (01_00000001)", response));
    check(latency <= 8, $sformatf("capture: STATUS response after %0d test clock cycles", latency));

    capture_frame({CMD_WRITE, DATA_BASE | 32'h0000_0040, 32'hC0DE_7E57}, 72, 1'b0, response, received, latency);
    repeat (6) @(negedge test_clk);
    capture_frame({32'd0, CMD_READ, DATA_BASE | 32'h0000_0040}, 40, 1'b1, response, received, latency);
    check(received, "capture: no response to a READ clocked on test_clk");
    check(response == {8'h01, 32'hC0DE_7E57},
          $sformatf("capture: READ response %010h, expected 01_c0de7e57", response));
    // Both sides of the crossing run on test_clk here, so the READ takes
    // more ring cycles than the functional bound; only its arrival is checked.
    $display("capture: STATUS, WRITE and READ served on test_clk, READ response after %0d cycles", latency);

    @(negedge test_clk);
    clocks_held = 1'b0;
  endtask

  // Shift cycles of 0 on every scan-in pin, about twice the longest chain
  // of the stitched netlist, then the cycles in which the scan-out is checked
  localparam int SCAN_FLUSH_CYCLES = 1024;
  localparam int SCAN_CHECK_CYCLES = 32;

  // The RTL ties the chain ends to 0 until the stitch, and a stitched chain
  // full of 0 shifts out 0, so each scan-out pin must read 0 either way.
  task automatic scan_flush();
    @(negedge test_clk);
    scan_en = 1'b1;
    for (int c = 0; c < SCAN_FLUSH_CYCLES + SCAN_CHECK_CYCLES; c++) begin
      @(negedge test_clk);
      if (c >= SCAN_FLUSH_CYCLES)
        check(sram_addr[7:0] === 8'h00,
              $sformatf("shift: scan-out pins sram_addr[7:0] = %b after %0d cycles of 0 on the scan-in pins",
                        sram_addr[7:0], c));
      dq_drive_value = {dq_drive_value[15:8] ^ 8'(c), 8'h00};
      dq_drive_en    = (c % 2 == 0) ? 16'hFFFF : 16'h00FF;
    end
    $display("shift: scan-out pins checked in %0d cycles after a flush of %0d cycles",
             SCAN_CHECK_CYCLES, SCAN_FLUSH_CYCLES);
  endtask

  task automatic test_shift();
    logic [31:0] seed_value;
    int          shift_cycles;

    // Functional traffic with external SRAM writes in flight
    build_traffic_program();
    load_program(NATIVE_BASE);
    ring_write(A_CORE_CTRL, 32'h1);
    #(2000.0);
    for (int i = 0; i < 2000 && !(sram_ce_n == 1'b0 && sram_we_n == 1'b0); i++)
      @(posedge clk);
    check(sram_ce_n == 1'b0 && sram_we_n == 1'b0, "no external SRAM write cycle from the traffic program");
    #(period_ns * 0.3);

    // Enter test mode in the middle of a write cycle
    ring_monitor_on = 1'b0;
    sram_checks_on  = 1'b0;
    test_pins_watch = 1'b1;
    test_mode       = 1'b1;
    dq_drive_en     = 16'h0000;
    fork
      watch_test_pins();
    join_none
    #0.2;
    check(sram_ce_n === 1'b1 && sram_we_n === 1'b1 && sram_oe_n === 1'b1,
          "SRAM controls not high right after test_mode rises");
    @(negedge test_clk);
    scan_en = 1'b1;

    // Shift, capture and shift again, with random scan data on the dq pads
    seed_value   = 32'h1357_9BDF;
    shift_cycles = 0;
    for (int segment = 0; segment < 6; segment++) begin
      for (int c = 0; c < 24; c++) begin
        @(negedge test_clk);
        seed_value     = seed_value * 32'd1664525 + 32'd1013904223;
        dq_drive_value = seed_value[31:16];
        dq_drive_en    = (c % 2 == 0) ? 16'hFFFF : 16'h00FF;
        if (segment == 3 && c == 5)
          rst_n = 1'b0;
        if (segment == 3 && c == 9)
          rst_n = 1'b1;
        if (segment == 4 && c == 7)
          ring_rst_n = 1'b0;
        if (segment == 4 && c == 11)
          ring_rst_n = 1'b1;
        shift_cycles++;
      end
      @(negedge test_clk);
      scan_en = ~scan_en;
    end

    // Scan-out pins after the chains are flushed with 0 (section 18.1)
    scan_flush();

    @(negedge test_clk);
    scan_en = 1'b0;
    repeat (4) @(negedge test_clk);
    $display("shift: %0d test clock cycles in shift and capture", shift_cycles);

    // Capture with clk and ring_clk held low: the ring on test_clk
    capture_ring();

    // Back to functional mode
    test_mode       = 1'b0;
    #1.0;
    test_pins_watch = 1'b0;
    dq_drive_en     = 16'h0000;
    power_up();
    ring_write(DATA_BASE | 32'h0, 32'h5CA7_0001);
    expect_word(DATA_BASE | 32'h0, 32'h5CA7_0001, "ring write and read after scan");
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------
  // +test= names one test or a comma-separated list, run in order, each from
  // power-up
  function automatic real test_watchdog_us(input string name);
    case (name)
      "resets":      return 8000.0;
      "bist":        return 6000.0;
      "shift":       return 600.0;
      "ring":        return 3000.0;
      "chip_id":     return 3000.0;
      "collisions":  return 2000.0;
      "stop_resume": return 2000.0;
      default:       return 6000.0;
    endcase
  endfunction

  task automatic run_test(input string name);
    string cases;
    bit    watch;
    bit    figures;

    cases   = "";
    watch   = 1'b0;
    figures = 1'b0;
    case (name)
      "workload": begin
        cases   = "workload";
        figures = 1'b1;
      end
      "fold_patterns":
        cases = "fold_patterns,branch_restore,opcode_sweep";
      "spill_fill":
        cases = "spill_fill,popped_read,proto_write_back_spilled,proto_reader_in_id,proto_port_order";
      "random":
        cases = "random_1,random_2,random_3";
      "applet_conflict": begin
        cases = "applet_conflict,proto_fill_guard_stress";
        watch = 1'b1;
      end
      "native": begin
        test_lanes();
        cases = "native,xsram,native_regs";
      end
      "dependence":
        cases = "dependence,proto_fill_store,proto_fill_store_in_flight";
      "handler_stack":
        cases = "handler_stack,proto_handler_push,proto_branch_stall";
      "cases":
        cases = name;
      "ring": begin
        test_ring();
        cases = "native_rules";
      end
      "resets":     test_resets();
      "chip_id":    test_chip_id();
      "collisions": test_collisions();
      "stop_resume": test_stop_resume();
      "bist":       test_bist();
      "shift":      test_shift();
      default:      check(1'b0, {"unknown test ", name});
    endcase
    if (cases != "")
      run_case_list(cases, watch, figures);
  endtask

  initial begin
    string list;
    string tests [$];
    int    first;

    list = "workload";
    void'($value$plusargs("test=%s", list));
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > first)
          tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
    $display("run %s, clk period %0.3f ns", list, period_ns);
    watchdog_us = 0.0;
    foreach (tests[k])
      watchdog_us += test_watchdog_us(tests[k]);
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    check(tests.size() > 0, "no test named by +test=");
    foreach (tests[k]) begin
      test_name = tests[k];
      $display("test %s", test_name);
      power_up();
      run_test(test_name);
    end
    test_name = list;
    finish_run();
  end

endmodule
