// Transform and lighting. One microcoded schedule drives LANES FMA lanes in
// lockstep, each lane on its own vertex, so that one 64-bit constant read
// from the active bank serves every lane. A batch's results land in output
// registers, and the writer packs the color, adds the outcodes and writes one
// cache entry a cycle. Between batches the clipper can borrow the lanes.
module transform_light
  import ge_pkg::*;
  import tnl_schedule_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  miss_valid,
  output logic                  miss_ready,
  input  logic [5:0]            miss_slot,
  input  logic [319:0]          miss_vertex,
  output logic                  wr_valid,
  output logic [5:0]            wr_slot,
  output logic [319:0]          wr_entry,
  input  logic                  lane_req,
  output logic                  lane_grant,
  input  logic                  lane_op_valid,
  input  logic [32*LANES-1:0]   lane_a,
  input  logic [32*LANES-1:0]   lane_b,
  input  logic [32*LANES-1:0]   lane_c,
  output logic                  lane_res_valid,
  output logic [32*LANES-1:0]   lane_res,
  input  logic                  active_bank,
  input  logic [2:0]            light_count,
  input  logic                  store_req,
  input  logic                  store_we,
  input  logic [7:0]            store_index,
  input  logic [31:0]           store_wdata,
  input  logic [3:0]            store_wstrb,
  output logic                  store_ack,
  output logic [31:0]           store_rdata,
  output logic                  busy,
  output logic                  empty
);

  localparam int RESULTS = 9;

  // operand codes of the schedule
  localparam logic [1:0] C_ZERO = 2'd0;
  localparam logic [1:0] C_CONST = 2'd1;
  localparam logic [1:0] C_ACC = 2'd2;

  // destinations of final results
  localparam int OUT_RED = 6;

  genvar lane;

  // vertices waiting for the next batch
  logic [LANES-1:0]      next_valid;
  logic [5:0]            next_slot   [LANES];
  logic [319:0]          next_vertex [LANES];
  logic [LANES-1:0]      next_free;
  logic [LANES-1:0]      next_take;

  // vertices of the batch in issue
  logic [LANES-1:0]      cur_valid;
  logic [5:0]            cur_slot    [LANES];
  logic [31:0]           cur_input   [LANES][7];
  logic [95:0]           cur_pass    [LANES];

  // batch being written out
  logic [LANES-1:0]      out_valid;
  logic [5:0]            out_slot    [LANES];
  logic [95:0]           out_pass    [LANES];

  // fetch, read and issue stages of the sequencer
  logic                  fetch_valid;
  logic [5:0]            fetch_slot;
  logic [2:0]            fetch_lights;
  logic [5:0]            fetch_last;
  slot_t                 fetch_op;
  logic                  read_valid;
  logic                  read_last;
  logic                  read_first;
  slot_t                 read_op;
  logic                  issue_valid;
  logic                  issue_last;
  slot_t                 issue_op;
  logic [63:0]           constant_word;
  logic [2:0]            lights_clamped;
  logic                  start_batch;
  logic                  batch_load;

  // results in flight: one entry per stage of the lanes
  logic [FMA_LATENCY-1:0] wb_valid;
  slot_t                 wb_op       [FMA_LATENCY];
  logic [FMA_LATENCY-1:0] last_in_flight;

  // per-lane state
  logic [31:0]           acc         [LANES][13];
  logic [31:0]           light_term  [LANES][4];
  logic [31:0]           result_reg  [LANES][RESULTS];
  logic [LANES-1:0]      lane_in_valid;
  logic [31:0]           lane_in_a   [LANES];
  logic [31:0]           lane_in_b   [LANES];
  logic [31:0]           lane_in_c   [LANES];
  logic [LANES-1:0]      lane_out_valid;
  logic [31:0]           lane_out    [LANES];

  // lane sharing
  logic                  grant_q;
  logic                  drained;

  // writer
  logic                  write_run;
  logic [1:0]            write_lane;

  // store access
  typedef enum logic [2:0] {ACCESS_IDLE, ACCESS_READ, ACCESS_DATA, ACCESS_WRITE, ACCESS_DONE} access_t;
  access_t               access_state;
  logic                  access_bank;
  logic [63:0]           access_word;
  logic                  store_clk;
  logic                  store_enable;
  logic                  bank_ce     [2];
  logic                  bank_we     [2];
  logic [6:0]            bank_addr   [2];
  logic [63:0]           bank_wdata  [2];
  logic [63:0]           bank_rdata  [2];

  assign lights_clamped = (light_count > 3'd4) ? 3'd4 : light_count;

  // input buffer
  always_comb begin
    next_take = '0;
    for (int i = 0; i < LANES; i++) begin
      next_free[i] = !next_valid[i];
    end
    for (int i = LANES - 1; i >= 0; i--) begin
      if (next_free[i]) begin
        next_take = '0;
        next_take[i] = 1'b1;
      end
    end
  end

  assign miss_ready = !rst && !batch_load && (next_valid != {LANES{1'b1}});

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= '0;
    end else if (batch_load) begin
      next_valid <= '0;
    end else if (miss_valid && miss_ready) begin
      next_valid <= next_valid | next_take;
    end
  end

  for (lane = 0; lane < LANES; lane++) begin : g_next
    always_ff @(posedge clk) begin
      if (miss_valid && miss_ready && next_take[lane]) begin
        next_slot[lane] <= miss_slot;
        next_vertex[lane] <= miss_vertex;
      end
    end
  end

  // fetch stage: the constant word of each slot is read two cycles ahead
  assign start_batch = (next_valid != '0) && !lane_req && !grant_q;
  assign fetch_op = slot_op(fetch_lights, fetch_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_slot <= '0;
      fetch_lights <= '0;
      fetch_last <= '0;
    end else if (fetch_valid && fetch_slot != fetch_last) begin
      fetch_slot <= fetch_slot + 6'd1;
    end else if (start_batch && !(read_valid && read_first) && !(fetch_valid && fetch_slot == 6'd0)) begin
      fetch_valid <= 1'b1;
      fetch_slot <= '0;
      fetch_lights <= lights_clamped;
      fetch_last <= slot_count(lights_clamped) - 6'd1;
    end else begin
      fetch_valid <= 1'b0;
    end
  end

  // A new batch is started only when the one before has moved its
  // vertices out of the input buffer, which happens two cycles after its
  // first fetch; the last slot of a batch is always at least that late.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      read_valid <= fetch_valid;
      issue_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_op <= fetch_op;
    read_last <= fetch_slot == fetch_last;
    read_first <= fetch_slot == 6'd0;
    issue_op <= read_op;
    issue_last <= read_last;
  end

  assign batch_load = read_valid && read_first;

  // the read word of the active bank, registered before it reaches the lanes
  always_ff @(posedge clk) begin
    if (read_valid) begin
      constant_word <= active_bank ? bank_rdata[1] : bank_rdata[0];
    end
  end

  // batch registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= '0;
      out_valid <= '0;
    end else begin
      if (issue_valid && issue_last) begin
        out_valid <= cur_valid;
      end
      if (batch_load) begin
        cur_valid <= next_valid;
      end
    end
  end

  for (lane = 0; lane < LANES; lane++) begin : g_batch
    always_ff @(posedge clk) begin
      if (issue_valid && issue_last) begin
        out_slot[lane] <= cur_slot[lane];
        out_pass[lane] <= cur_pass[lane];
      end
      if (batch_load) begin
        cur_slot[lane] <= next_slot[lane];
        cur_pass[lane] <= next_vertex[lane][319:224];
        for (int k = 0; k < 7; k++) begin
          cur_input[lane][k] <= next_vertex[lane][32*k +: 32];
        end
      end
    end
  end

  // results in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= '0;
      last_in_flight <= '0;
    end else begin
      wb_valid <= {wb_valid[FMA_LATENCY-2:0], issue_valid && issue_op.valid};
      last_in_flight <= {last_in_flight[FMA_LATENCY-2:0], issue_valid && issue_last};
    end
  end

  always_ff @(posedge clk) begin
    wb_op[0] <= issue_op;
    for (int k = 1; k < FMA_LATENCY; k++) begin
      wb_op[k] <= wb_op[k-1];
    end
  end

  // lanes
  for (lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] a_value;
    logic [31:0] b_value;
    logic [31:0] c_value;
    logic        result_here;
    slot_t       back;
    logic [31:0] input_word  [8];
    logic [31:0] acc_word    [16];

    assign back = wb_op[FMA_LATENCY-1];
    assign result_here = wb_valid[FMA_LATENCY-1] && lane_out_valid[lane];

    // Input code 7 and accumulators 13 to 15 fit the operand fields but have
    // no register. They read the last register of their array, so every code
    // gives a defined value and the mux needs no decode.
    for (genvar k = 0; k < 7; k++) begin : g_input_word
      assign input_word[k] = cur_input[lane][k];
    end
    assign input_word[7] = cur_input[lane][6];

    for (genvar k = 0; k < 13; k++) begin : g_acc_word
      assign acc_word[k] = acc[lane][k];
    end
    assign acc_word[13] = acc[lane][12];
    assign acc_word[14] = acc[lane][12];
    assign acc_word[15] = acc[lane][12];

    // operand a: a vertex input or a light term, with the bypass
    always_comb begin
      if (!issue_op.a[3]) begin
        a_value = input_word[issue_op.a[2:0]];
      end else if (result_here && back.mwrite && back.dot == issue_op.a[1:0]) begin
        a_value = lane_out[lane];
      end else begin
        a_value = light_term[lane][issue_op.a[1:0]];
      end
    end

    assign b_value = issue_op.half ? constant_word[63:32] : constant_word[31:0];

    // operand c: zero, the ambient term or the chain's partial result
    always_comb begin
      case (issue_op.c)
        C_CONST: c_value = constant_word[63:32];
        C_ACC: begin
          if (result_here && !back.final_op && !back.mwrite && back.acc == issue_op.acc) begin
            c_value = lane_out[lane];
          end else begin
            c_value = acc_word[issue_op.acc];
          end
        end
        default: c_value = '0;
      endcase
    end

    assign lane_in_valid[lane] = grant_q ? lane_op_valid : (issue_valid && issue_op.valid && cur_valid[lane]);
    assign lane_in_a[lane] = grant_q ? lane_a[32*lane +: 32] : a_value;
    assign lane_in_b[lane] = grant_q ? lane_b[32*lane +: 32] : b_value;
    assign lane_in_c[lane] = grant_q ? lane_c[32*lane +: 32] : c_value;

    fma_lane u_lane (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (lane_in_valid[lane]),
      .a         (lane_in_a[lane]),
      .b         (lane_in_b[lane]),
      .c         (lane_in_c[lane]),
      .relu      (!grant_q && issue_op.relu),
      .out_valid (lane_out_valid[lane]),
      .result    (lane_out[lane])
    );

    assign lane_res[32*lane +: 32] = lane_out[lane];

    // write-back of the sequencer's results
    always_ff @(posedge clk) begin
      if (result_here) begin
        if (back.mwrite) begin
          light_term[lane][back.dot] <= lane_out[lane];
        end else if (back.final_op) begin
          result_reg[lane][back.dest] <= lane_out[lane];
        end else begin
          acc[lane][back.acc] <= lane_out[lane];
        end
      end
      if (issue_valid && issue_op.capture) begin
        result_reg[lane][issue_op.dest] <= constant_word[63:32];
      end
    end
  end

  // lane sharing: granted only when nothing of the sequencer is in flight
  assign drained = !fetch_valid && !read_valid && !issue_valid && (wb_valid == '0) && (last_in_flight == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= lane_req && (grant_q || drained);
    end
  end

  assign lane_grant = grant_q;
  assign lane_res_valid = grant_q && lane_out_valid[0];

  // writer: packs one lane's results into a cache entry per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      write_run <= 1'b0;
      write_lane <= '0;
    end else if (last_in_flight[FMA_LATENCY-1]) begin
      write_run <= 1'b1;
      write_lane <= '0;
    end else if (write_run) begin
      if (write_lane == 2'(LANES - 1)) begin
        write_run <= 1'b0;
      end
      write_lane <= write_lane + 2'd1;
    end
  end

  logic [31:0] entry_value [RESULTS];
  logic [95:0] entry_pass;
  logic [31:0] entry_color;
  logic [31:0] entry_flags;

  always_comb begin
    for (int k = 0; k < RESULTS; k++) begin
      entry_value[k] = result_reg[0][k];
    end
    entry_pass = out_pass[0];
    for (int i = 1; i < LANES; i++) begin
      if (write_lane == 2'(i)) begin
        for (int k = 0; k < RESULTS; k++) begin
          entry_value[k] = result_reg[i][k];
        end
        entry_pass = out_pass[i];
      end
    end
  end

  // color packing: clamp, 8 bits, then the vertex color in fixed point
  function automatic logic [7:0] pack_channel(input logic [31:0] sum, input logic [7:0] vertex);
    logic [7:0]  exponent;
    logic [16:0] q16;
    logic [24:0] scaled;
    logic [7:0]  c8;
    logic [16:0] product;
    logic [16:0] rounded;
    exponent = sum[30:23];
    if (sum[31] || exponent == 8'd0 || (exponent == 8'hff && sum[22:0] != '0)) begin
      q16 = '0;
    end else if (exponent >= 8'd127) begin
      q16 = 17'h10000;
    end else if (exponent < 8'd111) begin
      q16 = '0;
    end else begin
      q16 = 17'({1'b1, sum[22:0]} >> (8'd134 - exponent));
    end
    scaled = ({8'd0, q16} << 8) - {8'd0, q16} + 25'd32768;
    c8 = scaled[23:16];
    product = c8 * vertex + 17'd128;
    rounded = product + (product >> 8);
    pack_channel = rounded[15:8];
  endfunction

  // exact a < b, true when either is a NaN; denormals read as zero
  function automatic logic fp_below(input logic [31:0] a, input logic [31:0] b);
    logic a_nan;
    logic b_nan;
    logic a_zero;
    logic b_zero;
    logic a_negative;
    logic b_negative;
    a_nan = (a[30:23] == 8'hff) && (a[22:0] != '0);
    b_nan = (b[30:23] == 8'hff) && (b[22:0] != '0);
    a_zero = a[30:23] == 8'd0;
    b_zero = b[30:23] == 8'd0;
    a_negative = a[31] && !a_zero;
    b_negative = b[31] && !b_zero;
    if (a_nan || b_nan) begin
      fp_below = 1'b1;
    end else if (a_zero && b_zero) begin
      fp_below = 1'b0;
    end else if (a_negative != b_negative) begin
      fp_below = a_negative;
    end else if (!a_negative) begin
      fp_below = (a_zero ? 31'd0 : a[30:0]) < (b_zero ? 31'd0 : b[30:0]);
    end else begin
      fp_below = (a_zero ? 31'd0 : a[30:0]) > (b_zero ? 31'd0 : b[30:0]);
    end
  endfunction

  function automatic logic fp_is_nan(input logic [31:0] a);
    fp_is_nan = (a[30:23] == 8'hff) && (a[22:0] != '0);
  endfunction

  // NaN or infinity
  function automatic logic fp_not_finite(input logic [31:0] a);
    fp_not_finite = a[30:23] == 8'hff;
  endfunction

  function automatic logic fp_outside(input logic [31:0] distance);
    fp_outside = fp_is_nan(distance) || (distance[31] && distance[30:23] != 8'd0);
  endfunction

  always_comb begin
    logic [31:0] minus_w;
    logic [31:0] vertex_color;
    vertex_color = entry_pass[95:64];
    entry_color = {vertex_color[31:24],
                   pack_channel(entry_value[OUT_RED + 2], vertex_color[23:16]),
                   pack_channel(entry_value[OUT_RED + 1], vertex_color[15:8]),
                   pack_channel(entry_value[OUT_RED], vertex_color[7:0])};
    minus_w = {!entry_value[3][31], entry_value[3][30:0]};
    entry_flags = '0;
    entry_flags[PLANE_LEFT] = fp_below(entry_value[0], minus_w);
    entry_flags[PLANE_RIGHT] = fp_below(entry_value[3], entry_value[0]);
    entry_flags[PLANE_BOTTOM] = fp_below(entry_value[1], minus_w);
    entry_flags[PLANE_TOP] = fp_below(entry_value[3], entry_value[1]);
    entry_flags[PLANE_NEAR] = fp_below(entry_value[2], minus_w);
    entry_flags[PLANE_FAR] = fp_below(entry_value[3], entry_value[2]);
    entry_flags[PLANE_USER0] = fp_outside(entry_value[4]);
    entry_flags[PLANE_USER1] = fp_outside(entry_value[5]);
    entry_flags[8] = fp_not_finite(entry_value[0]) || fp_not_finite(entry_value[1])
                     || fp_not_finite(entry_value[2]) || fp_not_finite(entry_value[3]);
    entry_flags[9] = fp_not_finite(entry_value[4]);
    entry_flags[10] = fp_not_finite(entry_value[5]);
  end

  logic write_here;
  logic [5:0] write_slot;

  always_comb begin
    write_here = write_run && out_valid[0] && write_lane == 2'd0;
    write_slot = out_slot[0];
    for (int i = 1; i < LANES; i++) begin
      if (write_lane == 2'(i)) begin
        write_here = write_run && out_valid[i];
        write_slot = out_slot[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= write_here;
    end
  end

  always_ff @(posedge clk) begin
    if (write_here) begin
      wr_slot <= write_slot;
      wr_entry <= {entry_flags, entry_color, entry_pass[63:0],
                   entry_value[5], entry_value[4], entry_value[3], entry_value[2], entry_value[1], entry_value[0]};
    end
  end

  // store access from AXI: a read, or a read-modify-write of the 64-bit word
  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
      store_ack <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (store_req && !store_ack) begin
            access_state <= ACCESS_READ;
            access_bank <= !active_bank;
          end else if (!store_req) begin
            store_ack <= 1'b0;
          end
        end
        ACCESS_READ: begin
          access_state <= ACCESS_DATA;
        end
        ACCESS_DATA: begin
          access_word <= access_bank ? bank_rdata[1] : bank_rdata[0];
          access_state <= store_we ? ACCESS_WRITE : ACCESS_DONE;
        end
        ACCESS_WRITE: begin
          access_state <= ACCESS_DONE;
        end
        default: begin
          store_ack <= 1'b1;
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_DATA) begin
      store_rdata <= store_index[0] ? (access_bank ? bank_rdata[1][63:32] : bank_rdata[0][63:32])
                                    : (access_bank ? bank_rdata[1][31:0] : bank_rdata[0][31:0]);
    end
  end

  logic [63:0] merged_word;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      merged_word[8*k +: 8] = (store_wstrb[k] && !store_index[0]) ? store_wdata[8*k +: 8] : access_word[8*k +: 8];
      merged_word[32 + 8*k +: 8] = (store_wstrb[k] && store_index[0]) ? store_wdata[8*k +: 8] : access_word[32 + 8*k +: 8];
    end
  end

  // bank ports: the active bank serves the sequencer, the idle one AXI
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_port
    always_comb begin
      if (active_bank == 1'(bank) && !(access_state != ACCESS_IDLE && access_bank == 1'(bank))) begin
        bank_ce[bank] = fetch_valid;
        bank_we[bank] = 1'b0;
        bank_addr[bank] = fetch_op.word;
        bank_wdata[bank] = '0;
      end else begin
        bank_ce[bank] = access_bank == 1'(bank) && (access_state == ACCESS_READ || access_state == ACCESS_WRITE);
        bank_we[bank] = access_state == ACCESS_WRITE;
        bank_addr[bank] = store_index[7:1];
        bank_wdata[bank] = merged_word;
      end
    end
  end

  assign store_enable = rst || fetch_valid || read_valid || store_req || access_state != ACCESS_IDLE;

  clock_gate u_store_gate (
    .clk     (clk),
    .en      (store_enable),
    .test_en (scan_en || test_mode),
    .gclk    (store_clk)
  );

  sram_128x64_1p u_bank0 (
    .clk   (store_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_128x64_1p u_bank1 (
    .clk   (store_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  // activity
  assign empty = (next_valid == '0) && drained && !write_run && !wr_valid;
  assign busy = (next_valid != '0) || !drained || write_run || wr_valid || grant_q
                || access_state != ACCESS_IDLE || store_ack;

endmodule
