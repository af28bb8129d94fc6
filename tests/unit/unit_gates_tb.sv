// Testbench of the unit clock gates of geometry_engine
`timescale 1ns / 1ps

module unit_gates_tb;

  localparam int UNITS = 5;
  localparam int WATCHDOG = 20000;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_LIGHTS = 12'h040;
  localparam logic [11:0] ADDR_STORE = 12'h400;

  logic clk = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_n = 1'b0;
  logic rst_axi_n = 1'b0;

  // clk_axi rises with every other clk rising edge, as at the top level
  always begin
    #0.625;
    clk_axi = ~clk_axi;
    clk = 1'b1;
    #0.625;
    clk = 1'b0;
  end

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = 4'hf;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         vin_ready;
  logic         vout_valid;
  logic         vout_first;
  logic [127:0] vout_data;
  logic         sts_idle;
  logic         sts_irq;
  logic [15:0]  scan_out;

  geometry_engine dut (
    .clk         (clk),
    .clk_axi     (clk_axi),
    .rst_n       (rst_n),
    .rst_axi_n   (rst_axi_n),
    .vin_valid   (1'b0),
    .vin_ready   (vin_ready),
    .vin_first   (1'b0),
    .vin_data    (128'd0),
    .vout_valid  (vout_valid),
    .vout_ready  (1'b1),
    .vout_first  (vout_first),
    .vout_data   (vout_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .sts_idle    (sts_idle),
    .sts_irq     (sts_irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Each unit gate may only open for the unit's busy, for the valid of every
  // handshake into the unit and for reset. These are the terms at the unit's
  // own ports, so a wrong enable at the top level shows as a clock edge here.
  string unit_name [UNITS] = '{"cache", "tnl", "clip", "view", "fifo"};
  logic [UNITS-1:0] allowed;
  logic [UNITS-1:0] unit_clock;

  assign allowed[0] = dut.u_cache.busy | dut.u_cache.wr_valid | dut.u_cache.tri_done | dut.u_cache.cache_rd_en |
                      dut.u_cache.state_switch | dut.u_cache.rst;
  assign allowed[1] = dut.u_tnl.busy | dut.u_tnl.miss_valid | dut.u_tnl.store_req | dut.u_tnl.lane_req |
                      dut.u_tnl.lane_op_valid | dut.u_tnl.rst;
  assign allowed[2] = dut.u_clip.busy | dut.u_clip.tri_valid | dut.u_clip.lane_grant | dut.u_clip.lane_res_valid |
                      dut.u_clip.rst;
  assign allowed[3] = dut.u_view.busy | dut.u_view.vp_valid | dut.u_view.rst;
  assign allowed[4] = dut.u_fifo.busy | dut.u_fifo.fifo_valid | dut.u_fifo.rst;

  assign unit_clock[0] = dut.u_cache.gclk;
  assign unit_clock[1] = dut.u_tnl.clk;
  assign unit_clock[2] = dut.u_clip.clk;
  assign unit_clock[3] = dut.u_view.clk;
  assign unit_clock[4] = dut.u_fifo.clk;

  int unit_edges [UNITS];
  int edges_seen [UNITS];
  int root_edges = 0;
  int root_seen = 0;
  int closed_with_root [UNITS];
  int passed = 0;
  int failed = 0;
  bit armed = 1'b0;
  logic [UNITS-1:0] allowed_before;

  initial begin
    for (int u = 0; u < UNITS; u++) begin
      unit_edges[u] = 0;
      edges_seen[u] = 0;
      closed_with_root[u] = 0;
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : gen_count
    always @(posedge unit_clock[u])
      unit_edges[u] = unit_edges[u] + 1;
  end

  always @(posedge dut.root_clk)
    root_edges = root_edges + 1;

  // Judged at the falling edge: the enables of the cycle are settled there,
  // and the edges counted are those of the rising edge just before.
  always @(negedge clk) begin
    bit root_ran;
    root_ran = root_edges != root_seen;
    root_seen = root_edges;
    for (int u = 0; u < UNITS; u++) begin
      if (armed && !allowed_before[u]) begin
        if (unit_edges[u] != edges_seen[u]) begin
          failed++;
          if (failed <= 10)
            $display("FAIL: the %s clock rose at %0t with none of the unit's enable terms high", unit_name[u], $time);
        end else if (root_ran) begin
          closed_with_root[u]++;
        end
      end
      edges_seen[u] = unit_edges[u];
    end
    allowed_before = allowed;
    armed = dut.rst === 1'b0;
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    @(negedge clk_axi);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wvalid = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    while (!(aw_done && w_done)) begin
      @(posedge clk_axi);
      if (axi_awready) aw_done = 1'b1;
      if (axi_wready) w_done = 1'b1;
      @(negedge clk_axi);
      if (aw_done) axi_awvalid = 1'b0;
      if (w_done) axi_wvalid = 1'b0;
    end
    axi_bready = 1'b1;
    do @(posedge clk_axi); while (!axi_bvalid);
    @(negedge clk_axi);
    axi_bready = 1'b0;
  endtask

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (40) @(negedge clk);

    // store words and a commit with no vertex in the engine
    for (int i = 0; i < 8; i++) begin
      axi_write(ADDR_STORE + 12'(4 * i), 32'h3f80_0000);
      repeat (6) @(negedge clk);
    end
    axi_write(ADDR_LIGHTS, 32'd1);
    axi_write(ADDR_COMMIT, 32'd1);
    repeat (100) @(negedge clk);

    for (int u = 0; u < UNITS; u++) begin
      $display("%s: %0d clock edges, %0d cycles closed while the root clock ran", unit_name[u], unit_edges[u],
               closed_with_root[u]);
    end
    if (closed_with_root[2] == 0) begin
      failed++;
      $display("FAIL: the root clock never ran while the clipper was idle");
    end else begin
      passed++;
    end
    if (failed == 0)
      passed++;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("FAIL: watchdog after %0d cycles", WATCHDOG);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
