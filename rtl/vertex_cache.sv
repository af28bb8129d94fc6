// Post-transform vertex cache and triangle assembly
//
// Input beats pass through a two-entry skid buffer on the ungated clock and are
// framed into vertices by vin_first. The index of beat 0 is compared with 64
// tags in the next cycle. A miss takes the oldest slot at or after the
// allocation head that is neither pending (its result still in the lanes) nor
// referenced (in assembly, in the triangle queue or in the clipper), and hands
// the vertex to the lanes. Triangles wait in a four-entry queue until none of
// their slots is pending. After a reset, vertices are dropped until one starts
// a draw, and a vertex that starts a draw while one is open ends that draw
// first, so that assembly always resumes at a draw boundary.
module vertex_cache (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,

  input  logic         vin_valid,
  output logic         vin_ready,
  input  logic         vin_first,
  input  logic [127:0] vin_data,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [5:0]   miss_slot,
  output logic [319:0] miss_vertex,

  input  logic         wr_valid,
  input  logic [5:0]   wr_slot,
  input  logic [319:0] wr_entry,

  output logic         tri_valid,
  input  logic         tri_ready,
  output logic [17:0]  tri_slots,
  output logic         tri_live,
  output logic         tri_draw_end,
  input  logic         tri_done,

  input  logic         cache_rd_en,
  input  logic [5:0]   cache_rd_slot,
  output logic [319:0] cache_rd_entry,

  output logic         state_wait,
  input  logic         state_switch,

  output logic         busy,
  output logic         empty,
  output logic         input_empty
);

  localparam int SLOTS = 64;
  localparam int QUEUE_DEPTH = 4;

  // Misses in flight are capped so that the held-slot bound does not depend
  // on the depth of the lanes. The lanes hold far fewer, so the cap never
  // throttles the stream.
  localparam int MISS_LIMIT = 16;

  // beat 0 fields
  localparam int DRAW_END = 16;
  localparam int NEW_STATE = 17;
  localparam int DRAW_START = 18;

  function automatic logic [2:0] first8(input logic [7:0] bits);
    first8 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i])
        first8 = 3'(i);
    end
  endfunction

  // lowest set bit, as a find-first over eight groups of eight
  function automatic logic [5:0] first64(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_first [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_first[g] = first8(bits[8*g +: 8]);
    end
    group = first8(group_any);
    first64 = {group, group_first[group]};
  endfunction

  function automatic logic [63:0] slot_bit(input logic [5:0] slot);
    slot_bit = 64'd1 << slot;
  endfunction

  // ---------------------------------------------------------------------
  // Input skid buffer (ungated clock)

  logic [128:0] skid_beat [2];
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic [1:0]   skid_after_pop;
  logic         skid_ready;
  logic         hold;
  logic         hold_next;
  logic         accept;
  logic         push;
  logic         pop;

  // A new_state beat 0 closes the input until the banks switch, so beats 1
  // and 2 of that vertex stay with the source.
  // A beat written during reset is never counted, so the data registers
  // leave rst out of their enables.
  assign vin_ready = skid_ready & ~rst;
  assign accept = vin_valid & skid_ready;
  assign push = accept & ~rst;
  assign skid_after_pop = skid_count - 2'(pop);
  assign skid_count_next = skid_after_pop + 2'(push);
  assign hold_next = (hold & ~state_switch) | (push & vin_first & vin_data[NEW_STATE]);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      skid_ready <= 1'b0;
      hold <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_ready <= (skid_count_next < 2'd2) & ~hold_next;
      hold <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & (skid_after_pop == 2'd0))
      skid_beat[0] <= {vin_first, vin_data};
    else if (pop)
      skid_beat[0] <= skid_beat[1];
    if (accept & (skid_after_pop == 2'd1))
      skid_beat[1] <= {vin_first, vin_data};
  end

  // ---------------------------------------------------------------------
  // Vertex framing

  logic         head_valid;
  logic         head_first;
  logic [127:0] head_data;
  logic         can_start;
  logic         head_start;
  logic         skip_vertex;
  logic         close_draw;
  logic         resync;
  logic         draw_open;
  logic         take_first;
  logic         take_next;
  logic         drop_beat;
  logic         wait_state;

  logic [1:0]   expect_beat;
  logic         vertex_complete;
  logic [15:0]  vertex_index;
  logic         vertex_draw_end;
  logic [319:0] vertex_data;
  logic         state_wait_q;
  logic         miss_valid_q;
  logic [5:0]   miss_slot_q;
  logic         commit;

  assign head_valid = skid_count != 2'd0;
  assign head_first = skid_beat[0][128];
  assign head_data = skid_beat[0][127:0];

  // Beat 0 waits until the previous vertex has committed and left for the
  // lanes, because the vertex register is also the miss payload.
  assign can_start = ~vertex_complete & ~miss_valid_q;
  assign head_start = head_data[DRAW_START] | head_data[NEW_STATE];

  // Until a vertex starts a draw after reset, every vertex is dropped whole:
  // its beat 0 here, its beats 1 and 2 as stray beats.
  assign skip_vertex = head_valid & head_first & resync & ~head_start;

  // A draw start while a draw is open ends that draw first, in a cycle of
  // its own that queues the marker entry and forgets the tags.
  assign close_draw = head_valid & head_first & head_start & draw_open & can_start & (queue_count < 3'(QUEUE_DEPTH));

  assign wait_state = head_valid & head_first & can_start & head_data[NEW_STATE] & ~draw_open & ~state_switch;
  assign take_first = head_valid & head_first & can_start & ~wait_state & ~skip_vertex & ~(head_start & draw_open);
  assign take_next = head_valid & ~head_first & (expect_beat != 2'd0);
  assign drop_beat = head_valid & ~head_first & (expect_beat == 2'd0);
  assign pop = take_first | take_next | drop_beat | skip_vertex;

  always_ff @(posedge gclk) begin
    if (rst) begin
      expect_beat <= 2'd0;
      vertex_complete <= 1'b0;
      state_wait_q <= 1'b0;
      resync <= 1'b1;
    end else begin
      state_wait_q <= wait_state;
      if (take_first)
        resync <= 1'b0;
      if (take_first) begin
        expect_beat <= 2'd1;
      end else if (take_next) begin
        expect_beat <= (expect_beat == 2'd2) ? 2'd0 : 2'd2;
        if (expect_beat == 2'd2)
          vertex_complete <= 1'b1;
      end
      if (commit)
        vertex_complete <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (take_first) begin
      vertex_index <= head_data[15:0];
      vertex_draw_end <= head_data[DRAW_END];
      vertex_data[95:0] <= head_data[127:32];
    end
    if (take_next & (expect_beat == 2'd1))
      vertex_data[223:96] <= head_data;
    if (take_next & (expect_beat == 2'd2))
      vertex_data[319:224] <= head_data[95:0];
  end

  assign state_wait = state_wait_q;

  // ---------------------------------------------------------------------
  // Tags

  logic [15:0] tag [SLOTS];
  logic [63:0] tag_valid;
  logic [63:0] match;
  logic [5:0]  match_slot;
  logic        compare_run;
  logic        compare_done;
  logic        hit;
  logic [5:0]  hit_slot;

  for (genvar i = 0; i < SLOTS; i++) begin : g_match
    assign match[i] = tag_valid[i] & (tag[i] == vertex_index);
  end

  always_comb begin
    match_slot = '0;
    for (int i = 0; i < SLOTS; i++)
      match_slot = match_slot | (match[i] ? 6'(i) : 6'd0);
  end

  // The compare runs in the cycle after beat 0. Tags change only at a commit,
  // and beat 0 of the next vertex is taken at or after that commit.
  always_ff @(posedge gclk) begin
    if (rst) begin
      compare_run <= 1'b0;
      compare_done <= 1'b0;
    end else if (take_first) begin
      compare_run <= 1'b1;
      compare_done <= 1'b0;
    end else if (compare_run) begin
      compare_run <= 1'b0;
      compare_done <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (compare_run) begin
      hit <= |match;
      hit_slot <= match_slot;
    end
  end

  // ---------------------------------------------------------------------
  // Commit: hit or allocation, then triangle assembly

  logic [1:0]  assembly_count;
  logic [5:0]  assembly_slot [2];
  logic [5:0]  head_slot;
  logic [63:0] pending;
  logic [4:0]  outstanding;
  logic [63:0] referenced;
  logic [63:0] referenced_now;
  logic [5:0]  victim;
  logic        victim_found;
  logic [1:0]  settle;

  logic [2:0]  queue_count;
  logic [17:0] queue_slots [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_live;
  logic [QUEUE_DEPTH-1:0] queue_draw_end;
  logic        tri_valid_q;
  logic        clip_live;
  logic [17:0] clip_slots;

  logic        third;
  logic        drop_vertex;
  logic        allocate;
  logic        push_entry;
  logic [5:0]  commit_slot;
  logic [17:0] entry_slots;
  logic        queue_pop;
  logic        queue_push;
  logic [2:0]  queue_after_pop;

  assign third = assembly_count == 2'd2;
  assign drop_vertex = vertex_draw_end & ~third;
  assign allocate = ~hit & ~drop_vertex;
  assign push_entry = third | vertex_draw_end;

  // The victim register lags the slot state by two cycles, so a commit waits
  // for settle to run out after the one before.
  assign commit = vertex_complete & compare_done & (settle == 2'd0) &
                  (~push_entry | (queue_count < 3'(QUEUE_DEPTH))) &
                  (~allocate | (victim_found & (outstanding < 5'(MISS_LIMIT))));

  assign commit_slot = hit ? hit_slot : victim;
  assign entry_slots = {commit_slot, assembly_slot[1], assembly_slot[0]};

  // tags and allocation
  always_ff @(posedge gclk) begin
    if (commit & allocate)
      tag[victim] <= vertex_index;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      tag_valid <= '0;
      head_slot <= '0;
      settle <= 2'd2;
      draw_open <= 1'b0;
    end else begin
      if (commit)
        draw_open <= ~vertex_draw_end;
      else if (close_draw)
        draw_open <= 1'b0;
      if ((commit & vertex_draw_end) | close_draw)
        tag_valid <= '0;
      else if (commit & allocate)
        tag_valid[victim] <= 1'b1;
      if (commit & allocate)
        head_slot <= victim + 6'd1;
      if (commit | close_draw)
        settle <= 2'd2;
      else if (settle != 2'd0)
        settle <= settle - 2'd1;
    end
  end

  // pending results
  always_ff @(posedge gclk) begin
    if (rst) begin
      pending <= '0;
      outstanding <= '0;
    end else begin
      pending <= (pending & ~(wr_valid ? slot_bit(wr_slot) : 64'd0)) | ((commit & allocate) ? slot_bit(victim) : 64'd0);
      if ((commit & allocate) & ~wr_valid)
        outstanding <= outstanding + 5'd1;
      else if (~(commit & allocate) & wr_valid)
        outstanding <= outstanding - 5'd1;
    end
  end

  // miss hand-off
  always_ff @(posedge gclk) begin
    if (rst) begin
      miss_valid_q <= 1'b0;
    end else if (commit & allocate) begin
      miss_valid_q <= 1'b1;
    end else if (miss_ready) begin
      miss_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (commit & allocate)
      miss_slot_q <= victim;
  end

  assign miss_valid = miss_valid_q;
  assign miss_slot = miss_slot_q;
  assign miss_vertex = vertex_data;

  // triangle assembly
  always_ff @(posedge gclk) begin
    if (rst) begin
      assembly_count <= '0;
    end else if (close_draw) begin
      assembly_count <= '0;
    end else if (commit) begin
      if (push_entry)
        assembly_count <= '0;
      else
        assembly_count <= assembly_count + 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (commit & ~push_entry)
      assembly_slot[assembly_count[0]] <= commit_slot;
  end

  // triangle queue, entry 0 at the head
  assign queue_pop = tri_valid_q & tri_ready;
  assign queue_push = (commit & push_entry) | close_draw;
  assign queue_after_pop = queue_count - 3'(queue_pop);

  always_ff @(posedge gclk) begin
    if (rst)
      queue_count <= '0;
    else
      queue_count <= queue_after_pop + 3'(queue_push);
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push & (queue_after_pop == 3'(i))) begin
        queue_slots[i] <= entry_slots;
        queue_live[i] <= third & ~close_draw;
        queue_draw_end[i] <= vertex_draw_end | close_draw;
      end else if (queue_pop & (i < QUEUE_DEPTH - 1)) begin
        queue_slots[i] <= queue_slots[i + 1];
        queue_live[i] <= queue_live[i + 1];
        queue_draw_end[i] <= queue_draw_end[i + 1];
      end
    end
  end

  // The head entry is offered one cycle after its last slot is written.
  always_ff @(posedge gclk) begin
    if (rst)
      tri_valid_q <= 1'b0;
    else
      tri_valid_q <= (queue_count != 3'd0) & ~queue_pop &
                     ~(queue_live[0] & (pending[queue_slots[0][5:0]] | pending[queue_slots[0][11:6]] | pending[queue_slots[0][17:12]]));
  end

  assign tri_valid = tri_valid_q;
  assign tri_slots = queue_slots[0];
  assign tri_live = queue_live[0];
  assign tri_draw_end = queue_draw_end[0];

  // slots held by the clipper until tri_done
  always_ff @(posedge gclk) begin
    if (rst) begin
      clip_live <= 1'b0;
    end else if (queue_pop & queue_live[0]) begin
      clip_live <= 1'b1;
    end else if (tri_done) begin
      clip_live <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (queue_pop & queue_live[0])
      clip_slots <= queue_slots[0];
  end

  // ---------------------------------------------------------------------
  // Slot allocation

  always_comb begin
    referenced_now = '0;
    if (assembly_count != 2'd0)
      referenced_now = referenced_now | slot_bit(assembly_slot[0]);
    if (assembly_count == 2'd2)
      referenced_now = referenced_now | slot_bit(assembly_slot[1]);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if ((3'(i) < queue_count) & queue_live[i])
        referenced_now = referenced_now | slot_bit(queue_slots[i][5:0]) | slot_bit(queue_slots[i][11:6]) | slot_bit(queue_slots[i][17:12]);
    end
    if (clip_live)
      referenced_now = referenced_now | slot_bit(clip_slots[5:0]) | slot_bit(clip_slots[11:6]) | slot_bit(clip_slots[17:12]);
  end

  // Stage 1 registers the references; stage 2 finds the first free slot at
  // or after the head, wrapping to the first free slot overall.
  logic [63:0] free;
  logic [63:0] at_or_after_head;
  logic [63:0] free_upper;

  assign free = ~referenced & ~pending;

  assign at_or_after_head = ~(slot_bit(head_slot) - 64'd1);

  assign free_upper = free & at_or_after_head;

  always_ff @(posedge gclk) begin
    referenced <= referenced_now;
    victim <= (free_upper != '0) ? first64(free_upper) : first64(free);
    victim_found <= free != '0;
  end

  // ---------------------------------------------------------------------
  // Entry macros: lanes write, clipper reads

  for (genvar k = 0; k < 5; k++) begin : g_word
    sram_64x64_1r1w u_ram (
      .clk   (gclk),
      .ren   (cache_rd_en),
      .raddr (cache_rd_slot),
      .rdata (cache_rd_entry[64*k +: 64]),
      .wen   (wr_valid),
      .waddr (wr_slot),
      .wdata (wr_entry[64*k +: 64])
    );
  end

  // ---------------------------------------------------------------------
  // Status

  assign empty = ~vertex_complete & ~miss_valid_q & (queue_count == 3'd0) & ~tri_valid_q & ~clip_live & (outstanding == 5'd0);
  // A new_state vertex held for its commit leaves busy low, so that the cache
  // clock can stop, but it keeps input_empty low for the status flag.
  assign input_empty = (skid_count == 2'd0) & (expect_beat == 2'd0);
  assign busy = (head_valid & ~state_wait_q) | compare_run | vertex_complete | miss_valid_q |
                (queue_count != 3'd0) | tri_valid_q | (settle != 2'd0);

  // ---------------------------------------------------------------------
  // Assertions

  // A miss never takes a slot that is pending or referenced.
  assert property (@(posedge gclk) disable iff (rst !== 1'b0) !(commit & allocate) || (~pending[victim] & ~referenced_now[victim]));

  // The lanes write only slots that wait for them, and never one the clipper reads.
  assert property (@(posedge gclk) disable iff (rst !== 1'b0) !wr_valid || pending[wr_slot]);
  assert property (@(posedge gclk) disable iff (rst !== 1'b0) !(wr_valid & clip_live) ||
                   ((wr_slot != clip_slots[5:0]) & (wr_slot != clip_slots[11:6]) & (wr_slot != clip_slots[17:12])));

  // A draw is closed only between vertices.
  assert property (@(posedge gclk) disable iff (rst !== 1'b0) !close_draw || ~commit);

  // One tag per index, and one triangle in the clipper at a time.
  assert property (@(posedge gclk) disable iff (rst !== 1'b0) !compare_run || ((match & (match - 64'd1)) == '0));
  assert property (@(posedge gclk) disable iff (rst !== 1'b0) !(queue_pop & queue_live[0]) || ~clip_live || tri_done);
  assert property (@(posedge gclk) disable iff (rst !== 1'b0) outstanding == 5'($countones(pending)));

endmodule
