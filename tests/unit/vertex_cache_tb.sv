// Unit testbench of vertex_cache behind its own clock gate
//
// A beat script drives the input; a reference of the framing and assembly
// rules turns the same script into the queue entries that the clipper
// stand-in must receive. Stand-ins for the lanes and the clipper answer with
// random delays, and the clipper checks every entry it reads from the cache
// against the vertex that the script gave for that index.
module vertex_cache_tb;

  localparam int WATCHDOG = 600000;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_ENTRIES = 16384;
  localparam logic [319:0] ENTRY_MASK = {10{32'h5A5A_C3C3}};

  logic clk;
  logic rst;
  logic gclk;
  logic enable;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  logic         vin_valid;
  logic         vin_ready;
  logic         vin_first;
  logic [127:0] vin_data;
  logic         miss_valid;
  logic         miss_ready;
  logic [5:0]   miss_slot;
  logic [319:0] miss_vertex;
  logic         wr_valid;
  logic [5:0]   wr_slot;
  logic [319:0] wr_entry;
  logic         tri_valid;
  logic         tri_ready;
  logic [17:0]  tri_slots;
  logic         tri_live;
  logic         tri_draw_end;
  logic         tri_done;
  logic         cache_rd_en;
  logic [5:0]   cache_rd_slot;
  logic [319:0] cache_rd_entry;
  logic         state_wait;
  logic         state_switch;
  logic         busy;
  logic         empty;
  logic         input_empty;

  // the unit gate as the top level builds it
  assign enable = busy | wr_valid | tri_done | cache_rd_en | state_switch | rst;

  clock_gate u_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (1'b0),
    .gclk    (gclk)
  );

  vertex_cache dut (
    .clk            (clk),
    .gclk           (gclk),
    .rst            (rst),
    .vin_valid      (vin_valid),
    .vin_ready      (vin_ready),
    .vin_first      (vin_first),
    .vin_data       (vin_data),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_slot      (miss_slot),
    .miss_vertex    (miss_vertex),
    .wr_valid       (wr_valid),
    .wr_slot        (wr_slot),
    .wr_entry       (wr_entry),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready),
    .tri_slots      (tri_slots),
    .tri_live       (tri_live),
    .tri_draw_end   (tri_draw_end),
    .tri_done       (tri_done),
    .cache_rd_en    (cache_rd_en),
    .cache_rd_slot  (cache_rd_slot),
    .cache_rd_entry (cache_rd_entry),
    .state_wait     (state_wait),
    .state_switch   (state_switch),
    .busy           (busy),
    .empty          (empty),
    .input_empty    (input_empty)
  );

  int passed = 0;
  int failed = 0;
  int errors = 0;
  int cycle = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("pass %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  task automatic error(input string what);
    if (errors < 20)
      $display("cycle %0d: %s", cycle, what);
    errors++;
  endtask

  // ---------------------------------------------------------------------
  // Beat script and reference of framing and assembly

  logic [128:0] script_beat [MAX_BEATS];
  int           script_idle [MAX_BEATS];
  bit           script_pause [MAX_BEATS];
  int           script_length = 0;
  int           draw = 0;

  int           model_phase = 0;
  logic [127:0] model_beats [3];
  int           model_assembly = 0;
  logic [319:0] model_vertices [3];
  bit           model_synchronised = 1'b0;
  bit           model_open = 1'b0;
  int           model_dropped = 0;

  bit           expect_live [MAX_ENTRIES];
  bit           expect_end [MAX_ENTRIES];
  logic [319:0] expect_vertex [MAX_ENTRIES][3];
  int           expect_count = 0;

  function automatic logic [31:0] mix(input int a, input int b);
    logic [31:0] x;
    x = 32'(a) * 32'h9E37_79B1 + 32'(b) * 32'h85EB_CA77;
    x = x ^ (x >> 15);
    x = x * 32'hC2B2_AE3D;
    return x ^ (x >> 13);
  endfunction

  // vertex data of an index in a draw; repeats in a draw carry the same data
  function automatic logic [319:0] vertex_bits(input int draw_number, input int index);
    logic [319:0] bits;
    for (int w = 0; w < 10; w++)
      bits[32*w +: 32] = mix(draw_number * 65536 + index, w);
    return bits;
  endfunction

  task automatic model_end_open_draw();
    expect_live[expect_count] = 1'b0;
    expect_end[expect_count] = 1'b1;
    expect_count++;
    model_assembly = 0;
    model_open = 1'b0;
  endtask

  task automatic model_vertex(input logic [319:0] vertex, input bit draw_end);
    model_vertices[model_assembly] = vertex;
    model_assembly++;
    model_open = ~draw_end;
    if (draw_end || model_assembly == 3) begin
      expect_live[expect_count] = (model_assembly == 3);
      expect_end[expect_count] = draw_end;
      for (int k = 0; k < 3; k++)
        expect_vertex[expect_count][k] = model_vertices[k];
      expect_count++;
      model_assembly = 0;
    end
  endtask

  // A vertex that starts a draw acts at its beat 0: it ends an open draw
  // with a bare end entry, and it ends the wait after a reset, in which
  // whole vertices are dropped.
  task automatic model_beat(input logic first, input logic [127:0] data);
    if (first) begin
      model_phase = 0;
      if (!(model_synchronised | data[17] | data[18])) begin
        model_dropped++;
        return;
      end
      model_synchronised = 1'b1;
      if ((data[17] | data[18]) && model_open)
        model_end_open_draw();
      model_beats[0] = data;
      model_phase = 1;
    end else if (model_phase != 0) begin
      model_beats[model_phase] = data;
      model_phase++;
      if (model_phase == 3) begin
        model_phase = 0;
        model_vertex({model_beats[2][95:0], model_beats[1], model_beats[0][127:32]}, model_beats[0][16]);
      end
    end
  endtask

  task automatic model_reset();
    model_phase = 0;
    model_assembly = 0;
    model_synchronised = 1'b0;
    model_open = 1'b0;
  endtask

  task automatic add_beat(input logic first, input logic [127:0] data, input int idle = 0, input bit pause = 1'b0);
    script_beat[script_length] = {first, data};
    script_idle[script_length] = idle;
    script_pause[script_length] = pause;
    script_length++;
    model_beat(first, data);
  endtask

  function automatic logic [127:0] beat0(input int index, input bit draw_end, input bit new_state,
                                         input bit draw_start = 1'b0);
    logic [319:0] v;
    v = vertex_bits(draw, index);
    return {v[95:0], 13'($urandom()), draw_start, new_state, draw_end, 16'(index)};
  endfunction

  // draw_start is 1 or 0 as given, else set on the first vertex of a draw.
  // A start that ends an open draw moves on to the next draw's data.
  task automatic add_vertex(input int index, input bit draw_end = 1'b0, input bit new_state = 1'b0, input int idle = 0,
                            input int draw_start = -1);
    logic [319:0] v;
    bit start;
    start = (draw_start < 0) ? ~model_open : draw_start[0];
    if ((start | new_state) & model_open)
      draw++;
    v = vertex_bits(draw, index);
    add_beat(1'b1, beat0(index, draw_end, new_state, start), idle);
    add_beat(1'b0, v[223:96]);
    add_beat(1'b0, {32'($urandom()), v[319:224]});
    if (draw_end)
      draw++;
  endtask

  task automatic add_triangle(input int a, input int b, input int c, input bit draw_end = 1'b0);
    add_vertex(a);
    add_vertex(b);
    add_vertex(c, draw_end);
  endtask

  // ---------------------------------------------------------------------
  // Input source, driven at the falling edge

  int  sent = 0;
  int  idle_count = 0;
  bit  source_fire = 1'b0;
  bit  paused = 1'b0;
  bit  release_pause = 1'b0;
  bit  new_state_held = 1'b0;
  int  source_gap_percent = 0;

  bit rst_before = 1'b0;

  always @(negedge clk) begin
    if (rst & rst_before & (vin_ready !== 1'b0))
      error("vin_ready high during reset");
    rst_before = rst;
    if (source_fire) begin
      if (new_state_held)
        error("beat accepted while a new_state vertex waits for the switch");
      if (script_beat[sent][128] & script_beat[sent][17])
        new_state_held = 1'b1;
      sent++;
      idle_count = 0;
    end
    if (state_switch === 1'b1)
      new_state_held = 1'b0;
    if (sent < script_length && script_pause[sent] && release_pause)
      script_pause[sent] = 1'b0;
    if (sent < script_length && script_pause[sent]) begin
      paused = 1'b1;
      vin_valid = 1'b0;
    end else if (sent < script_length && (vin_valid || (idle_count >= script_idle[sent] && $urandom_range(99) >= source_gap_percent))) begin
      vin_valid = 1'b1;
      vin_first = script_beat[sent][128];
      vin_data = script_beat[sent][127:0];
    end else begin
      vin_valid = 1'b0;
      idle_count++;
    end
    source_fire = vin_valid & (vin_ready === 1'b1);
  end

  // ---------------------------------------------------------------------
  // Lanes stand-in: takes misses, writes each one back after a delay, in
  // any order

  bit           lane_busy [64];
  logic [5:0]   lane_slot [64];
  logic [319:0] lane_entry [64];
  int           lane_due [64];
  int           lanes_open = 0;
  int           latency_min = 4;
  int           latency_max = 20;
  int           latency_next = 0;
  int           miss_ready_percent = 100;
  int           misses = 0;
  bit           miss_fire = 1'b0;
  bit           written [64];
  bit           in_lanes [64];
  bit           miss_seen = 1'b0;
  logic [5:0]   fire_slot;
  logic [319:0] fire_vertex;

  always @(negedge clk) begin
    wr_valid = 1'b0;
    if (rst) begin
      for (int i = 0; i < 64; i++) begin
        lane_busy[i] = 1'b0;
        in_lanes[i] = 1'b0;
      end
      lanes_open = 0;
      miss_fire = 1'b0;
      miss_seen = 1'b0;
    end else begin
      if (miss_valid === 1'b1 && !miss_seen) begin
        if (in_lanes[miss_slot])
          error($sformatf("miss takes slot %0d while its previous result is still in the lanes", miss_slot));
        written[miss_slot] = 1'b0;
        in_lanes[miss_slot] = 1'b1;
        miss_seen = 1'b1;
      end
      if (miss_fire) begin
        for (int i = 0; i < 64; i++) begin
          if (!lane_busy[i] && miss_fire) begin
            lane_busy[i] = 1'b1;
            lane_slot[i] = fire_slot;
            lane_entry[i] = fire_vertex ^ ENTRY_MASK;
            lane_due[i] = cycle + ((latency_next != 0) ? latency_next : $urandom_range(latency_max, latency_min));
            miss_fire = 1'b0;
          end
        end
        latency_next = 0;
        lanes_open++;
        misses++;
        miss_seen = 1'b0;
      end
      for (int i = 0; i < 64; i++) begin
        if (lane_busy[i] && lane_due[i] <= cycle && !wr_valid) begin
          wr_valid = 1'b1;
          wr_slot = lane_slot[i];
          wr_entry = lane_entry[i];
          written[wr_slot] = 1'b1;
          in_lanes[wr_slot] = 1'b0;
          lane_busy[i] = 1'b0;
          lanes_open--;
        end
      end
    end
    miss_ready = $urandom_range(99) < miss_ready_percent;
    miss_fire = (miss_valid === 1'b1) & miss_ready & ~rst;
    fire_slot = miss_slot;
    fire_vertex = miss_vertex;
  end

  // ---------------------------------------------------------------------
  // Clipper stand-in: takes entries, reads their slots, then sends tri_done

  int           taken = 0;
  int           current = 0;
  int           clip_state = 0;
  int           read_index = 0;
  bit           read_pending = 1'b0;
  int           read_word = 0;
  int           done_delay = 0;
  int           done_delay_max = 6;
  int           tri_ready_percent = 100;
  bit           take_fire = 1'b0;
  logic [17:0]  current_slots;
  logic [17:0]  take_slots;
  logic         take_live;
  logic         take_end;

  always @(negedge clk) begin
    cache_rd_en = 1'b0;
    tri_done = 1'b0;
    if (rst) begin
      clip_state = 0;
      read_pending = 1'b0;
      take_fire = 1'b0;
    end else begin
      if (read_pending) begin
        if (cache_rd_entry !== (expect_vertex[current][read_word] ^ ENTRY_MASK))
          error($sformatf("entry %0d vertex %0d: slot %0d holds the wrong vertex", current, read_word, current_slots[6*read_word +: 6]));
        read_pending = 1'b0;
      end
      if (take_fire) begin
        if (taken >= expect_count) begin
          error("queue entry beyond the expected ones");
        end else begin
          if (take_live !== expect_live[taken] || take_end !== expect_end[taken])
            error($sformatf("entry %0d: live %b draw_end %b, expected %b %b", taken, take_live, take_end, expect_live[taken], expect_end[taken]));
          if (take_live === 1'b1) begin
            for (int k = 0; k < 3; k++) begin
              if (!written[take_slots[6*k +: 6]])
                error($sformatf("entry %0d offered before slot %0d was written", taken, take_slots[6*k +: 6]));
            end
          end
        end
        current = taken;
        current_slots = take_slots;
        taken++;
        read_index = 0;
        done_delay = $urandom_range(done_delay_max);
        clip_state = (take_live === 1'b1) ? 1 : 2;
      end
      if (clip_state == 1) begin
        cache_rd_en = 1'b1;
        cache_rd_slot = current_slots[6*read_index +: 6];
        read_pending = 1'b1;
        read_word = read_index;
        read_index++;
        if (read_index == 3)
          clip_state = 2;
      end else if (clip_state == 2) begin
        if (done_delay == 0) begin
          tri_done = 1'b1;
          clip_state = 0;
        end else begin
          done_delay--;
        end
      end
    end
    tri_ready = (clip_state == 0) && ($urandom_range(99) < tri_ready_percent);
    take_fire = (tri_valid === 1'b1) & tri_ready & ~rst;
    take_slots = tri_slots;
    take_live = tri_live;
    take_end = tri_draw_end;
  end

  // ---------------------------------------------------------------------
  // Control stand-in: switches banks when a new_state vertex waits and the
  // units are empty

  int  switch_delay = 0;
  int  switch_wait = 0;
  int  switches = 0;

  always @(negedge clk) begin
    state_switch = 1'b0;
    if (!rst && state_wait === 1'b1 && empty === 1'b1) begin
      if (switch_wait >= switch_delay) begin
        state_switch = 1'b1;
        switches++;
        switch_wait = 0;
      end else begin
        switch_wait++;
      end
    end
  end

  // cycle count and gated-clock edges
  int gclk_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("FAIL watchdog after %0d cycles", cycle);
      failed++;
      finish();
    end
  end

  always @(posedge gclk)
    gclk_edges++;

  // most slots held (pending or referenced) when a miss takes one
  int held_max = 0;

  always @(negedge clk) begin
    if (dut.commit & dut.allocate)
      held_max = ($countones(dut.pending | dut.referenced_now) > held_max) ? $countones(dut.pending | dut.referenced_now) : held_max;
  end

  // ---------------------------------------------------------------------
  // input_empty against the accepted beats
  // Judged half a cycle after the falling edge, once the source and the
  // control stand-in have driven the next edge's inputs.

  int  input_position = 0;
  bit  input_held = 1'b0;
  int  held_samples = 0;
  int  held_wrong = 0;
  int  partial_samples = 0;
  int  partial_wrong = 0;

  always @(negedge clk) begin
    bit fire;
    #0.5;
    if (input_position != 0 && input_held) begin
      held_samples++;
      if (input_empty !== 1'b0)
        held_wrong++;
    end else if (input_position != 0) begin
      partial_samples++;
      if (input_empty !== 1'b0)
        partial_wrong++;
    end
    fire = vin_valid & (vin_ready === 1'b1) & ~rst;
    if (rst) begin
      input_position = 0;
      input_held = 1'b0;
    end else if (fire && vin_first) begin
      input_position = 1;
      input_held = vin_data[17];
    end else if (fire && input_position != 0) begin
      input_position = (input_position + 1) % 3;
    end
    if (state_switch === 1'b1)
      input_held = 1'b0;
  end

  // ---------------------------------------------------------------------
  // Phases

  // Runs the script to its end and waits for every expected entry.
  task automatic run_phase(input string name, input int limit = 100000);
    int start;
    start = cycle;
    while ((sent < script_length || taken < expect_count || lanes_open != 0 || clip_state != 0) && cycle - start < limit)
      @(negedge clk);
    repeat (8) @(negedge clk);
    check(sent == script_length && taken == expect_count && errors == 0,
          $sformatf("%s: %0d beats, %0d entries, %0d misses, %0d errors", name, sent, taken, misses, errors));
  endtask

  task automatic check_quiet(input string name);
    int edges;
    repeat (4) @(negedge clk);
    edges = gclk_edges;
    repeat (20) @(negedge clk);
    check(empty === 1'b1 && busy === 1'b0 && gclk_edges == edges, $sformatf("%s: empty, not busy, gated clock stopped", name));
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    rst = 1'b1;
    repeat (length) @(negedge clk);
    rst = 1'b0;
  endtask

  int misses_before;
  int switches_before;
  int dropped_before;
  int ended_by_start;
  int expect_at_reset;
  int rows;
  int index;
  int vertices_in_draw;

  initial begin
    rst = 1'b1;
    vin_valid = 1'b0;
    vin_first = 1'b0;
    vin_data = '0;
    miss_ready = 1'b0;
    wr_valid = 1'b0;
    tri_ready = 1'b0;
    tri_done = 1'b0;
    cache_rd_en = 1'b0;
    cache_rd_slot = '0;
    state_switch = 1'b0;
    for (int i = 0; i < 64; i++)
      written[i] = 1'b0;
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    check(vin_ready === 1'b1 && empty === 1'b1 && busy === 1'b0, "idle and ready after reset");

    // after reset, whole vertices are dropped until one starts a draw
    misses_before = misses;
    add_vertex(30, 1'b0, 1'b0, 0, 0);
    add_vertex(31, 1'b1, 1'b0, 0, 0);
    add_vertex(32, 1'b0, 1'b0, 0, 0);
    add_triangle(0, 1, 2, 1'b1);
    run_phase("vertices before the first draw start");
    check(misses - misses_before == 3 && expect_count == 1 && model_dropped == 3,
          $sformatf("first draw start: %0d misses, %0d entries, %0d vertices dropped", misses - misses_before,
                    expect_count, model_dropped));
    check_quiet("first draw start");

    // hits and misses in one draw
    misses_before = misses;
    add_triangle(0, 1, 2);
    add_triangle(2, 1, 3);
    add_triangle(3, 1, 4, 1'b1);
    run_phase("hit and miss");
    check(misses - misses_before == 5, $sformatf("hit and miss: %0d misses for 5 indices", misses - misses_before));
    check_quiet("hit and miss");

    // (63, 0, 64) after 64 misses, with the clipper slow to release
    misses_before = misses;
    done_delay_max = 30;
    tri_ready_percent = 40;
    for (int i = 0; i < 64; i++)
      add_vertex(i);
    add_vertex(0);
    add_vertex(64, 1'b1);
    run_phase("triangle (63, 0, 64) after 64 misses");
    check(misses - misses_before == 65, $sformatf("(63, 0, 64): %0d misses, index 0 hit", misses - misses_before));
    check_quiet("(63, 0, 64)");
    done_delay_max = 6;
    tri_ready_percent = 100;

    // 64-column grid mesh, six rows of quads
    misses_before = misses;
    rows = 6;
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < 64; c++) begin
        add_triangle(r * 65 + c, r * 65 + c + 1, (r + 1) * 65 + c);
        add_triangle((r + 1) * 65 + c, r * 65 + c + 1, (r + 1) * 65 + c + 1, (r == rows - 1) && (c == 63));
      end
    end
    run_phase("64-column grid mesh", 200000);
    check(misses - misses_before < 6 * 64 * 6, $sformatf("grid mesh: %0d misses for %0d vertices", misses - misses_before, 6 * 64 * 6));
    check_quiet("grid mesh");

    // hits on slots still in the lanes
    misses_before = misses;
    latency_min = 60;
    latency_max = 90;
    add_triangle(10, 11, 12);
    add_triangle(12, 11, 13);
    add_triangle(12, 13, 14);
    add_triangle(14, 13, 15);
    add_triangle(10, 15, 14, 1'b1);
    run_phase("hits on pending slots");
    check(misses - misses_before == 6, $sformatf("pending hits: %0d misses for 6 indices", misses - misses_before));
    latency_min = 4;
    latency_max = 20;

    // draw_end invalidates the tags, and ends a partial triangle
    misses_before = misses;
    add_triangle(5, 6, 7, 1'b1);
    add_triangle(5, 6, 7, 1'b1);
    add_triangle(1, 2, 3);
    add_vertex(4);
    add_vertex(5, 1'b1);
    add_vertex(8, 1'b1);
    add_triangle(8, 9, 8, 1'b1);
    run_phase("draw_end invalidation and partial triangles");
    check(misses - misses_before == 12, $sformatf("draw_end: %0d misses (the partial's draw_end vertex is never sent)", misses - misses_before));
    check_quiet("draw_end");

    // a dropped partial leaves its slot pending; the head wraps past it
    misses_before = misses;
    latency_next = 3000;
    add_vertex(100);
    add_vertex(101, 1'b1);
    for (int i = 0; i < 70; i++)
      add_vertex(i, i == 68);
    run_phase("pending slot of a dropped partial skipped at the wrap", 20000);
    check(misses - misses_before == 71, $sformatf("dropped partial: %0d misses", misses - misses_before));
    check_quiet("dropped partial");

    // a start while a draw is open ends it: the partial triangle goes, a bare
    // end entry follows, and the tags are forgotten, so indices of the open
    // draw miss again with the next draw's data
    misses_before = misses;
    add_triangle(0, 1, 2);
    add_vertex(3);
    add_vertex(0, 1'b0, 1'b0, 0, 1);
    add_vertex(1);
    add_vertex(4, 1'b1);
    run_phase("draw start with one vertex of a triangle open");
    check(misses - misses_before == 7, $sformatf("start ends an open draw: %0d misses", misses - misses_before));
    check_quiet("start ends an open draw");

    misses_before = misses;
    switches_before = switches;
    switch_delay = 15;
    add_triangle(5, 6, 7);
    add_vertex(8);
    add_vertex(9);
    add_vertex(5, 1'b0, 1'b1, 0, 0);
    add_vertex(8);
    add_vertex(10, 1'b1);
    run_phase("new_state with two vertices of a triangle open");
    check(misses - misses_before == 8 && switches - switches_before == 1,
          $sformatf("new_state ends an open draw: %0d misses, %0d switch", misses - misses_before,
                    switches - switches_before));
    switch_delay = 0;
    check_quiet("new_state ends an open draw");

    // framing: beats before vin_first, and vin_first in mid-vertex
    add_beat(1'b0, 128'h1111);
    add_beat(1'b0, 128'h2222);
    add_vertex(20);
    add_beat(1'b1, beat0(99, 1'b1, 1'b0));
    add_beat(1'b1, beat0(98, 1'b1, 1'b0));
    add_beat(1'b0, 128'h3333);
    add_vertex(21);
    add_beat(1'b1, beat0(97, 1'b1, 1'b0));
    add_beat(1'b0, 128'h4444);
    add_beat(1'b0, 128'h5555, 3);
    add_beat(1'b0, 128'h6666);
    add_vertex(22, 1'b1);
    run_phase("framing after mid-vertex drops");
    check_quiet("framing");

    // new_state waits for the switch; the switch waits for empty units
    latency_min = 30;
    latency_max = 40;
    switch_delay = 25;
    switches_before = switches;
    add_triangle(1, 2, 3, 1'b1);
    add_vertex(1, 1'b0, 1'b1);
    add_vertex(2);
    add_vertex(3, 1'b1);
    run_phase("new_state hold");
    check(switches - switches_before == 1, $sformatf("new_state: %0d switch", switches - switches_before));
    switch_delay = 0;
    latency_min = 4;
    latency_max = 20;
    check_quiet("new_state");

    // core reset in mid-traffic: the clipper stalls, the lanes hold misses,
    // and the source holds beat 2 of a vertex through the reset
    tri_ready_percent = 0;
    latency_min = 40;
    latency_max = 60;
    for (int t = 0; t < 4; t++)
      add_triangle(3 * t, 3 * t + 1, 3 * t + 2);
    add_vertex(40);
    add_beat(1'b1, beat0(41, 1'b0, 1'b0));
    add_beat(1'b0, 128'h7777);
    model_reset();
    expect_at_reset = expect_count;
    add_beat(1'b0, 128'h8888, 0, 1'b1);
    while (!paused)
      @(negedge clk);
    repeat (20) @(negedge clk);
    check(dut.queue_count == 4 && dut.outstanding != 0 && vin_valid === 1'b0, "reset setup: queue full, misses in the lanes, source paused in mid-vertex");
    rst = 1'b1;
    @(negedge clk);
    release_pause = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    release_pause = 1'b0;
    paused = 1'b0;
    taken = expect_at_reset;
    for (int i = 0; i < 64; i++)
      written[i] = 1'b0;
    tri_ready_percent = 100;
    latency_min = 4;
    latency_max = 20;
    dropped_before = model_dropped;
    add_vertex(54, 1'b0, 1'b0, 0, 0);
    add_vertex(55, 1'b1, 1'b0, 0, 0);
    add_triangle(50, 51, 52);
    add_triangle(52, 51, 53, 1'b1);
    run_phase("reset in mid-traffic, vertices until a draw start dropped, then a draw");
    check(model_dropped - dropped_before == 2, $sformatf("after reset: %0d vertices dropped", model_dropped - dropped_before));
    check_quiet("after reset");

    // random traffic with stalls everywhere
    misses_before = misses;
    source_gap_percent = 20;
    miss_ready_percent = 50;
    tri_ready_percent = 50;
    done_delay_max = 12;
    latency_min = 3;
    latency_max = 50;
    vertices_in_draw = 0;
    ended_by_start = 0;
    for (int v = 0; v < 6000; v++) begin
      bit draw_end;
      bit new_state;
      int start;
      draw_end = ($urandom_range(99) < 2) || (v == 5999);
      new_state = (vertices_in_draw == 0) && ($urandom_range(99) < 30);
      index = (v / 2 + $urandom_range(90)) % 65536;

      // now and then a start or a new_state ends the open draw
      start = -1;
      if (vertices_in_draw > 0 && $urandom_range(199) < 2)
        start = 1;
      else if (vertices_in_draw > 0 && $urandom_range(199) == 0)
        new_state = 1'b1;
      if ((start == 1 || new_state) && vertices_in_draw > 0)
        ended_by_start++;
      if ($urandom_range(99) < 3) begin
        add_beat(1'b0, 128'(v));
      end
      if ($urandom_range(99) < 3) begin
        add_beat(1'b1, beat0(index, 1'b0, 1'b0));
        add_beat(1'b0, 128'(v));
      end
      add_vertex(index, draw_end, new_state, 0, start);
      vertices_in_draw = draw_end ? 0 : vertices_in_draw + 1;
      if (start == 1 || new_state)
        vertices_in_draw = draw_end ? 0 : 1;
    end
    $display("random traffic: %0d beats scripted, %0d open draws ended by a start", script_length, ended_by_start);
    run_phase("random traffic", 300000);
    $display("random traffic: %0d misses, %0d switches, at most %0d slots held at a miss", misses - misses_before, switches, held_max);
    check_quiet("random traffic");

    check(held_samples > 0 && held_wrong == 0,
          $sformatf("input_empty 0 while a new_state beat waits: %0d wrong of %0d cycles", held_wrong, held_samples));
    check(partial_samples > 0 && partial_wrong == 0,
          $sformatf("input_empty 0 while a vertex is partly received: %0d wrong of %0d cycles", partial_wrong,
                    partial_samples));

    finish();
  end

endmodule
