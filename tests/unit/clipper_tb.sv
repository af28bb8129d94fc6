// Unit testbench of clipper, driven by tests/cases/clipper.hex
module clipper_tb #(
  parameter int LANES = 2
);

  localparam int MAX_WORDS = 8192;
  localparam int WATCHDOG = 1000000;
  localparam int LANE_LATENCY = 5;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    rst = 1'b1;
    forever #1 clk = ~clk;
  end

  logic                tri_valid;
  logic                tri_ready;
  logic [17:0]         tri_slots;
  logic                tri_live;
  logic                tri_draw_end;
  logic                tri_done;
  logic                cache_rd_en;
  logic [5:0]          cache_rd_slot;
  logic [319:0]        cache_rd_entry;
  logic                lane_req;
  logic                lane_grant;
  logic                lane_op_valid;
  logic [32*LANES-1:0] lane_a;
  logic [32*LANES-1:0] lane_b;
  logic [32*LANES-1:0] lane_c;
  logic                lane_res_valid;
  logic [32*LANES-1:0] lane_res;
  logic [1:0]          plane_enable;
  logic                vp_valid;
  logic                vp_ready;
  logic [226:0]        vp_vertex;
  logic                busy;
  logic                empty;
  logic                nonfinite_reject;

  clipper #(.LANES(LANES)) dut (.*);

  // A triangle takes at least three cache reads in the loader, so two
  // rejection pulses never come in consecutive cycles.
  logic nonfinite_last;

  always @(posedge clk) begin
    nonfinite_last <= nonfinite_reject & ~rst;
    if (nonfinite_reject & nonfinite_last) begin
      check(1'b0, "nonfinite_reject high in two consecutive cycles");
    end
  end

  int passed;
  int failed;
  int cycle;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  // Reference FMA of the lanes: exact a*b + c, one rounding to nearest
  // even, denormal inputs as zero, tiny results flushed.
  function automatic logic [31:0] ref_fma(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic        sa, sb, sc, sp;
    logic [7:0]  ea, eb, ec;
    logic        za, zb, zc, ia, ib, ic, na, nb, nc;
    logic [47:0] product;
    logic [511:0] p_mag, c_mag, total;
    logic        total_sign;
    int          pe, ce, low, top, shift, biased;
    logic [511:0] q, rem, half;
    sa = a[31];
    sb = b[31];
    sc = c[31];
    ea = a[30:23];
    eb = b[30:23];
    ec = c[30:23];
    za = ea == 0;
    zb = eb == 0;
    zc = ec == 0;
    ia = ea == 8'hff && a[22:0] == 0;
    ib = eb == 8'hff && b[22:0] == 0;
    ic = ec == 8'hff && c[22:0] == 0;
    na = ea == 8'hff && a[22:0] != 0;
    nb = eb == 8'hff && b[22:0] != 0;
    nc = ec == 8'hff && c[22:0] != 0;
    sp = sa ^ sb;
    if (na || nb || nc) return 32'h7fc00000;
    if ((ia || ib) && (za || zb)) return 32'h7fc00000;
    if (ia || ib) begin
      if (ic && sc != sp) return 32'h7fc00000;
      return {sp, 31'h7f800000};
    end
    if (ic) return {sc, 31'h7f800000};
    if (za || zb) begin
      if (zc) return {sp & sc, 31'd0};
      return c;
    end
    product = {1'b1, a[22:0]} * {1'b1, b[22:0]};
    pe = int'(ea) + int'(eb) - 300;
    ce = int'(ec) - 150;
    if (zc) begin
      low = pe;
      total = 512'(product);
      total_sign = sp;
    end else begin
      low = pe < ce ? pe : ce;
      p_mag = 512'(product) << (pe - low);
      c_mag = 512'({1'b1, c[22:0]}) << (ce - low);
      if (sp == sc) begin
        total = p_mag + c_mag;
        total_sign = sp;
      end else if (p_mag >= c_mag) begin
        total = p_mag - c_mag;
        total_sign = sp;
      end else begin
        total = c_mag - p_mag;
        total_sign = sc;
      end
    end
    if (total == 0) return 32'd0;
    top = 0;
    for (int i = 0; i < 512; i++) begin
      if (total[i]) top = i;
    end
    if (top > 23) begin
      shift = top - 23;
      q = total >> shift;
      rem = total & ((512'd1 << shift) - 1);
      half = 512'd1 << (shift - 1);
      if (rem > half || (rem == half && q[0])) q = q + 1;
      if (q[24]) begin
        q = q >> 1;
        shift++;
      end
    end else begin
      shift = top - 23;
      q = total << (23 - top);
    end
    biased = low + shift + 150;
    if (biased <= 0) return {total_sign, 31'd0};
    if (biased >= 255) return {total_sign, 31'h7f800000};
    return {total_sign, 8'(biased), q[22:0]};
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // ---------------------------------------------------------------------
  // cache stub: read data in the cycle after the read, held otherwise

  logic [319:0] cache_mem [64];

  always @(posedge clk) begin
    if (cache_rd_en) begin
      cache_rd_entry <= cache_mem[cache_rd_slot];
    end
  end

  // ---------------------------------------------------------------------
  // lanes and their sequencer

  int grant_max;
  int grant_wait;
  int in_lanes;
  logic                pipe_valid [LANE_LATENCY];
  logic [32*LANES-1:0] pipe_result [LANE_LATENCY];
  logic                lane_req_q;

  assign lane_res_valid = pipe_valid[LANE_LATENCY-1];
  assign lane_res = pipe_result[LANE_LATENCY-1];

  always @(posedge clk) begin
    if (rst) begin
      lane_grant <= 1'b0;
      grant_wait <= 0;
      lane_req_q <= 1'b0;
      in_lanes <= 0;
      for (int i = 0; i < LANE_LATENCY; i++) begin
        pipe_valid[i] <= 1'b0;
      end
    end else begin
      lane_req_q <= lane_req;
      if (!lane_req) begin
        lane_grant <= 1'b0;
        grant_wait <= $urandom_range(grant_max);
      end else if (grant_wait == 0) begin
        lane_grant <= 1'b1;
      end else begin
        grant_wait <= grant_wait - 1;
      end

      for (int i = 1; i < LANE_LATENCY; i++) begin
        pipe_valid[i] <= pipe_valid[i-1];
        pipe_result[i] <= pipe_result[i-1];
      end
      pipe_valid[0] <= lane_op_valid;
      for (int i = 0; i < LANES; i++) begin
        pipe_result[0][32*i +: 32] <= ref_fma(lane_a[32*i +: 32], lane_b[32*i +: 32], lane_c[32*i +: 32]);
      end
      in_lanes <= in_lanes + int'(lane_op_valid) - int'(lane_res_valid);

      if (lane_op_valid && !lane_grant) begin
        check(1'b0, "operands on the lanes without a grant");
      end
      if (lane_req_q && !lane_req && in_lanes != 0) begin
        check(1'b0, $sformatf("lane_req dropped with %0d results to come", in_lanes));
      end
    end
  end

  // ---------------------------------------------------------------------
  // output side

  logic [335:0] words [MAX_WORDS];
  logic [226:0] expected [MAX_WORDS];
  int expected_count;
  int received;
  int ready_percent;
  logic [226:0] held_vertex;
  logic         held;

  always @(negedge clk) begin
    vp_ready = $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    if (rst) begin
      received <= 0;
      held <= 1'b0;
    end else begin
      if (held && (!vp_valid || vp_vertex !== held_vertex)) begin
        check(1'b0, "vp_vertex changed or vp_valid fell before the handshake");
      end
      held <= vp_valid && !vp_ready;
      held_vertex <= vp_vertex;
      if (vp_valid && vp_ready) begin
        if (received >= expected_count) begin
          check(1'b0, $sformatf("extra vertex %h", vp_vertex));
        end else begin
          check(vp_vertex === expected[received],
                $sformatf("vertex %0d: got %h expected %h", received, vp_vertex, expected[received]));
        end
        received <= received + 1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // queue entries and tri_done

  int taken;
  int done;

  always @(posedge clk) begin
    if (rst) begin
      taken <= 0;
      done <= 0;
    end else begin
      if (tri_valid && tri_ready) begin
        if (done != taken) begin
          check(1'b0, "entry taken before tri_done of the one before");
        end
        taken <= taken + 1;
      end
      if (tri_done) begin
        if (done >= taken) begin
          check(1'b0, "tri_done without an entry");
        end
        done <= done + 1;
      end
    end
  end

  int window_name;
  int window_bound;
  int window_target;
  int window_start;

  always @(posedge clk) begin
    if (!rst && window_target != 0 && vp_valid && vp_ready && received + 1 == window_target) begin
      check(cycle - window_start <= window_bound,
            $sformatf("window %0d took %0d cycles, bound %0d", window_name, cycle - window_start, window_bound));
      $display("window %0d: %0d cycles from the first acceptance to the last output", window_name,
               cycle - window_start);
    end
  end

  task automatic take(input logic [17:0] slots, input logic live, input logic draw_end, output int accepted_at);
    logic ready_seen;
    tri_valid = 1'b1;
    tri_slots = slots;
    tri_live = live;
    tri_draw_end = draw_end;
    do begin
      ready_seen = tri_ready;
      @(negedge clk);
    end while (!ready_seen);
    accepted_at = cycle - 1;
    tri_valid = 1'b0;
  endtask

  // expected outputs before word index
  function automatic int expected_before(input int index);
    int n;
    n = 0;
    for (int i = 0; i < index; i++) begin
      if (words[i][335:328] == 8'h03) begin
        n++;
      end
    end
    return n;
  endfunction

  initial begin
    int count;
    int index;
    int seed;
    int gap_percent;
    int accepted_at;
    int pending_window;
    logic [7:0] op;
    logic [21:0] fields;
    tri_valid = 1'b0;
    tri_slots = '0;
    tri_live = 1'b0;
    tri_draw_end = 1'b0;
    plane_enable = 2'd0;
    ready_percent = 100;
    gap_percent = 0;
    grant_max = 0;
    passed = 0;
    failed = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    expected_count = 0;
    window_target = 0;
    window_start = 0;
    window_bound = 0;
    window_name = 0;
    pending_window = 0;

    for (int i = 0; i < MAX_WORDS; i++) begin
      words[i] = {8'hff, 328'd0};
    end
    $readmemh("tests/cases/clipper.hex", words);
    count = 0;
    while (count < MAX_WORDS && words[count][335:328] != 8'hff) begin
      if (words[count][335:328] == 8'h03) begin
        expected[expected_count] = words[count][226:0];
        expected_count++;
      end
      count++;
    end
    check(count > 0 && count < MAX_WORDS, "vector file read");

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    index = 0;
    while (index < count) begin
      op = words[index][335:328];
      case (op)
        8'h01: begin
          fields = words[index][21:0];
          repeat ($urandom_range(99) < gap_percent ? $urandom_range(12) : 0) @(negedge clk);
          if (fields[21:20] != plane_enable) begin
            while (!empty) begin
              @(negedge clk);
            end
            plane_enable = fields[21:20];
          end
          if (fields[18]) begin
            for (int k = 0; k < 3; k++) begin
              cache_mem[fields[6*k +: 6]] = words[index+1+k][319:0];
            end
          end
          take(fields[17:0], fields[18], fields[19], accepted_at);
          if (pending_window != 0) begin
            window_start = accepted_at;
            pending_window = 0;
          end
          if (fields[18]) begin
            index += 3;
          end
        end
        8'h04: begin
          while (received != expected_before(index)) begin
            @(negedge clk);
          end
          ready_percent = int'(words[index][7:0]);
          gap_percent = int'(words[index][15:8]);
          grant_max = int'(words[index][23:16]);
        end
        8'h05: begin
          window_bound = int'(words[index][63:32]);
          window_name = int'(words[index][127:96]);
          window_target = expected_before(index) + int'(words[index][95:64]);
          pending_window = 1;
        end
        default: ;
      endcase
      index++;
    end

    while (received < expected_count) begin
      @(negedge clk);
    end
    repeat (100) @(negedge clk);
    check(received == expected_count, $sformatf("received %0d of %0d vertices", received, expected_count));
    check(done == taken, $sformatf("tri_done %0d times for %0d entries", done, taken));
    check(empty === 1'b1 && busy === 1'b0, "empty after the last output");
    check(lane_req === 1'b0, "lanes released at the end");
    $display("finished at cycle %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("FAIL watchdog after %0d cycles, %0d of %0d vertices", WATCHDOG, received, expected_count);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
