// Perspective divide and viewport mapping
//
// Each vertex gets iw = 1/w from the reciprocal, then eight operations on one
// FMA lane in a fixed 8-cycle slot pattern: the five products x, y, z, s and
// t times iw, then the three fma(.., S, O) on the first three products as they
// come back. X, Y and Z go through the fixed-point converter. Every vertex
// owns one of two output entries from its first slot on, which it fills in
// place, so the lane never has to stall for back-pressure. Markers skip the
// lane and take an entry in order.
module viewport (
  input  logic         clk,
  input  logic         rst,
  input  logic         vp_valid,
  output logic         vp_ready,
  input  logic [226:0] vp_vertex,
  input  logic [191:0] vp_params,
  output logic         fifo_valid,
  input  logic         fifo_ready,
  output logic [255:0] fifo_entry,
  output logic         busy,
  output logic         empty
);

  // Four queued vertices cover the reciprocal latency at one vertex per 8 cycles.
  localparam int QUEUE_DEPTH = 4;

  // slots of the lane pattern
  localparam logic [2:0] SLOT_MUL_S = 3'd3;
  localparam logic [2:0] SLOT_MUL_T = 3'd4;
  localparam logic [2:0] SLOT_FMA_X = 3'd5;
  localparam logic [2:0] SLOT_FMA_Z = 3'd7;

  // viewport parameters
  // The axis index has two bits for three axes. Entry 3 repeats the z axis,
  // so the unused code reads a defined value and the mux needs no decode.
  logic [31:0] scale [4];
  logic [31:0] offset [4];

  assign scale[0] = vp_params[31:0];
  assign offset[0] = vp_params[63:32];
  assign scale[1] = vp_params[95:64];
  assign offset[1] = vp_params[127:96];
  assign scale[2] = vp_params[159:128];
  assign offset[2] = vp_params[191:160];
  assign scale[3] = scale[2];
  assign offset[3] = offset[2];

  // input fields
  logic [31:0] in_w;
  logic        in_marker;

  assign in_w = vp_vertex[127:96];
  assign in_marker = vp_vertex[226];

  // ---------------------------------------------------------------------
  // vertex queue and reciprocal

  logic [31:0] queue_x [QUEUE_DEPTH];
  logic [31:0] queue_y [QUEUE_DEPTH];
  logic [31:0] queue_z [QUEUE_DEPTH];
  logic [31:0] queue_s [QUEUE_DEPTH];
  logic [31:0] queue_t [QUEUE_DEPTH];
  logic [31:0] queue_color [QUEUE_DEPTH];
  logic [2:0]  queue_flags [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        accept;
  logic        pop;

  assign vp_ready = queue_count != 3'(QUEUE_DEPTH);
  assign accept = vp_valid & vp_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_x[queue_write] <= vp_vertex[31:0];
      queue_y[queue_write] <= vp_vertex[63:32];
      queue_z[queue_write] <= vp_vertex[95:64];
      queue_s[queue_write] <= vp_vertex[159:128];
      queue_t[queue_write] <= vp_vertex[191:160];
      queue_color[queue_write] <= vp_vertex[223:192];
      queue_flags[queue_write] <= vp_vertex[226:224];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (accept) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(accept) - 3'(pop);
    end
  end

  // Markers send nothing to the reciprocal, so the 1/w queue holds vertices
  // only. w is registered first because the reciprocal starts with a long
  // carry chain.
  logic        w_valid;
  logic [31:0] w_value;
  logic        rcp_valid;
  logic [31:0] rcp_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= accept & ~in_marker;
    end
  end

  always_ff @(posedge clk) begin
    w_value <= in_w;
  end

  fp_reciprocal u_rcp (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (w_valid),
    .x         (w_value),
    .out_valid (rcp_valid),
    .result    (rcp_result)
  );

  logic [31:0] iw_queue [QUEUE_DEPTH];
  logic [1:0]  iw_write;
  logic [1:0]  iw_read;
  logic [2:0]  iw_count;
  logic        iw_pop;

  always_ff @(posedge clk) begin
    if (rcp_valid) begin
      iw_queue[iw_write] <= rcp_result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      iw_write <= 2'd0;
      iw_read <= 2'd0;
      iw_count <= 3'd0;
    end else begin
      if (rcp_valid) begin
        iw_write <= iw_write + 2'd1;
      end
      if (iw_pop) begin
        iw_read <= iw_read + 2'd1;
      end
      iw_count <= iw_count + 3'(rcp_valid) - 3'(iw_pop);
    end
  end

  // ---------------------------------------------------------------------
  // start of a vertex or marker

  logic        head_valid;
  logic        head_marker;
  logic        op_valid;
  logic [2:0]  op_slot;
  logic        lane_free;
  logic [1:0]  out_count;
  logic        out_free;
  logic        start_vertex;
  logic        start_marker;
  logic        alloc_entry;

  assign head_valid = queue_count != 3'd0;
  assign head_marker = queue_flags[queue_read][2];
  assign lane_free = ~op_valid | (op_slot == SLOT_FMA_Z);
  assign out_free = out_count != 2'd2;
  assign start_vertex = head_valid & ~head_marker & (iw_count != 3'd0) & lane_free & out_free;
  assign start_marker = head_valid & head_marker & out_free;
  assign pop = start_vertex | start_marker;
  assign iw_pop = start_vertex;

  // ---------------------------------------------------------------------
  // lane operands

  // Operand a of an fma slot is the product that leaves the lane in that
  // same cycle, so the lane sees it without a register in between.
  logic [31:0] op_a;
  logic [31:0] op_b;
  logic [31:0] op_c;
  logic        op_from_result;
  logic        op_entry;
  logic [31:0] current_y;
  logic [31:0] current_z;
  logic [31:0] current_s;
  logic [31:0] current_t;
  logic [31:0] current_iw;
  logic [2:0]  next_slot;
  logic [1:0]  next_axis;
  logic        lane_valid;
  logic [31:0] lane_result;

  assign next_slot = op_slot + 3'd1;
  assign next_axis = 2'(next_slot - SLOT_FMA_X);

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else if (start_vertex) begin
      op_valid <= 1'b1;
    end else if (lane_free) begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_vertex) begin
      op_slot <= 3'd0;
      op_a <= queue_x[queue_read];
      op_b <= iw_queue[iw_read];
      op_c <= 32'd0;
      op_from_result <= 1'b0;
      op_entry <= alloc_entry;
      current_y <= queue_y[queue_read];
      current_z <= queue_z[queue_read];
      current_s <= queue_s[queue_read];
      current_t <= queue_t[queue_read];
      current_iw <= iw_queue[iw_read];
    end else if (op_valid && !lane_free) begin
      op_slot <= next_slot;
      op_from_result <= next_slot >= SLOT_FMA_X;
      case (next_slot)
        3'd1: op_a <= current_y;
        3'd2: op_a <= current_z;
        3'd3: op_a <= current_s;
        default: op_a <= current_t;
      endcase
      if (next_slot >= SLOT_FMA_X) begin
        op_b <= scale[next_axis];
        op_c <= offset[next_axis];
      end else begin
        op_b <= current_iw;
        op_c <= 32'd0;
      end
    end
  end

  fma_lane u_fma (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (op_valid),
    .a         (op_from_result ? lane_result : op_a),
    .b         (op_b),
    .c         (op_c),
    .relu      (1'b0),
    .out_valid (lane_valid),
    .result    (lane_result)
  );

  // slot and entry of each operation in the lane
  localparam int TAG_STAGES = ge_pkg::FMA_LATENCY;

  logic [2:0] tag_slot [TAG_STAGES];
  logic       tag_entry [TAG_STAGES];

  always_ff @(posedge clk) begin
    tag_slot[0] <= op_slot;
    tag_entry[0] <= op_entry;
    for (int i = 1; i < TAG_STAGES; i++) begin
      tag_slot[i] <= tag_slot[i-1];
      tag_entry[i] <= tag_entry[i-1];
    end
  end

  logic [2:0] result_slot;
  logic       result_entry;

  assign result_slot = tag_slot[TAG_STAGES-1];
  assign result_entry = tag_entry[TAG_STAGES-1];

  // ---------------------------------------------------------------------
  // fixed-point conversion of X, Y and Z

  logic        fix_valid;
  logic [31:0] fix_result;
  logic [2:0]  fix_tag;

  fp_to_fixed #(
    .TAG_BITS (3)
  ) u_fix (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (lane_valid && result_slot >= SLOT_FMA_X),
    .value       (lane_result),
    .to_unsigned (result_slot == SLOT_FMA_Z),
    .in_tag      ({result_entry, result_slot[1:0]}),
    .out_valid   (fix_valid),
    .result      (fix_result),
    .out_tag     (fix_tag)
  );

  // ---------------------------------------------------------------------
  // output entries

  logic [31:0] out_x [2];
  logic [31:0] out_y [2];
  logic [31:0] out_z [2];
  logic [31:0] out_iw [2];
  logic [31:0] out_s [2];
  logic [31:0] out_t [2];
  logic [31:0] out_color [2];
  logic [2:0]  out_flags [2];
  logic [1:0]  out_done;
  logic        alloc_write;
  logic        out_read;
  logic        out_pop;

  assign alloc_entry = alloc_write;
  assign fifo_valid = out_done[out_read];
  assign out_pop = fifo_valid & fifo_ready;

  always_ff @(posedge clk) begin
    if (start_vertex) begin
      out_iw[alloc_write] <= iw_queue[iw_read];
      out_color[alloc_write] <= queue_color[queue_read];
      out_flags[alloc_write] <= queue_flags[queue_read];
    end
    if (start_marker) begin
      out_x[alloc_write] <= 32'd0;
      out_y[alloc_write] <= 32'd0;
      out_z[alloc_write] <= 32'd0;
      out_iw[alloc_write] <= 32'd0;
      out_s[alloc_write] <= 32'd0;
      out_t[alloc_write] <= 32'd0;
      out_color[alloc_write] <= 32'd0;
      out_flags[alloc_write] <= 3'b110;
    end
    if (lane_valid && result_slot == SLOT_MUL_S) begin
      out_s[result_entry] <= lane_result;
    end
    if (lane_valid && result_slot == SLOT_MUL_T) begin
      out_t[result_entry] <= lane_result;
    end
    if (fix_valid) begin
      case (fix_tag[1:0])
        2'd1: out_x[fix_tag[2]] <= fix_result;
        2'd2: out_y[fix_tag[2]] <= fix_result;
        default: out_z[fix_tag[2]] <= fix_result;
      endcase
    end
  end

  // An entry is done when its Z arrives, which is always its last field.
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_write <= 1'b0;
      out_read <= 1'b0;
      out_count <= 2'd0;
      out_done <= 2'b00;
    end else begin
      if (pop) begin
        alloc_write <= ~alloc_write;
      end
      if (out_pop) begin
        out_read <= ~out_read;
        out_done[out_read] <= 1'b0;
      end
      if (start_marker) begin
        out_done[alloc_write] <= 1'b1;
      end
      if (fix_valid && fix_tag[1:0] == 2'd3) begin
        out_done[fix_tag[2]] <= 1'b1;
      end
      out_count <= out_count + 2'(pop) - 2'(out_pop);
    end
  end

  assign fifo_entry = {29'd0, out_flags[out_read], out_color[out_read], out_t[out_read], out_s[out_read],
                       out_iw[out_read], out_z[out_read], out_y[out_read], out_x[out_read]};

  // unit status
  assign empty = queue_count == 3'd0 && out_count == 2'd0;
  assign busy = ~empty;

endmodule
