// Top-level bench of sts_idle and STATUS.idle, seen only at the ports
`timescale 1ns / 1ps

`ifndef GE_LANES
`define GE_LANES 2
`endif

module status_idle_tb;

  localparam int WATCHDOG = 100000;
  localparam int EDGES = WATCHDOG + 16;
  localparam int HOLD_CYCLES = 400;
  localparam int PAUSE_CYCLES = 200;
  localparam int SETTLE_CYCLES = 100;
  localparam int READY_DELAY = 6;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_LIGHTS = 12'h040;
  localparam logic [11:0] ADDR_PLANES = 12'h044;
  localparam logic [11:0] ADDR_VP_SX = 12'h048;
  localparam logic [11:0] ADDR_STORE = 12'h400;

  localparam logic [31:0] ID_VALUE = `GE_LANES == 3 ? 32'h4745_0304 : 32'h4745_0204;
  localparam logic [1:0] OKAY = 2'b00;

  // vertex flags in beat 0
  localparam logic [2:0] DRAW_END = 3'b001;
  localparam logic [2:0] NEW_STATE = 3'b010;
  localparam logic [2:0] DRAW_START = 3'b100;

  // FP32 constants
  localparam logic [31:0] F_ZERO = 32'h0000_0000;
  localparam logic [31:0] F_ONE = 32'h3f80_0000;
  localparam logic [31:0] F_HALF = 32'h3f00_0000;
  localparam logic [31:0] F_HUNDRED = 32'h42c8_0000;
  localparam logic [31:0] F_0_1 = 32'h3dcc_cccd;
  localparam logic [31:0] F_0_2 = 32'h3e4c_cccd;
  localparam logic [31:0] F_0_3 = 32'h3e99_999a;
  localparam logic [31:0] F_0_6 = 32'h3f19_999a;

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

  logic         vin_valid = 1'b0;
  logic         vin_ready;
  logic         vin_first = 1'b0;
  logic [127:0] vin_data = '0;
  logic         vout_valid;
  logic         vout_first;
  logic [127:0] vout_data;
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
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         sts_idle;
  logic         sts_irq;
  logic [15:0]  scan_out;

  geometry_engine dut (
    .clk         (clk),
    .clk_axi     (clk_axi),
    .rst_n       (rst_n),
    .rst_axi_n   (rst_axi_n),
    .vin_valid   (vin_valid),
    .vin_ready   (vin_ready),
    .vin_first   (vin_first),
    .vin_data    (vin_data),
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
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .sts_idle    (sts_idle),
    .sts_irq     (sts_irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("pass %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Outputs sampled at the falling edge of clk
  // The block's outputs come from registers, so they are settled there. The
  // value of sts_idle sampled after a clk_axi edge is the one that edge set.
  logic sampled_vin_ready = 1'b0;
  logic sampled_vout_valid = 1'b0;
  logic [127:0] sampled_vout_data = '0;
  logic sampled_awready = 1'b0;
  logic sampled_wready = 1'b0;
  logic sampled_bvalid = 1'b0;
  logic [1:0] sampled_bresp = '0;
  logic sampled_arready = 1'b0;
  logic sampled_rvalid = 1'b0;
  logic [31:0] sampled_rdata = '0;
  logic [1:0] sampled_rresp = '0;

  int core_edge = 0;
  bit axi_edge_at [EDGES];
  logic idle_at [EDGES];

  always @(negedge clk) begin
    sampled_vin_ready = vin_ready;
    sampled_vout_valid = vout_valid;
    sampled_vout_data = vout_data;
    sampled_awready = axi_awready;
    sampled_wready = axi_wready;
    sampled_bvalid = axi_bvalid;
    sampled_bresp = axi_bresp;
    sampled_arready = axi_arready;
    sampled_rvalid = axi_rvalid;
    sampled_rdata = axi_rdata;
    sampled_rresp = axi_rresp;
    if (clk_axi === 1'b1 && core_edge < EDGES)
      idle_at[core_edge] = sts_idle;
  end

  // Transfers at each rising edge of clk
  bit vin_fire = 1'b0;
  bit aw_fire = 1'b0;
  bit w_fire = 1'b0;
  bit b_fire = 1'b0;
  bit ar_fire = 1'b0;
  bit r_fire = 1'b0;
  logic [1:0] b_resp_seen = '0;
  logic [1:0] r_resp_seen = '0;
  logic [31:0] r_data_seen = '0;
  int vin_edge = 0;
  bit out_second = 1'b0;
  int beats_out = 0;
  int markers = 0;
  int marker_edge = 0;

  always @(posedge clk) begin
    core_edge++;
    vin_fire = vin_valid && sampled_vin_ready === 1'b1;
    if (vin_fire)
      vin_edge = core_edge;
    if (sampled_vout_valid === 1'b1) begin
      beats_out++;
      if (out_second && sampled_vout_data[98]) begin
        markers++;
        marker_edge = core_edge;
      end
      out_second = ~out_second;
    end

    // clk_axi has already toggled when clk rises
    if (clk_axi === 1'b1 && core_edge < EDGES) begin
      axi_edge_at[core_edge] = 1'b1;
      aw_fire = axi_awvalid && sampled_awready === 1'b1;
      w_fire = axi_wvalid && sampled_wready === 1'b1;
      ar_fire = axi_arvalid && sampled_arready === 1'b1;
      b_fire = axi_bready && sampled_bvalid === 1'b1;
      r_fire = axi_rready && sampled_rvalid === 1'b1;
      b_resp_seen = sampled_bresp;
      r_resp_seen = sampled_rresp;
      r_data_seen = sampled_rdata;
    end
  end

  // Flag checks over the edge log
  function automatic int next_axi_edge(input int from);
    for (int n = from; n < core_edge; n++) begin
      if (axi_edge_at[n])
        return n;
    end
    return -1;
  endfunction

  task automatic check_flag(input string what, input int from, input int to, input logic value);
    int edges;
    int wrong;
    int first_wrong;
    edges = 0;
    wrong = 0;
    first_wrong = -1;
    for (int n = from; n <= to && n < core_edge; n++) begin
      if (!axi_edge_at[n])
        continue;
      edges++;
      if (idle_at[n] !== value) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = n;
      end
    end
    if (wrong == 0)
      check(edges > 0, $sformatf("%s: sts_idle %b at all %0d clk_axi edges from core edge %0d to %0d", what,
                                 value, edges, from, to));
    else
      check(1'b0, $sformatf("%s: sts_idle not %b at %0d of %0d clk_axi edges from core edge %0d to %0d, first at %0d",
                            what, value, wrong, edges, from, to, first_wrong));
  endtask

  // The flag must fall at the first clk_axi edge after C1 for a beat taken at C0
  task automatic check_fall(input string what, input int taken, input int to);
    int fall;
    fall = next_axi_edge(taken + 2);
    check_flag({what, ", from the fall bound"}, fall, to, 1'b0);
  endtask

  // The flag must be 1 at the first clk_axi edge two or more core edges after
  // the last output beat moved, and stay 1
  task automatic check_rise(input string what, input int last_beat);
    int rise;
    check_flag({what, ", until the bound after the last output beat"}, last_beat, last_beat + 1, 1'b0);
    rise = next_axi_edge(last_beat + 2);
    check_flag({what, ", from the rise bound on"}, rise, core_edge - 1, 1'b1);
  endtask

  // AXI accesses
  // Driven just after a clk_axi edge, judged at the next from the samples
  task automatic axi_step();
    do @(negedge clk); while (clk_axi !== 1'b1);
  endtask

  task automatic axi_read(input logic [11:0] address, input int ready_delay, output logic [31:0] data,
                          output logic [1:0] response, output int address_edge, output int response_edge);
    axi_step();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do axi_step(); while (!ar_fire);
    address_edge = core_edge;
    axi_arvalid = 1'b0;
    repeat (ready_delay) axi_step();
    axi_rready = 1'b1;
    do axi_step(); while (!r_fire);
    response_edge = core_edge;
    axi_rready = 1'b0;
    data = r_data_seen;
    response = r_resp_seen;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input int ready_delay,
                           output logic [1:0] response, output int address_edge, output int response_edge);
    bit address_done;
    bit data_done;
    axi_step();
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    address_edge = -1;
    while (!(address_done && data_done)) begin
      axi_step();
      if (axi_awvalid && aw_fire) begin
        address_done = 1'b1;
        address_edge = core_edge;
        axi_awvalid = 1'b0;
      end
      if (axi_wvalid && w_fire) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
    end
    repeat (ready_delay) axi_step();
    axi_bready = 1'b1;
    do axi_step(); while (!b_fire);
    response_edge = core_edge;
    axi_bready = 1'b0;
    response = b_resp_seen;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    int address_edge;
    int response_edge;
    axi_write(address, data, 0, response, address_edge, response_edge);
    if (response !== OKAY)
      check(1'b0, $sformatf("write of %h to 0x%h answered %b", data, address, response));
  endtask

  task automatic read_status(input string what, input logic [3:0] mask, input logic [3:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    int address_edge;
    int response_edge;
    axi_read(ADDR_STATUS, 0, data, response, address_edge, response_edge);
    check(response === OKAY && (data[3:0] & mask) === (expected & mask),
          $sformatf("%s: STATUS %h (%b), expected %b under mask %b", what, data, response, expected, mask));
  endtask

  // Identity transform, no lights, ambient 1.0, into the idle bank
  task automatic configure();
    for (int i = 0; i < 48; i++) begin
      logic [31:0] word;
      word = F_ZERO;
      if (i == 0 || i == 5 || i == 10 || i == 15 || i == 37 || i == 39 || i == 41)
        word = F_ONE;
      write_register(ADDR_STORE + 12'(4 * i), word);
    end
    write_register(ADDR_LIGHTS, 32'd0);
    write_register(ADDR_PLANES, 32'd0);
    for (int i = 0; i < 4; i++)
      write_register(ADDR_VP_SX + 12'(4 * i), F_HUNDRED);
    write_register(ADDR_VP_SX + 12'h010, F_HALF);
    write_register(ADDR_VP_SX + 12'h014, F_HALF);
  endtask

  // Input stream
  function automatic logic [127:0] beat0(input logic [15:0] index, input logic [2:0] flags,
                                         input logic [31:0] x, input logic [31:0] y);
    return {F_0_3, y, x, 13'd0, flags, index};
  endfunction

  localparam logic [127:0] BEAT1 = {F_ONE, F_ZERO, F_ZERO, F_ONE};
  localparam logic [127:0] BEAT2 = {32'd0, 32'hff80_8080, F_HALF, F_HALF};

  task automatic send_beat(input logic first, input logic [127:0] data, output int taken);
    vin_valid = 1'b1;
    vin_first = first;
    vin_data = data;
    do @(negedge clk); while (!vin_fire);
    taken = vin_edge;
    vin_valid = 1'b0;
    vin_first = 1'b0;
  endtask

  task automatic send_rest();
    int taken;
    send_beat(1'b0, BEAT1, taken);
    send_beat(1'b0, BEAT2, taken);
  endtask

  task automatic send_vertex(input logic [15:0] index, input logic [2:0] flags, input logic [31:0] x,
                             input logic [31:0] y, output int taken);
    send_beat(1'b1, beat0(index, flags, x, y), taken);
    send_rest();
  endtask

  task automatic wait_markers(input int count, output int last_beat);
    while (markers < count)
      @(negedge clk);
    last_beat = marker_edge;
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  // Main sequence
  int short_start;
  int short_end;
  int held_start;
  int held_taken;
  int commit_edge;
  int status_edge;
  int draw_end_edge;
  int reset_start;
  int reset_end;

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    int address_edge;
    int response_edge;
    int taken;
    int last_beat;
    int mark;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (40) @(negedge clk);

    // Idle after reset
    check_flag("idle after reset", core_edge - 20, core_edge - 1, 1'b1);
    read_status("STATUS after reset", 4'b1011, 4'b0001);

    // A read with the stream empty
    settle();
    axi_read(ADDR_ID, READY_DELAY, data, response, address_edge, response_edge);
    check(response === OKAY && data === ID_VALUE, $sformatf("read of ID gives %h (%b)", data, response));
    settle();
    check_flag("read: before the address handshake", address_edge - 20, address_edge - 4, 1'b1);
    check_flag("read: address handshake to response handshake", address_edge, response_edge, 1'b0);
    check_flag("read: from the edge after the response handshake", response_edge + 2, core_edge - 1, 1'b1);

    // A write with the stream empty
    axi_write(ADDR_LIGHTS, 32'd2, READY_DELAY, response, address_edge, response_edge);
    check(response === OKAY, $sformatf("write of LIGHTS answered %b", response));
    settle();
    check_flag("write: address handshake to response handshake", address_edge, response_edge, 1'b0);
    check_flag("write: from the edge after the response handshake", response_edge + 2, core_edge - 1, 1'b1);

    // Only a COMMIT pending, no vertex
    configure();
    axi_write(ADDR_COMMIT, 32'd1, 0, response, address_edge, response_edge);
    commit_edge = response_edge;
    repeat (4 * SETTLE_CYCLES) @(negedge clk);
    check_flag("COMMIT pending with no vertex", commit_edge + 2, core_edge - 1, 1'b1);
    read_status("STATUS with a COMMIT pending and no vertex", 4'b1011, 4'b0011);

    // A short draw, then a new_state vertex that waits for a COMMIT
    mark = markers;
    fork
      begin
        send_vertex(16'd0, NEW_STATE | DRAW_START, F_0_1, F_0_2, short_start);
        send_vertex(16'd1, 3'b000, F_0_6, F_0_1, taken);
        send_vertex(16'd2, DRAW_END, F_0_2, F_0_6, taken);
        send_beat(1'b1, beat0(16'd0, NEW_STATE | DRAW_START, F_0_2, F_0_1), held_start);
        send_beat(1'b0, BEAT1, held_taken);
        send_beat(1'b0, BEAT2, taken);
        send_vertex(16'd1, 3'b000, F_0_1, F_0_6, taken);
        send_vertex(16'd2, DRAW_END, F_0_6, F_0_2, taken);
      end
      begin
        wait_markers(mark + 1, short_end);
        repeat (HOLD_CYCLES) @(negedge clk);
        status_edge = core_edge;
        read_status("STATUS while the new_state vertex waits", 4'b1011, 4'b1000);
        configure();
        axi_write(ADDR_COMMIT, 32'd1, 0, response, commit_edge, response_edge);
      end
    join
    wait_markers(mark + 2, draw_end_edge);
    settle();
    $display("short draw: beat 0 at core edge %0d, marker at %0d; held vertex: beat 0 at %0d, beat 1 at %0d; COMMIT address at %0d; second marker at %0d",
             short_start, short_end, held_start, held_taken, commit_edge, draw_end_edge);
    check(held_taken > commit_edge, "held vertex: beat 1 taken only after the COMMIT");
    check_fall("short draw", short_start, short_end);
    check_flag("held vertex waits, no AXI access", held_start + 2, status_edge, 1'b0);
    check_flag("held vertex waits, through the COMMIT write", held_start + 2, commit_edge, 1'b0);
    check_flag("bank switch and the second draw", commit_edge, draw_end_edge - 1, 1'b0);
    check_flag("from the short draw to the end of the second", short_start + 4, draw_end_edge - 1, 1'b0);
    check_rise("second draw", draw_end_edge);
    read_status("STATUS after both draws", 4'b1011, 4'b0001);

    // A vertex partly received, the source pausing before beat 1
    settle();
    mark = markers;
    send_beat(1'b1, beat0(16'd0, DRAW_START | DRAW_END, F_0_1, F_0_1), taken);
    repeat (PAUSE_CYCLES) @(negedge clk);
    status_edge = core_edge;
    read_status("STATUS while a vertex is partly received", 4'b0001, 4'b0000);
    repeat (PAUSE_CYCLES) @(negedge clk);
    send_rest();
    wait_markers(mark + 1, last_beat);
    settle();
    check_fall("vertex partly received", taken, status_edge);
    check_flag("vertex partly received, to the end of its draw", taken + 4, last_beat - 1, 1'b0);
    check_rise("vertex partly received", last_beat);
    read_status("STATUS after the vertex partly received", 4'b1011, 4'b0001);

    // A core reset while idle
    // rst_n is sampled low at core edge k and high at k + 6, so the
    // synchronised reset holds from k + 1 to k + 6 and the core-side part
    // reads it one core cycle before the clk_axi edge.
    settle();
    reset_start = core_edge + 1;
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    reset_end = core_edge + 1;
    rst_n = 1'b1;
    settle();
    // The cache counts as busy for 2 core cycles after the reset while it settles its tags
    check_flag("core reset while idle, during and right after it", next_axi_edge(reset_start + 3), reset_end + 4,
               1'b0);
    check_flag("core reset while idle, after it", next_axi_edge(reset_end + 5), core_edge - 1, 1'b1);

    // An AXI reset while idle
    // rst_axi_n is sampled at clk_axi edges and goes through two flops on
    // clk_axi, two core edges apart.
    axi_step();
    reset_start = core_edge + 2;
    rst_axi_n = 1'b0;
    repeat (6) axi_step();
    reset_end = core_edge + 2;
    rst_axi_n = 1'b1;
    settle();
    check_flag("AXI reset while idle, from the synchronised reset to its release", reset_start + 4, reset_end + 2,
               1'b0);
    check_flag("AXI reset while idle, after it", reset_end + 4, core_edge - 1, 1'b1);
    read_status("STATUS at the end", 4'b1011, 4'b0001);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("FAIL: watchdog after %0d cycles", WATCHDOG);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
