// -----------------------------------------------------------------------------
// jfe_fetch_queue.sv : applet fetch, predecode and bytecode queue
// -----------------------------------------------------------------------------

module jfe_fetch_queue (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        java_mode,
  input  logic        java_enter,
  input  logic [12:0] java_enter_pc,
  input  logic        java_br_valid,
  input  logic        java_br_taken,
  input  logic [12:0] java_br_target,
  output logic        fq_req,
  output logic [10:0] fq_addr,
  input  logic        fq_gnt,
  input  logic        fq_rvalid,
  input  logic [31:0] fq_rdata,
  output logic [63:0] window_bytes,
  output logic [79:0] window_predecode,
  output logic [3:0]  window_count,
  output logic [12:0] window_pc,
  input  logic [3:0]  consume
);

  // ---------------------------------------------------------------------------
  // Predecode format: class [9:6], length [5:3], stack delta [2:0]
  // ---------------------------------------------------------------------------
  localparam int QUEUE_BYTES = 20;
  localparam int PD_BITS     = 10;

  localparam logic [3:0] CL_TRAP   = 4'd0;
  localparam logic [3:0] CL_NOP    = 4'd1;
  localparam logic [3:0] CL_CONST  = 4'd2;
  localparam logic [3:0] CL_LOAD   = 4'd3;
  localparam logic [3:0] CL_STORE  = 4'd4;
  localparam logic [3:0] CL_ALU2   = 4'd5;
  localparam logic [3:0] CL_ALU1   = 4'd6;
  localparam logic [3:0] CL_BRANCH = 4'd7;
  localparam logic [3:0] CL_GOTO   = 4'd8;
  localparam logic [3:0] CL_STACK  = 4'd9;
  localparam logic [3:0] CL_IINC   = 4'd10;

  function automatic logic [PD_BITS-1:0] predecode(input logic [7:0] op);
    logic [3:0] cls;
    logic [2:0] len;
    logic [2:0] delta;
    cls   = CL_TRAP;
    len   = 3'd1;
    delta = 3'd0;
    case (op) inside
      8'h00:                       begin cls = CL_NOP;                                end
      [8'h01:8'h08]:               begin cls = CL_CONST;  delta = 3'd1;               end
      8'h10:                       begin cls = CL_CONST;  delta = 3'd1; len = 3'd2;   end
      8'h11:                       begin cls = CL_CONST;  delta = 3'd1; len = 3'd3;   end
      8'h15, 8'h19:                begin cls = CL_LOAD;   delta = 3'd1; len = 3'd2;   end
      [8'h1A:8'h1D], [8'h2A:8'h2D]: begin cls = CL_LOAD;  delta = 3'd1;               end
      8'h36, 8'h3A:                begin cls = CL_STORE;  delta = 3'h7; len = 3'd2;   end
      [8'h3B:8'h3E], [8'h4B:8'h4E]: begin cls = CL_STORE; delta = 3'h7;               end
      8'h57:                       begin cls = CL_STACK;  delta = 3'h7;               end
      8'h58:                       begin cls = CL_STACK;  delta = 3'h6;               end
      [8'h59:8'h5B]:               begin cls = CL_STACK;  delta = 3'd1;               end
      [8'h5C:8'h5E]:               begin cls = CL_STACK;  delta = 3'd2;               end
      8'h5F:                       begin cls = CL_STACK;                              end
      8'h60, 8'h64, 8'h78, 8'h7A, 8'h7C, 8'h7E, 8'h80, 8'h82:
                                   begin cls = CL_ALU2;   delta = 3'h7;               end
      8'h74:                       begin cls = CL_ALU1;                               end
      8'h84:                       begin cls = CL_IINC;   len = 3'd3;                 end
      [8'h99:8'h9E], 8'hC6, 8'hC7: begin cls = CL_BRANCH; delta = 3'h7; len = 3'd3;   end
      [8'h9F:8'hA6]:               begin cls = CL_BRANCH; delta = 3'h6; len = 3'd3;   end
      8'hA7:                       begin cls = CL_GOTO;   len = 3'd3;                 end
      // trapped bytecodes, length for TRAP_NEXT_PC
      8'h12, 8'hA9, 8'hBC, [8'h16:8'h18], [8'h37:8'h39]:
                                   begin len = 3'd2;                                  end
      8'h13, 8'h14, 8'hA8, [8'hB2:8'hB8], 8'hBB, 8'hBD, 8'hC0, 8'hC1:
                                   begin len = 3'd3;                                  end
      8'hC5:                       begin len = 3'd4;                                  end
      8'hB9, 8'hBA, 8'hC8, 8'hC9:  begin len = 3'd5;                                  end
      default:                     begin cls = CL_TRAP;                               end
    endcase
    return {cls, len, delta};
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic [QUEUE_BYTES-1:0][7:0]         queue_byte;
  logic [QUEUE_BYTES-1:0][PD_BITS-1:0] queue_pd;
  logic [4:0]                          count;
  logic [12:0]                         head_pc;
  logic [10:0]                         fetch_addr;
  logic [1:0]                          first_skip;
  logic                                grant_1;
  logic                                grant_2;
  logic [1:0]                          skip_1;
  logic [1:0]                          skip_2;

  // ---------------------------------------------------------------------------
  // Redirect
  // ---------------------------------------------------------------------------
  logic        redirect;
  logic [12:0] redirect_pc;

  assign redirect    = java_enter | (java_br_valid & java_br_taken);
  assign redirect_pc = java_enter ? java_enter_pc : java_br_target;

  // ---------------------------------------------------------------------------
  // Fetch request
  // ---------------------------------------------------------------------------
  // The request looks at the count after this cycle's consumption. 20 bytes
  // hold the 8-byte window that FD waits for and three words in flight, so
  // long groups still get one word a cycle.
  logic [5:0] committed;
  logic       room;
  logic       flush;

  assign flush     = redirect | ~java_mode;
  assign committed = {1'b0, count} + {3'd0, grant_1, 2'd0} + {3'd0, grant_2, 2'd0};
  assign room      = committed <= (6'(QUEUE_BYTES - 4) + {2'd0, consume});
  assign fq_req    = java_mode & ~redirect & room;
  assign fq_addr   = fetch_addr;

  // ---------------------------------------------------------------------------
  // Incoming word
  // ---------------------------------------------------------------------------
  logic                    incoming;
  logic [3:0][7:0]         in_byte;
  logic [3:0][PD_BITS-1:0] in_pd;
  logic [2:0]              in_count;

  assign incoming = grant_2 & fq_rvalid;
  assign in_count = incoming ? (3'd4 - {1'b0, skip_2}) : 3'd0;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      in_byte[j] = fq_rdata[8*j +: 8];
      in_pd[j]   = predecode(in_byte[j]);
    end
  end

  // ---------------------------------------------------------------------------
  // Queue shift and append
  // ---------------------------------------------------------------------------
  // The incoming word is appended behind the valid bytes first, from
  // registers only; the late consume count then drives a plain shifter.
  localparam int MERGED_BYTES = QUEUE_BYTES + 4;
  localparam int ENTRY_BITS   = 8 + PD_BITS;

  logic [4:0]                             base;
  logic [MERGED_BYTES-1:0][ENTRY_BITS-1:0] merged;
  logic [MERGED_BYTES-1:0][ENTRY_BITS-1:0] shift_1;
  logic [MERGED_BYTES-1:0][ENTRY_BITS-1:0] shift_2;
  logic [MERGED_BYTES-1:0][ENTRY_BITS-1:0] shift_4;
  logic [MERGED_BYTES-1:0][ENTRY_BITS-1:0] shift_8;
  logic [QUEUE_BYTES-1:0][7:0]            next_byte;
  logic [QUEUE_BYTES-1:0][PD_BITS-1:0]    next_pd;

  assign base = count - {1'b0, consume};

  always_comb begin
    for (int i = 0; i < MERGED_BYTES; i++) begin
      logic [5:0] from_word;
      from_word = 6'(i) - {1'b0, count} + {4'd0, skip_2};
      merged[i] = '0;
      if ((i < QUEUE_BYTES) && (5'(i) < count))
        merged[i] = {queue_byte[i], queue_pd[i]};
      else if (incoming & (from_word < 6'd4))
        merged[i] = {in_byte[from_word[1:0]], in_pd[from_word[1:0]]};
    end
  end

  always_comb begin
    for (int i = 0; i < MERGED_BYTES; i++) begin
      shift_1[i] = merged[i];
      if (consume[0])
        shift_1[i] = (i + 1 < MERGED_BYTES) ? merged[(i + 1) % MERGED_BYTES] : '0;
    end
    for (int i = 0; i < MERGED_BYTES; i++) begin
      shift_2[i] = shift_1[i];
      if (consume[1])
        shift_2[i] = (i + 2 < MERGED_BYTES) ? shift_1[(i + 2) % MERGED_BYTES] : '0;
    end
    for (int i = 0; i < MERGED_BYTES; i++) begin
      shift_4[i] = shift_2[i];
      if (consume[2])
        shift_4[i] = (i + 4 < MERGED_BYTES) ? shift_2[(i + 4) % MERGED_BYTES] : '0;
    end
    for (int i = 0; i < MERGED_BYTES; i++) begin
      shift_8[i] = shift_4[i];
      if (consume[3])
        shift_8[i] = (i + 8 < MERGED_BYTES) ? shift_4[(i + 8) % MERGED_BYTES] : '0;
    end
    for (int i = 0; i < QUEUE_BYTES; i++) begin
      next_byte[i] = shift_8[i][ENTRY_BITS-1:PD_BITS];
      next_pd[i]   = shift_8[i][PD_BITS-1:0];
    end
  end

  // Bytes past the count are always zero, and the queue only changes while
  // it holds bytes or a word is on its way, so the enable comes from
  // registered state and not from the late consume count. A flush leaves
  // bytes behind a zero count, and the stale flag opens the gate for the
  // one cycle that clears them.
  logic queue_stale;
  logic queue_load;
  logic queue_clk;

  assign queue_load = (count != 5'd0) | grant_2 | queue_stale;

  jfe_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_stale <= 1'b0;
    end else begin
      queue_stale <= flush & ((count != 5'd0) | grant_2);
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_byte <= '0;
      queue_pd   <= '0;
    end else begin
      queue_byte <= next_byte;
      queue_pd   <= next_pd;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and fetch pipeline
  // ---------------------------------------------------------------------------
  // Outside Java mode the pointers hold once the count and the grants are
  // cleared. A redirect needs a Java entry or a Java branch in EX, whose
  // valid flag stands in for the later taken flag.
  logic pointer_load;
  logic pointer_clk;

  assign pointer_load = java_mode | java_enter | java_br_valid | (count != 5'd0) | grant_1 | grant_2;

  jfe_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_load),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= '0;
      head_pc    <= '0;
      fetch_addr <= '0;
      first_skip <= '0;
      grant_1    <= 1'b0;
      grant_2    <= 1'b0;
      skip_1     <= '0;
      skip_2     <= '0;
    end else if (flush) begin
      count      <= '0;
      grant_1    <= 1'b0;
      grant_2    <= 1'b0;
      if (redirect) begin
        head_pc    <= redirect_pc;
        fetch_addr <= redirect_pc[12:2];
        first_skip <= redirect_pc[1:0];
      end
    end else begin
      count   <= base + {2'd0, in_count};
      head_pc <= head_pc + {9'd0, consume};
      grant_1 <= fq_req & fq_gnt;
      grant_2 <= grant_1;
      skip_1  <= (fq_req & fq_gnt) ? first_skip : 2'd0;
      skip_2  <= skip_1;
      if (fq_req & fq_gnt) begin
        fetch_addr <= fetch_addr + 11'd1;
        first_skip <= 2'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      window_bytes[8*k +: 8]       = queue_byte[k];
      window_predecode[10*k +: 10] = queue_pd[k];
    end
  end

  assign window_count = (count > 5'd8) ? 4'd8 : count[3:0];
  assign window_pc    = head_pc;

endmodule
