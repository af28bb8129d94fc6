// Geometry engine top level
//
// Six units in a west-to-east chain: control, the vertex cache, transform and
// lighting, the clipper, the viewport and the output FIFO. A root clock gate,
// opened by the wake logic, feeds one gate per unit, and each unit gate opens
// for the unit's own work, for a valid arriving at it, and during reset.
//
// LANES is 2 for the two-lane block. The three-lane derivative is the same
// RTL with GE_LANES defined as 3 by its design file and its synthesis, so
// that a bench instantiates the top without parameters for either design.
`ifndef GE_LANES
`define GE_LANES 2
`endif

module geometry_engine #(
  parameter int LANES = `GE_LANES
) (
  input  logic         clk,
  input  logic         clk_axi,
  input  logic         rst_n,
  input  logic         rst_axi_n,

  input  logic         vin_valid,
  output logic         vin_ready,
  input  logic         vin_first,
  input  logic [127:0] vin_data,

  output logic         vout_valid,
  input  logic         vout_ready,
  output logic         vout_first,
  output logic [127:0] vout_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  output logic         sts_idle,
  output logic         sts_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic rst;
  logic test_en;
  logic wake;
  logic activity;

  // gated clocks
  logic root_clk;
  logic cache_clk;
  logic tnl_clk;
  logic clip_clk;
  logic view_clk;
  logic fifo_clk;
  logic root_enable;
  logic cache_enable;
  logic tnl_enable;
  logic clip_enable;
  logic view_enable;
  logic fifo_enable;

  // control
  logic         active_bank;
  logic [2:0]   light_count;
  logic [1:0]   plane_enable;
  logic [191:0] vp_params;
  logic         state_wait;
  logic         state_switch;
  logic         store_req;
  logic         store_we;
  logic [7:0]   store_index;
  logic [31:0]  store_wdata;
  logic [3:0]   store_wstrb;
  logic         store_ack;
  logic [31:0]  store_rdata;
  logic         marker_sent;
  logic         nonfinite_reject;

  // cache to lanes
  logic         miss_valid;
  logic         miss_ready;
  logic [5:0]   miss_slot;
  logic [319:0] miss_vertex;
  logic         wr_valid;
  logic [5:0]   wr_slot;
  logic [319:0] wr_entry;

  // assembly to clipper
  logic         tri_valid;
  logic         tri_ready;
  logic [17:0]  tri_slots;
  logic         tri_live;
  logic         tri_draw_end;
  logic         tri_done;
  logic         cache_rd_en;
  logic [5:0]   cache_rd_slot;
  logic [319:0] cache_rd_entry;

  // clipper on the lanes
  logic                 lane_req;
  logic                 lane_grant;
  logic                 lane_op_valid;
  logic [32*LANES-1:0]  lane_a;
  logic [32*LANES-1:0]  lane_b;
  logic [32*LANES-1:0]  lane_c;
  logic                 lane_res_valid;
  logic [32*LANES-1:0]  lane_res;

  // clipper to viewport to FIFO
  logic         vp_valid;
  logic         vp_ready;
  logic [226:0] vp_vertex;
  logic         fifo_valid;
  logic         fifo_ready;
  logic [255:0] fifo_entry;

  // unit status
  logic input_empty;
  logic cache_busy;
  logic cache_empty;
  logic tnl_busy;
  logic tnl_empty;
  logic clip_busy;
  logic clip_empty;
  logic view_busy;
  logic view_empty;
  logic fifo_busy;
  logic fifo_empty;

  assign test_en = scan_en | test_mode;
  assign scan_out = '0;

  // clock gates
  // The skid buffer in u_cache runs on the ungated clock and takes the input
  // beats, so vin_valid does not open the cache gate.
  assign cache_enable = cache_busy | wr_valid | tri_done | cache_rd_en | state_switch | rst;
  assign tnl_enable = tnl_busy | miss_valid | store_req | lane_req | lane_op_valid | rst;
  assign clip_enable = clip_busy | tri_valid | lane_grant | lane_res_valid | rst;
  assign view_enable = view_busy | vp_valid | rst;
  assign fifo_enable = fifo_busy | fifo_valid | rst;
  assign activity = cache_enable | tnl_enable | clip_enable | view_enable | fifo_enable | vin_valid;
  assign root_enable = wake | rst;

  clock_gate u_root_gate (
    .clk     (clk),
    .en      (root_enable),
    .test_en (test_en),
    .gclk    (root_clk)
  );

  clock_gate u_cache_gate (
    .clk     (root_clk),
    .en      (cache_enable),
    .test_en (test_en),
    .gclk    (cache_clk)
  );

  clock_gate u_tnl_gate (
    .clk     (root_clk),
    .en      (tnl_enable),
    .test_en (test_en),
    .gclk    (tnl_clk)
  );

  clock_gate u_clip_gate (
    .clk     (root_clk),
    .en      (clip_enable),
    .test_en (test_en),
    .gclk    (clip_clk)
  );

  clock_gate u_view_gate (
    .clk     (root_clk),
    .en      (view_enable),
    .test_en (test_en),
    .gclk    (view_clk)
  );

  clock_gate u_fifo_gate (
    .clk     (root_clk),
    .en      (fifo_enable),
    .test_en (test_en),
    .gclk    (fifo_clk)
  );

  // units
  control #(
    .LANES (LANES)
  ) u_ctrl (
    .clk          (clk),
    .clk_axi      (clk_axi),
    .rst_n        (rst_n),
    .rst_axi_n    (rst_axi_n),
    .rst          (rst),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .sts_idle     (sts_idle),
    .sts_irq      (sts_irq),
    .active_bank  (active_bank),
    .light_count  (light_count),
    .plane_enable (plane_enable),
    .vp_params    (vp_params),
    .state_wait   (state_wait),
    .state_switch (state_switch),
    .store_req    (store_req),
    .store_we     (store_we),
    .store_index  (store_index),
    .store_wdata  (store_wdata),
    .store_wstrb  (store_wstrb),
    .store_ack    (store_ack),
    .store_rdata  (store_rdata),
    .marker_sent  (marker_sent),
    .nonfinite_reject (nonfinite_reject),
    .input_empty  (input_empty),
    .cache_empty  (cache_empty),
    .cache_busy   (cache_busy),
    .tnl_empty    (tnl_empty),
    .clip_empty   (clip_empty),
    .view_empty   (view_empty),
    .fifo_empty   (fifo_empty),
    .activity     (activity),
    .wake         (wake),
    .test_en      (test_en)
  );

  vertex_cache u_cache (
    .clk            (clk),
    .gclk           (cache_clk),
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
    .busy           (cache_busy),
    .empty          (cache_empty),
    .input_empty    (input_empty)
  );

  transform_light #(
    .LANES (LANES)
  ) u_tnl (
    .clk            (tnl_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_slot      (miss_slot),
    .miss_vertex    (miss_vertex),
    .wr_valid       (wr_valid),
    .wr_slot        (wr_slot),
    .wr_entry       (wr_entry),
    .lane_req       (lane_req),
    .lane_grant     (lane_grant),
    .lane_op_valid  (lane_op_valid),
    .lane_a         (lane_a),
    .lane_b         (lane_b),
    .lane_c         (lane_c),
    .lane_res_valid (lane_res_valid),
    .lane_res       (lane_res),
    .active_bank    (active_bank),
    .light_count    (light_count),
    .store_req      (store_req),
    .store_we       (store_we),
    .store_index    (store_index),
    .store_wdata    (store_wdata),
    .store_wstrb    (store_wstrb),
    .store_ack      (store_ack),
    .store_rdata    (store_rdata),
    .busy           (tnl_busy),
    .empty          (tnl_empty)
  );

  clipper #(
    .LANES (LANES)
  ) u_clip (
    .clk            (clip_clk),
    .rst            (rst),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready),
    .tri_slots      (tri_slots),
    .tri_live       (tri_live),
    .tri_draw_end   (tri_draw_end),
    .tri_done       (tri_done),
    .cache_rd_en    (cache_rd_en),
    .cache_rd_slot  (cache_rd_slot),
    .cache_rd_entry (cache_rd_entry),
    .lane_req       (lane_req),
    .lane_grant     (lane_grant),
    .lane_op_valid  (lane_op_valid),
    .lane_a         (lane_a),
    .lane_b         (lane_b),
    .lane_c         (lane_c),
    .lane_res_valid (lane_res_valid),
    .lane_res       (lane_res),
    .plane_enable   (plane_enable),
    .vp_valid       (vp_valid),
    .vp_ready       (vp_ready),
    .vp_vertex      (vp_vertex),
    .busy           (clip_busy),
    .empty          (clip_empty),
    .nonfinite_reject (nonfinite_reject)
  );

  viewport u_view (
    .clk        (view_clk),
    .rst        (rst),
    .vp_valid   (vp_valid),
    .vp_ready   (vp_ready),
    .vp_vertex  (vp_vertex),
    .vp_params  (vp_params),
    .fifo_valid (fifo_valid),
    .fifo_ready (fifo_ready),
    .fifo_entry (fifo_entry),
    .busy       (view_busy),
    .empty      (view_empty)
  );

  output_fifo u_fifo (
    .clk         (fifo_clk),
    .rst         (rst),
    .fifo_valid  (fifo_valid),
    .fifo_ready  (fifo_ready),
    .fifo_entry  (fifo_entry),
    .vout_valid  (vout_valid),
    .vout_ready  (vout_ready),
    .vout_first  (vout_first),
    .vout_data   (vout_data),
    .marker_sent (marker_sent),
    .busy        (fifo_busy),
    .empty       (fifo_empty)
  );

  // Every unit gate that opens finds the root gate open in the same cycle.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(cache_enable | tnl_enable | clip_enable | view_enable | fifo_enable) || root_enable);

endmodule
