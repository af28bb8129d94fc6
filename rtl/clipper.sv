// Trivial accept and reject, plane-at-a-time clipping and fan output
//
// The loader reads the three cache entries of a queue entry into one of two
// polygon buffers and decides from the outcodes. An accepted triangle goes
// straight to the emitter, which reads the fan (u0, uk, uk+1) back out of the
// buffer while the loader fills the other one. A triangle that crosses a plane
// holds both buffers and the shared lanes: for each plane it classifies the
// polygon, then walks its edges and copies or interpolates into the other
// buffer, one vertex at a time.
module clipper #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                tri_valid,
  output logic                tri_ready,
  input  logic [17:0]         tri_slots,
  input  logic                tri_live,
  input  logic                tri_draw_end,
  output logic                tri_done,
  output logic                cache_rd_en,
  output logic [5:0]          cache_rd_slot,
  input  logic [319:0]        cache_rd_entry,
  output logic                lane_req,
  input  logic                lane_grant,
  output logic                lane_op_valid,
  output logic [32*LANES-1:0] lane_a,
  output logic [32*LANES-1:0] lane_b,
  output logic [32*LANES-1:0] lane_c,
  input  logic                lane_res_valid,
  input  logic [32*LANES-1:0] lane_res,
  input  logic [1:0]          plane_enable,
  output logic                vp_valid,
  input  logic                vp_ready,
  output logic [226:0]        vp_vertex,
  output logic                busy,
  output logic                empty,
  output logic                nonfinite_reject
);

  localparam logic [31:0] PLUS_ONE = 32'h3f80_0000;
  localparam logic [31:0] MINUS_ONE = 32'hbf80_0000;

  // A polygon never exceeds 11 vertices. The counters stop at 15 all the
  // same, so that a malformed polygon cannot wrap them.
  localparam logic [3:0] MAX_VERTICES = 4'd15;

  // ---------------------------------------------------------------------
  // field helpers

  // below zero or NaN, denormals read as zero
  function automatic logic is_outside(input logic [31:0] d);
    return (d[30:23] == 8'hff && d[22:0] != 23'd0) || (d[31] && d[30:23] != 8'h00);
  endfunction

  // greater than zero, denormals read as zero
  function automatic logic is_positive(input logic [31:0] w);
    return !w[31] && w[30:23] != 8'h00 && !(w[30:23] == 8'hff && w[22:0] != 23'd0);
  endfunction

  // t8 of the color interpolation
  function automatic logic [8:0] color_step(input logic [31:0] t);
    logic [23:0] significand;
    logic [4:0]  shift;
    significand = {1'b1, t[22:0]};
    shift = 5'(8'd142 - t[30:23]);
    if (t[31] || t[30:23] < 8'd119 || (t[30:23] == 8'hff && t[22:0] != 23'd0)) begin
      return 9'd0;
    end else if (t[30:23] >= 8'd127) begin
      return 9'd256;
    end else begin
      return 9'(significand >> shift);
    end
  endfunction

  // ---------------------------------------------------------------------
  // polygon buffers

  // one read port and one write port shared by both buffers
  logic         read_en;
  logic         read_buffer;
  logic [5:0]   read_addr;
  logic         read_buffer_q;
  logic [63:0]  rdata_a [5];
  logic [63:0]  rdata_b [5];
  logic [63:0]  read_word [5];
  logic [4:0]   write_en;
  logic         write_buffer;
  logic [5:0]   write_addr;
  logic [63:0]  write_data [5];

  sram_64x64_1r1w u_poly_a0 (.clk(clk), .ren(read_en & ~read_buffer), .raddr(read_addr), .rdata(rdata_a[0]),
                             .wen(write_en[0] & ~write_buffer), .waddr(write_addr), .wdata(write_data[0]));
  sram_64x64_1r1w u_poly_a1 (.clk(clk), .ren(read_en & ~read_buffer), .raddr(read_addr), .rdata(rdata_a[1]),
                             .wen(write_en[1] & ~write_buffer), .waddr(write_addr), .wdata(write_data[1]));
  sram_64x64_1r1w u_poly_a2 (.clk(clk), .ren(read_en & ~read_buffer), .raddr(read_addr), .rdata(rdata_a[2]),
                             .wen(write_en[2] & ~write_buffer), .waddr(write_addr), .wdata(write_data[2]));
  sram_64x64_1r1w u_poly_a3 (.clk(clk), .ren(read_en & ~read_buffer), .raddr(read_addr), .rdata(rdata_a[3]),
                             .wen(write_en[3] & ~write_buffer), .waddr(write_addr), .wdata(write_data[3]));
  sram_64x64_1r1w u_poly_a4 (.clk(clk), .ren(read_en & ~read_buffer), .raddr(read_addr), .rdata(rdata_a[4]),
                             .wen(write_en[4] & ~write_buffer), .waddr(write_addr), .wdata(write_data[4]));
  sram_64x64_1r1w u_poly_b0 (.clk(clk), .ren(read_en & read_buffer), .raddr(read_addr), .rdata(rdata_b[0]),
                             .wen(write_en[0] & write_buffer), .waddr(write_addr), .wdata(write_data[0]));
  sram_64x64_1r1w u_poly_b1 (.clk(clk), .ren(read_en & read_buffer), .raddr(read_addr), .rdata(rdata_b[1]),
                             .wen(write_en[1] & write_buffer), .waddr(write_addr), .wdata(write_data[1]));
  sram_64x64_1r1w u_poly_b2 (.clk(clk), .ren(read_en & read_buffer), .raddr(read_addr), .rdata(rdata_b[2]),
                             .wen(write_en[2] & write_buffer), .waddr(write_addr), .wdata(write_data[2]));
  sram_64x64_1r1w u_poly_b3 (.clk(clk), .ren(read_en & read_buffer), .raddr(read_addr), .rdata(rdata_b[3]),
                             .wen(write_en[3] & write_buffer), .waddr(write_addr), .wdata(write_data[3]));
  sram_64x64_1r1w u_poly_b4 (.clk(clk), .ren(read_en & read_buffer), .raddr(read_addr), .rdata(rdata_b[4]),
                             .wen(write_en[4] & write_buffer), .waddr(write_addr), .wdata(write_data[4]));

  always_ff @(posedge clk) begin
    if (read_en) begin
      read_buffer_q <= read_buffer;
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      read_word[k] = read_buffer_q ? rdata_b[k] : rdata_a[k];
    end
  end

  // w > 0 of every vertex in each buffer
  logic [15:0] positive_a;
  logic [15:0] positive_b;

  // ---------------------------------------------------------------------
  // state

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_READ,
    LOAD_HOLD
  } load_state_t;

  typedef enum logic [4:0] {
    CLIP_IDLE,
    CLIP_REQUEST,
    CLIP_PLANE,
    CLIP_DISTANCE,
    CLIP_DECIDE,
    CLIP_WALK,
    CLIP_COPY_READ,
    CLIP_COPY_WAIT,
    CLIP_COPY_WRITE,
    CLIP_CROSS,
    CLIP_READ_A,
    CLIP_READ_B,
    CLIP_READ_WAIT,
    CLIP_START,
    CLIP_INTERPOLATE,
    CLIP_RELEASE
  } clip_state_t;

  typedef enum logic [1:0] {
    EMIT_IDLE,
    EMIT_FAN,
    EMIT_MARKER
  } emit_state_t;

  load_state_t load_state;
  clip_state_t clip_state;
  emit_state_t emit_state;

  // ---------------------------------------------------------------------
  // loader

  logic         load_live;
  logic         load_draw_end;
  logic         load_buffer;
  logic [11:0]  load_slots;
  logic [1:0]   read_count;
  logic         entry_arriving;
  logic [1:0]   entry_index;
  logic         fetch_valid;
  logic [1:0]   fetch_index;
  logic [319:0] fetch;
  logic [7:0]   code_and;
  logic [7:0]   code_or;
  logic         code_not_finite;
  logic [7:0]   plane_mask;
  logic [7:0]   fetch_code;
  logic         reject;
  logic         take_entry;
  logic         hold_to_emitter;
  logic         hold_to_clip;
  logic         hold_drop;
  logic         emitter_free;
  logic         target_buffer;
  logic         emit_buffer;
  logic         out_pending;
  logic         clip_done;

  assign plane_mask = {plane_enable, 6'h3f};
  assign fetch_code = fetch[295:288] & plane_mask;
  assign reject = code_not_finite | (code_and != 8'd0) | ~load_live;
  assign emitter_free = emit_state == EMIT_IDLE;

  // Accepted triangles and markers go to the emitter. A triangle to clip also
  // needs the emitter's buffer and the read data that it holds to be free.
  assign hold_drop = load_state == LOAD_HOLD && reject && !load_draw_end;
  assign hold_to_emitter = load_state == LOAD_HOLD && emitter_free && (reject ? load_draw_end : code_or == 8'd0);
  assign hold_to_clip = load_state == LOAD_HOLD && !reject && code_or != 8'd0 && emitter_free && !out_pending;

  // A triangle leaves the loader in exactly one cycle, and the unit's gate is
  // open in it, so this is a single-cycle pulse on the core clock.
  assign nonfinite_reject = code_not_finite & (hold_drop | hold_to_emitter);

  // No entry is taken in a cycle with tri_done high, so that the pulse always
  // belongs to the entry taken before.
  assign tri_ready = clip_state == CLIP_IDLE && !clip_done && !hold_to_clip && !tri_done &&
                     (load_state == LOAD_IDLE || hold_to_emitter || hold_drop);
  assign take_entry = tri_valid & tri_ready;

  // The new entry takes the buffer that the emitter is not reading.
  always_comb begin
    if (hold_to_emitter) begin
      target_buffer = ~load_buffer;
    end else if (!emitter_free) begin
      target_buffer = ~emit_buffer;
    end else begin
      target_buffer = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_state <= LOAD_IDLE;
      cache_rd_en <= 1'b0;
      tri_done <= 1'b0;
      entry_arriving <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      tri_done <= 1'b0;
      entry_arriving <= cache_rd_en;
      fetch_valid <= entry_arriving;
      case (load_state)
        LOAD_READ: begin
          if (cache_rd_en && read_count == 2'd2) begin
            cache_rd_en <= 1'b0;
            tri_done <= 1'b1;
          end
          if (fetch_valid && fetch_index == 2'd2) begin
            load_state <= LOAD_HOLD;
          end
        end
        default: begin
          if (take_entry) begin
            cache_rd_en <= tri_live;
            tri_done <= ~tri_live;
            load_state <= tri_live ? LOAD_READ : LOAD_HOLD;
          end else if (hold_to_emitter || hold_to_clip || hold_drop) begin
            load_state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_entry) begin
      load_live <= tri_live;
      load_draw_end <= tri_draw_end;
      load_buffer <= target_buffer;
      load_slots <= tri_slots[17:6];
      cache_rd_slot <= tri_slots[5:0];
      read_count <= 2'd0;
      entry_index <= 2'd0;
      code_and <= 8'hff;
      code_or <= 8'h00;
      code_not_finite <= 1'b0;
    end else begin
      if (cache_rd_en) begin
        cache_rd_slot <= load_slots[5:0];
        load_slots <= {6'd0, load_slots[11:6]};
        read_count <= read_count + 2'd1;
      end
      if (entry_arriving) begin
        entry_index <= entry_index + 2'd1;
      end
      if (fetch_valid) begin
        code_and <= code_and & fetch_code;
        code_or <= code_or | fetch_code;
        code_not_finite <= code_not_finite | fetch[296] | (fetch[297] & plane_enable[0]) | (fetch[298] & plane_enable[1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_arriving) begin
      fetch <= cache_rd_entry;
      fetch_index <= entry_index;
    end
  end

  // ---------------------------------------------------------------------
  // shared lanes

  logic               op_valid;
  logic [31:0]        op_a [2];
  logic [31:0]        op_b [2];
  logic [31:0]        op_c [2];
  logic               result_valid;
  logic [31:0]        result [2];

  assign lane_op_valid = op_valid;

  always_comb begin
    lane_a = '0;
    lane_b = '0;
    lane_c = '0;
    for (int i = 0; i < 2; i++) begin
      lane_a[32*i +: 32] = op_a[i];
      lane_b[32*i +: 32] = op_b[i];
      lane_c[32*i +: 32] = op_c[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lane_res_valid;
    end
  end

  always_ff @(posedge clk) begin
    result[0] <= lane_res[31:0];
    result[1] <= lane_res[63:32];
  end

  // ---------------------------------------------------------------------
  // clip engine

  logic         source;
  logic [3:0]   count;
  logic [3:0]   out_count;
  logic [7:0]   plane_todo;
  logic [2:0]   plane;
  logic         clip_draw_end;
  logic [15:0]  inner;
  logic [15:0]  inner_mask;
  logic [3:0]   read_index;
  logic [3:0]   class_index;
  logic [3:0]   edge_index;
  logic [3:0]   next_index;
  logic [3:0]   a_index;
  logic [3:0]   b_index;
  logic [3:0]   result_count;
  logic [1:0]   diff_count;
  logic [1:0]   fma_pair;
  logic         diff_issue;
  logic [31:0]  distance_a;
  logic [31:0]  t_value;
  logic [8:0]   step;
  logic signed [8:0]  color_diff [4];
  logic signed [17:0] color_product [4];
  logic [31:0]  color_mix;
  logic         capture_a;
  logic         capture_b;
  logic         fresh_a;
  logic [31:0]  vertex_a [8];
  logic [31:0]  vertex_b [8];
  logic [31:0]  color_a;
  logic [31:0]  color_b;
  logic         user_plane;
  logic [31:0]  plane_sign;
  logic [31:0]  coord_a;
  logic [31:0]  coord_b;
  logic [31:0]  user_a;
  logic [31:0]  user_b;
  logic         rcp_valid;
  logic [31:0]  rcp_result;
  logic         rcp_start;
  logic [2:0]   first_plane;

  assign user_plane = plane[2] & plane[1];
  assign plane_sign = plane[0] ? MINUS_ONE : PLUS_ONE;
  assign coord_a = plane[2] ? vertex_a[2] : (plane[1] ? vertex_a[1] : vertex_a[0]);
  assign coord_b = plane[2] ? vertex_b[2] : (plane[1] ? vertex_b[1] : vertex_b[0]);
  assign user_a = plane[0] ? vertex_a[5] : vertex_a[4];
  assign user_b = plane[0] ? vertex_b[5] : vertex_b[4];
  assign inner_mask = 16'((17'd1 << count) - 17'd1);
  assign fma_pair = 2'(result_count - 4'd3);
  assign next_index = edge_index + 4'd1 == count ? 4'd0 : edge_index + 4'd1;

  always_comb begin
    first_plane = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (plane_todo[p]) begin
        first_plane = 3'(p);
      end
    end
  end

  // vertex registers behind the buffers' read data
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_a <= 1'b0;
      capture_b <= 1'b0;
      fresh_a <= 1'b0;
    end else begin
      capture_a <= read_en && (clip_state == CLIP_DISTANCE || clip_state == CLIP_COPY_READ ||
                               clip_state == CLIP_READ_A);
      capture_b <= read_en && clip_state == CLIP_READ_B;
      fresh_a <= capture_a;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_a) begin
      for (int k = 0; k < 4; k++) begin
        vertex_a[2*k] <= read_word[k][31:0];
        vertex_a[2*k+1] <= read_word[k][63:32];
      end
      color_a <= read_word[4][31:0];
    end
    if (capture_b) begin
      for (int k = 0; k < 4; k++) begin
        vertex_b[2*k] <= read_word[k][31:0];
        vertex_b[2*k+1] <= read_word[k][63:32];
      end
      color_b <= read_word[4][31:0];
    end
  end

  fp_reciprocal u_rcp (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (rcp_start),
    .x         (result[0]),
    .out_valid (rcp_valid),
    .result    (rcp_result)
  );

  assign rcp_start = clip_state == CLIP_INTERPOLATE && result_valid && result_count == 4'd1;

  // color of the new vertex, ready long before its last word
  always_ff @(posedge clk) begin
    if (clip_state == CLIP_INTERPOLATE && result_valid && result_count == 4'd2) begin
      step <= color_step(result[0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 4; ch++) begin
      color_diff[ch] <= $signed({1'b0, color_b[8*ch +: 8]}) - $signed({1'b0, color_a[8*ch +: 8]});
      color_product[ch] <= $signed({9'd0, step}) * 18'(color_diff[ch]);
    end
  end

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 4; ch++) begin
      color_mix[8*ch +: 8] <= color_a[8*ch +: 8] + 8'((color_product[ch] + 18'sd128) >>> 8);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clip_state <= CLIP_IDLE;
      lane_req <= 1'b0;
      op_valid <= 1'b0;
      diff_issue <= 1'b0;
      clip_done <= 1'b0;
    end else begin
      op_valid <= 1'b0;
      clip_done <= 1'b0;
      case (clip_state)
        CLIP_IDLE: begin
          if (hold_to_clip) begin
            lane_req <= 1'b1;
            clip_state <= CLIP_REQUEST;
          end
        end

        CLIP_REQUEST: begin
          if (lane_grant) begin
            clip_state <= CLIP_PLANE;
          end
        end

        CLIP_PLANE: begin
          if (plane_todo == 8'd0) begin
            lane_req <= 1'b0;
            clip_state <= CLIP_RELEASE;
          end else begin
            clip_state <= CLIP_DISTANCE;
          end
        end

        // classify every vertex, user distances without the lanes
        CLIP_DISTANCE: begin
          if (fresh_a && !user_plane) begin
            op_valid <= 1'b1;
          end
          if (class_index == count) begin
            clip_state <= CLIP_DECIDE;
          end
        end

        CLIP_DECIDE: begin
          if ((inner & inner_mask) == inner_mask) begin
            clip_state <= CLIP_PLANE;
          end else if ((inner & inner_mask) == 16'd0) begin
            lane_req <= 1'b0;
            clip_state <= CLIP_RELEASE;
          end else begin
            clip_state <= CLIP_WALK;
          end
        end

        CLIP_WALK: begin
          if (edge_index == count) begin
            if (out_count < 4'd3) begin
              lane_req <= 1'b0;
              clip_state <= CLIP_RELEASE;
            end else begin
              clip_state <= CLIP_PLANE;
            end
          end else if (inner[edge_index]) begin
            clip_state <= CLIP_COPY_READ;
          end else begin
            clip_state <= CLIP_CROSS;
          end
        end

        CLIP_COPY_READ: clip_state <= CLIP_COPY_WAIT;
        CLIP_COPY_WAIT: clip_state <= CLIP_COPY_WRITE;
        CLIP_COPY_WRITE: clip_state <= CLIP_CROSS;

        CLIP_CROSS: begin
          if (inner[edge_index] != inner[next_index]) begin
            clip_state <= CLIP_READ_A;
          end else begin
            clip_state <= CLIP_WALK;
          end
        end

        CLIP_READ_A: clip_state <= CLIP_READ_B;
        CLIP_READ_B: clip_state <= CLIP_READ_WAIT;
        CLIP_READ_WAIT: clip_state <= CLIP_START;

        CLIP_START: begin
          op_valid <= 1'b1;
          clip_state <= CLIP_INTERPOLATE;
        end

        // each lane result starts the next step of the intersection
        CLIP_INTERPOLATE: begin
          if (result_valid && (result_count == 4'd0 || (result_count >= 4'd3 && result_count <= 4'd6))) begin
            op_valid <= 1'b1;
          end
          if (rcp_valid || diff_issue) begin
            op_valid <= 1'b1;
          end
          if (result_valid && result_count == 4'd10) begin
            clip_state <= CLIP_WALK;
          end
        end

        CLIP_RELEASE: begin
          if (!lane_grant) begin
            clip_done <= 1'b1;
            clip_state <= CLIP_IDLE;
          end
        end

        default: clip_state <= CLIP_IDLE;
      endcase

      if (rcp_valid) begin
        diff_issue <= 1'b1;
      end else if (diff_count == 2'd3) begin
        diff_issue <= 1'b0;
      end
    end
  end

  // clip datapath and counters
  always_ff @(posedge clk) begin
    case (clip_state)
      CLIP_IDLE: begin
        if (hold_to_clip) begin
          source <= load_buffer;
          count <= 4'd3;
          plane_todo <= code_or;
          clip_draw_end <= load_draw_end;
        end
      end

      CLIP_PLANE: begin
        plane <= first_plane;
        plane_todo[first_plane] <= 1'b0;
        read_index <= 4'd0;
        class_index <= 4'd0;
      end

      CLIP_DISTANCE: begin
        if (read_index != count) begin
          read_index <= read_index + 4'd1;
        end
        if (user_plane ? fresh_a : result_valid) begin
          inner[class_index] <= !is_outside(user_plane ? user_a : result[0]);
          class_index <= class_index + 4'd1;
        end
        op_a[0] <= coord_a;
        op_b[0] <= plane_sign;
        op_c[0] <= vertex_a[3];
      end

      CLIP_DECIDE: begin
        edge_index <= 4'd0;
        out_count <= 4'd0;
        if ((inner & inner_mask) == 16'd0) begin
          count <= 4'd0;
        end
      end

      CLIP_WALK: begin
        if (edge_index == count) begin
          source <= ~source;
          count <= out_count < 4'd3 ? 4'd0 : out_count;
        end
      end

      CLIP_COPY_WRITE: begin
        if (out_count != MAX_VERTICES) begin
          out_count <= out_count + 4'd1;
        end
      end

      CLIP_CROSS: begin
        if (inner[edge_index] != inner[next_index]) begin
          a_index <= inner[edge_index] ? edge_index : next_index;
          b_index <= inner[edge_index] ? next_index : edge_index;
        end else begin
          edge_index <= edge_index + 4'd1;
        end
      end

      // distances of both ends, or straight to sub(d_a, d_b) on a user plane
      CLIP_START: begin
        if (user_plane) begin
          distance_a <= user_a;
          op_a[0] <= user_b;
          op_b[0] <= MINUS_ONE;
          op_c[0] <= user_a;
          result_count <= 4'd1;
        end else begin
          op_a[0] <= coord_a;
          op_b[0] <= plane_sign;
          op_c[0] <= vertex_a[3];
          op_a[1] <= coord_b;
          op_b[1] <= plane_sign;
          op_c[1] <= vertex_b[3];
          result_count <= 4'd0;
        end
        diff_count <= 2'd0;
      end

      CLIP_INTERPOLATE: begin
        if (result_valid) begin
          result_count <= result_count + 4'd1;
        end

        // sub(d_a, d_b)
        if (result_valid && result_count == 4'd0) begin
          distance_a <= result[0];
          op_a[0] <= result[1];
          op_b[0] <= MINUS_ONE;
          op_c[0] <= result[0];
        end

        // t = mul(d_a, rcp(d_a - d_b)), then the differences b - a two at a time
        if (rcp_valid) begin
          op_a[0] <= distance_a;
          op_b[0] <= rcp_result;
          op_c[0] <= 32'd0;
        end
        if (diff_issue) begin
          for (int i = 0; i < 2; i++) begin
            op_a[i] <= vertex_a[{diff_count, 1'(i)}];
            op_b[i] <= MINUS_ONE;
            op_c[i] <= vertex_b[{diff_count, 1'(i)}];
          end
          diff_count <= diff_count + 2'd1;
        end
        if (result_valid && result_count == 4'd2) begin
          t_value <= result[0];
        end

        // fma(t, b - a, a) as each difference comes back
        if (result_valid && result_count >= 4'd3 && result_count <= 4'd6) begin
          for (int i = 0; i < 2; i++) begin
            op_a[i] <= t_value;
            op_b[i] <= result[i];
            op_c[i] <= vertex_a[{fma_pair, 1'(i)}];
          end
        end

        if (result_valid && result_count == 4'd10) begin
          edge_index <= edge_index + 4'd1;
          if (out_count != MAX_VERTICES) begin
            out_count <= out_count + 4'd1;
          end
        end
      end

      default: ;
    endcase
  end

  // reads of the source buffer
  logic        clip_read;
  logic [3:0]  clip_read_index;

  always_comb begin
    clip_read = 1'b0;
    clip_read_index = read_index;
    case (clip_state)
      CLIP_DISTANCE: clip_read = read_index != count;
      CLIP_COPY_READ: begin
        clip_read = 1'b1;
        clip_read_index = edge_index;
      end
      CLIP_READ_A: begin
        clip_read = 1'b1;
        clip_read_index = a_index;
      end
      CLIP_READ_B: begin
        clip_read = 1'b1;
        clip_read_index = b_index;
      end
      default: ;
    endcase
  end

  // writes into the destination buffer
  logic       clip_write_copy;
  logic       clip_write_result;
  logic [1:0] result_word;

  assign clip_write_copy = clip_state == CLIP_COPY_WRITE && out_count != MAX_VERTICES;
  assign clip_write_result = clip_state == CLIP_INTERPOLATE && result_valid && result_count >= 4'd7 &&
                             out_count != MAX_VERTICES;
  assign result_word = 2'(result_count - 4'd7);

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      if (load_buffer) begin
        positive_b[{2'b00, fetch_index}] <= is_positive(fetch[127:96]);
      end else begin
        positive_a[{2'b00, fetch_index}] <= is_positive(fetch[127:96]);
      end
    end
    if (clip_write_copy || (clip_write_result && result_word == 2'd1)) begin
      if (source) begin
        positive_a[out_count] <= is_positive(clip_write_copy ? vertex_a[3] : result[1]);
      end else begin
        positive_b[out_count] <= is_positive(clip_write_copy ? vertex_a[3] : result[1]);
      end
    end
  end

  // ---------------------------------------------------------------------
  // emitter

  logic [3:0]  emit_count;
  logic        emit_draw_end;
  logic [3:0]  fan_index;
  logic [1:0]  corner;
  logic [15:0] emit_positive;
  logic        fan_end;
  logic        fan_keep;
  logic        emit_read;
  logic [3:0]  emit_index;
  logic        out_marker;
  logic        out_end;
  logic        out_load;
  logic        out_free;

  assign emit_positive = emit_buffer ? positive_b : positive_a;
  assign fan_end = fan_index + 4'd1 >= emit_count;
  assign fan_keep = emit_positive[0] & emit_positive[fan_index] & emit_positive[fan_index + 4'd1];
  assign out_load = out_pending & (~vp_valid | vp_ready);
  assign out_free = ~out_pending | out_load;
  assign emit_read = emit_state == EMIT_FAN && !fan_end && (corner != 2'd0 || fan_keep) && out_free;

  always_comb begin
    case (corner)
      2'd0: emit_index = 4'd0;
      2'd1: emit_index = fan_index;
      default: emit_index = fan_index + 4'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_state <= EMIT_IDLE;
    end else begin
      case (emit_state)
        EMIT_IDLE: begin
          if (hold_to_emitter || clip_done) begin
            emit_state <= EMIT_FAN;
          end
        end
        EMIT_FAN: begin
          if (fan_end) begin
            emit_state <= emit_draw_end ? EMIT_MARKER : EMIT_IDLE;
          end
        end
        EMIT_MARKER: begin
          if (out_free) begin
            emit_state <= EMIT_IDLE;
          end
        end
        default: emit_state <= EMIT_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (emit_state == EMIT_IDLE) begin
      fan_index <= 4'd1;
      corner <= 2'd0;
      if (clip_done) begin
        emit_buffer <= source;
        emit_count <= count;
        emit_draw_end <= clip_draw_end;
      end else begin
        emit_buffer <= load_buffer;
        emit_count <= reject ? 4'd0 : 4'd3;
        emit_draw_end <= load_draw_end;
      end
    end else if (emit_state == EMIT_FAN && !fan_end) begin
      if (corner == 2'd0 && !fan_keep) begin
        fan_index <= fan_index + 4'd1;
      end else if (emit_read) begin
        corner <= corner == 2'd2 ? 2'd0 : corner + 2'd1;
        if (corner == 2'd2) begin
          fan_index <= fan_index + 4'd1;
        end
      end
    end
  end

  // output register behind the held read data
  always_ff @(posedge clk) begin
    if (rst) begin
      out_pending <= 1'b0;
      vp_valid <= 1'b0;
    end else begin
      out_pending <= emit_read || (emit_state == EMIT_MARKER && out_free) || (out_pending && !out_load);
      if (out_load) begin
        vp_valid <= 1'b1;
      end else if (vp_ready) begin
        vp_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_marker <= emit_state == EMIT_MARKER;
      out_end <= corner == 2'd2;
    end
    if (out_load) begin
      if (out_marker) begin
        vp_vertex <= {3'b110, 224'd0};
      end else begin
        vp_vertex <= {2'b00, out_end, read_word[4][31:0], read_word[3], read_word[1], read_word[0]};
      end
    end
  end

  // ---------------------------------------------------------------------
  // buffer ports

  always_comb begin
    if (clip_state != CLIP_IDLE) begin
      read_en = clip_read;
      read_buffer = source;
      read_addr = {2'b00, clip_read_index};
    end else begin
      read_en = emit_read;
      read_buffer = emit_buffer;
      read_addr = {2'b00, emit_index};
    end
  end

  always_comb begin
    write_en = 5'd0;
    write_buffer = ~source;
    write_addr = {2'b00, out_count};
    for (int k = 0; k < 5; k++) begin
      write_data[k] = {result[1], result[0]};
    end
    if (fetch_valid) begin
      write_en = 5'h1f;
      write_buffer = load_buffer;
      write_addr = {4'd0, fetch_index};
      for (int k = 0; k < 5; k++) begin
        write_data[k] = fetch[64*k +: 64];
      end
    end else if (clip_write_copy) begin
      write_en = 5'h1f;
      for (int k = 0; k < 4; k++) begin
        write_data[k] = {vertex_a[2*k+1], vertex_a[2*k]};
      end
      write_data[4] = {32'd0, color_a};
    end else if (clip_write_result) begin
      write_en[{1'b0, result_word}] = 1'b1;
      if (result_word == 2'd3) begin
        write_en[4] = 1'b1;
        write_data[4] = {32'd0, color_mix};
      end
    end
  end

  // ---------------------------------------------------------------------
  // unit status

  assign empty = load_state == LOAD_IDLE && clip_state == CLIP_IDLE && emit_state == EMIT_IDLE &&
                 !out_pending && !vp_valid && !tri_done && !clip_done;
  assign busy = ~empty;

endmodule
