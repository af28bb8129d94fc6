// Unit testbench of control: AXI4-Lite slave, registers, bank switch and resets
`ifndef GE_LANES
`define GE_LANES 2
`endif

module control_tb;

  localparam int WATCHDOG = 400000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_DRAW_COUNT = 12'h014;
  localparam logic [11:0] ADDR_NONFINITE_COUNT = 12'h018;
  localparam logic [11:0] ADDR_LIGHTS = 12'h040;
  localparam logic [11:0] ADDR_PLANES = 12'h044;
  localparam logic [11:0] ADDR_VP_SX = 12'h048;
  localparam logic [11:0] ADDR_VP_OZ = 12'h05C;
  localparam logic [11:0] ADDR_STORE = 12'h400;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int LANES = `GE_LANES;
  localparam logic [31:0] ID_VALUE = LANES == 3 ? 32'h4745_0304 : 32'h4745_0204;
  localparam logic [31:0] COUNT_LIMIT = 32'h0000_FFFF;

  // clk_axi rises with every other rising edge of clk
  logic clk;
  logic clk_axi;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  initial begin
    clk_axi = 1'b0;
    #1;
    forever begin
      clk_axi = ~clk_axi;
      #2;
    end
  end

  logic         rst_n;
  logic         rst_axi_n;
  logic         rst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         sts_idle;
  logic         sts_irq;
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
  logic         cache_empty;
  logic         cache_busy;
  logic         tnl_empty;
  logic         clip_empty;
  logic         view_empty;
  logic         fifo_empty;
  logic         input_empty;
  logic         activity;
  logic         wake;
  logic         test_en = 1'b0;

  control #(.LANES(LANES)) dut (.*);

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

  // ---------------------------------------------------------------------
  // Stand-in for the store of u_tnl: two banks, four-phase handshake

  logic [31:0] store [2][256];
  int          store_delay = 2;
  int          store_count = 0;
  int          store_wait = 0;

  always @(posedge clk) begin
    if (rst) begin
      store_ack <= 1'b0;
      store_wait = 0;
    end else if (store_req & ~store_ack) begin
      if (store_wait >= store_delay) begin
        if (store_we) begin
          for (int b = 0; b < 4; b++) begin
            if (store_wstrb[b])
              store[~active_bank][store_index][8*b +: 8] = store_wdata[8*b +: 8];
          end
        end
        store_rdata <= store[~active_bank][store_index];
        store_ack <= 1'b1;
        store_count++;
        store_wait = 0;
      end else begin
        store_wait++;
      end
    end else if (~store_req & store_ack) begin
      store_ack <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Reference synchronisers and port monitor

  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic axi_sync1 = 1'b0;
  logic axi_sync2 = 1'b0;
  logic core_reset_at_axi = 1'b0;
  int   switch_pulses = 0;
  int   aw_fires = 0;
  int   ar_fires = 0;
  int   requests_in_core_reset = 0;

  always @(posedge clk) begin
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
  end

  always @(posedge clk_axi) begin
    axi_sync1 <= rst_axi_n;
    axi_sync2 <= axi_sync1;
  end

  // AXI side: the slave's outputs are sampled at the falling edge of clk_axi
  // and judged at the next rising edge.
  logic sampled_awready = 1'b0;
  logic sampled_wready = 1'b0;
  logic sampled_arready = 1'b0;
  logic sampled_bvalid = 1'b0;
  logic sampled_rvalid = 1'b0;

  always @(negedge clk_axi) begin
    sampled_awready = axi_awready;
    sampled_wready = axi_wready;
    sampled_arready = axi_arready;
    sampled_bvalid = axi_bvalid;
    sampled_rvalid = axi_rvalid;
  end

  always @(posedge clk_axi) begin
    if (~axi_sync2) begin
      if (sampled_awready !== 1'b0 || sampled_wready !== 1'b0 || sampled_arready !== 1'b0 || sampled_bvalid !== 1'b0 || sampled_rvalid !== 1'b0) begin
        $display("cycle %0d: AXI ready or valid high during the AXI reset", cycle);
        errors++;
      end
    end else begin
      // The AXI side sees the core reset at its own edges. A request accepted
      // one clk cycle into the reset is answered with SLVERR.
      if (core_reset_at_axi & ((axi_awvalid & sampled_awready) | (axi_arvalid & sampled_arready))) begin
        $display("cycle %0d: AXI request accepted after the core reset was seen", cycle);
        errors++;
      end
      if (~core_sync2 & ((axi_awvalid & sampled_awready) | (axi_arvalid & sampled_arready)))
        requests_in_core_reset++;
      if (axi_awvalid & sampled_awready)
        aw_fires++;
      if (axi_arvalid & sampled_arready)
        ar_fires++;
    end
    core_reset_at_axi <= ~core_sync2;
  end

  // a clear of IRQ_STATUS and a set of the same bit in one cycle
  bit clear_met_event = 1'b0;

  // and the same for a rejection, whose registered pulse sets bit 2
  bit clear_met_rejection = 1'b0;

  always @(negedge clk) begin
    if (dut.irq_clear[0] & dut.irq_set[0])
      clear_met_event = 1'b1;
    if (dut.irq_clear[0] & dut.nonfinite_q)
      clear_met_rejection = 1'b1;
  end

  // Unit-side outputs settle one edge into the core reset.
  logic core_reset_before = 1'b0;

  always @(negedge clk) begin
    if (~core_sync2 & core_reset_before & (state_switch !== 1'b0 || store_req !== 1'b0)) begin
      $display("cycle %0d: state_switch or store_req active during the core reset", cycle);
      errors++;
    end
    core_reset_before = ~core_sync2;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (state_switch === 1'b1)
      switch_pulses++;
    if (cycle > WATCHDOG) begin
      $display("FAIL watchdog after %0d cycles", cycle);
      failed++;
      finish();
    end
  end

  // ---------------------------------------------------------------------
  // AXI master

  logic [1:0]  last_resp;
  logic [31:0] last_data;
  int          response_cycle;

  // The master drives at the falling edge of clk_axi and judges a transfer
  // from the slave's outputs there, which hold until the next rising edge.
  task automatic write_channels(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int data_delay);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    int waited;
    @(negedge clk_axi);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      if (!w_done && !axi_wvalid && waited >= data_delay) begin
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strobe;
      end
      aw_fire = axi_awvalid & axi_awready;
      w_fire = axi_wvalid & axi_wready;
      @(negedge clk_axi);
      waited++;
      if (aw_fire) begin
        axi_awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (w_fire) begin
        axi_wvalid = 1'b0;
        w_done = 1'b1;
      end
    end
  endtask

  task automatic write_response();
    bit fire;
    axi_bready = 1'b1;
    do begin
      fire = axi_bvalid;
      last_resp = axi_bresp;
      response_cycle = cycle;
      @(negedge clk_axi);
    end while (!fire);
    axi_bready = 1'b0;
  endtask

  task automatic read_response();
    bit fire;
    axi_rready = 1'b1;
    do begin
      fire = axi_rvalid;
      last_resp = axi_rresp;
      last_data = axi_rdata;
      response_cycle = cycle;
      @(negedge clk_axi);
    end while (!fire);
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF, input int data_delay = 0);
    write_channels(address, data, strobe, data_delay);
    write_response();
  endtask

  task automatic axi_read(input logic [11:0] address, input bit immediate = 1'b0);
    bit fire;
    if (!immediate)
      @(negedge clk_axi);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      fire = axi_arready;
      @(negedge clk_axi);
    end while (!fire);
    axi_arvalid = 1'b0;
    read_response();
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] resp, input string what);
    axi_write(address, data, strobe);
    check(last_resp === resp, $sformatf("%s: bresp %b", what, last_resp));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [1:0] resp, input logic [31:0] data, input string what);
    axi_read(address);
    check(last_resp === resp && last_data === data, $sformatf("%s: rresp %b data %h (expected %h)", what, last_resp, last_data, data));
  endtask

  task automatic wait_core(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic pulse_markers(input int n);
    for (int i = 0; i < n; i++) begin
      @(negedge clk);
      marker_sent = 1'b1;
      @(negedge clk);
      marker_sent = 1'b0;
    end
  endtask

  // one core cycle of nonfinite_reject per rejected triangle, as the clipper gives it
  int rejections = 0;

  task automatic pulse_rejects(input int n);
    for (int i = 0; i < n; i++) begin
      @(negedge clk);
      nonfinite_reject = 1'b1;
      @(negedge clk);
      nonfinite_reject = 1'b0;
    end
    rejections = rejections + n;
  endtask

  function automatic logic [31:0] expected_count();
    return rejections > int'(COUNT_LIMIT) ? COUNT_LIMIT : 32'(rejections);
  endfunction

  // Resets are driven at a falling edge of clk; parity picks which clk edge
  // after a clk_axi edge it falls before.
  task automatic core_reset(input int length, input bit parity);
    @(posedge clk_axi);
    if (parity)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int length);
    @(negedge clk_axi);
    rst_axi_n = 1'b0;
    repeat (length) @(negedge clk_axi);
    rst_axi_n = 1'b1;
  endtask

  // a read presented in the first AXI cycle after a reset ends
  task automatic read_after_core_reset(input logic [11:0] address, input bit parity);
    fork
      core_reset(5, parity);
      begin
        @(negedge rst_n);
        @(posedge rst_n);
        do
          @(negedge clk_axi);
        while (~core_sync2);
        axi_read(address, 1'b1);
      end
    join
    rejections = 0;
  endtask

  task automatic read_after_axi_reset(input logic [11:0] address);
    axi_reset(4);
    do
      @(negedge clk_axi);
    while (~axi_sync2);
    axi_read(address, 1'b1);
  endtask

  // ---------------------------------------------------------------------
  // Sequence

  logic [31:0] value;
  int          first_cycle;
  int          start_errors;
  logic [1:0]  order_first;
  logic [31:0] count_before;
  bit          read_before;
  bit          read_after;
  bit          monotonic;
  bit          met;
  bit          cleared;
  bit          kept;

  initial begin
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = '0;
    axi_araddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    state_wait = 1'b0;
    marker_sent = 1'b0;
    nonfinite_reject = 1'b0;
    cache_empty = 1'b1;
    cache_busy = 1'b0;
    tnl_empty = 1'b1;
    clip_empty = 1'b1;
    view_empty = 1'b1;
    fifo_empty = 1'b1;
    input_empty = 1'b1;
    activity = 1'b0;
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 256; i++)
        store[b][i] = 32'(b * 1000 + i);
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (6) @(posedge clk_axi);

    // identity, reserved and error ranges
    expect_read(ADDR_ID, OKAY, ID_VALUE, "ID");
    expect_read(12'h0FC, OKAY, 32'h0, "reserved register reads zero");
    expect_write(12'h0FC, 32'hFFFF_FFFF, 4'hF, OKAY, "reserved register write");
    expect_read(12'h0FC, OKAY, 32'h0, "reserved register ignores writes");
    expect_write(ADDR_ID, 32'h0, 4'hF, OKAY, "ID write");
    expect_read(ADDR_ID, OKAY, ID_VALUE, "ID ignores writes");
    expect_read(12'h800, SLVERR, 32'h0, "read of 0x800");
    expect_write(12'hFFC, 32'h1, 4'hF, SLVERR, "write of 0xFFC");
    expect_read(ADDR_STATUS, OKAY, 32'h1, "STATUS idle after reset");
    expect_read(ADDR_COMMIT, OKAY, 32'h0, "COMMIT reads zero");

    // per-draw registers with byte strobes
    expect_write(ADDR_VP_SX, 32'h1122_3344, 4'hF, OKAY, "VP_SX write");
    expect_write(ADDR_VP_SX, 32'hAABB_CCDD, 4'b0101, OKAY, "VP_SX byte write");
    expect_read(ADDR_VP_SX, OKAY, 32'h11BB_33DD, "VP_SX merges bytes 0 and 2");
    axi_write(ADDR_VP_OZ, 32'h5566_7788, 4'hF, 3);
    check(last_resp === OKAY, "VP_OZ write with W three cycles after AW");
    expect_read(ADDR_VP_OZ, OKAY, 32'h5566_7788, "VP_OZ read back");
    expect_write(ADDR_LIGHTS, 32'hFFFF_FF06, 4'b1110, OKAY, "LIGHTS write without byte 0");
    expect_read(ADDR_LIGHTS, OKAY, 32'h0, "LIGHTS unchanged without byte 0");
    expect_write(ADDR_LIGHTS, 32'hFFFF_FF06, 4'hF, OKAY, "LIGHTS write 6");
    expect_read(ADDR_LIGHTS, OKAY, 32'h6, "LIGHTS keeps 3 bits");
    expect_write(ADDR_PLANES, 32'h7, 4'h1, OKAY, "PLANES write");
    expect_read(ADDR_PLANES, OKAY, 32'h3, "PLANES keeps 2 bits");
    expect_write(ADDR_IRQ_ENABLE, 32'h3, 4'h2, OKAY, "IRQ_ENABLE write without byte 0");
    expect_read(ADDR_IRQ_ENABLE, OKAY, 32'h0, "IRQ_ENABLE unchanged");
    expect_write(ADDR_IRQ_ENABLE, 32'hF, 4'h1, OKAY, "IRQ_ENABLE write");
    expect_read(ADDR_IRQ_ENABLE, OKAY, 32'h7, "IRQ_ENABLE read back");

    // store accesses go to the idle bank (1) through the handshake
    expect_write(ADDR_STORE + 12'h010, 32'hDEAD_BEEF, 4'hF, OKAY, "store word 4 write");
    expect_write(ADDR_STORE + 12'h010, 32'h0000_1200, 4'b0010, OKAY, "store word 4 byte write");
    check(store[1][4] === 32'hDEAD_12EF && store[0][4] === 32'd4, "store write lands in the idle bank with strobes");
    expect_read(ADDR_STORE + 12'h3FC, OKAY, 32'd1255, "store word 255 read");

    // markers, DRAW_COUNT, IRQ and sts_irq
    pulse_markers(3);
    wait_core(4);
    expect_read(ADDR_DRAW_COUNT, OKAY, 32'd3, "DRAW_COUNT counts markers");
    expect_read(ADDR_IRQ_STATUS, OKAY, 32'h1, "draw_done set");
    repeat (3) @(posedge clk_axi);
    check(sts_irq === 1'b1, "sts_irq high with draw_done enabled");
    expect_write(ADDR_IRQ_STATUS, 32'h1, 4'h1, OKAY, "IRQ_STATUS clear");
    expect_read(ADDR_IRQ_STATUS, OKAY, 32'h0, "draw_done cleared");
    repeat (3) @(posedge clk_axi);
    check(sts_irq === 1'b0, "sts_irq low after the clear");

    // event wins over a clear in the same core cycle; the marker pulse is
    // registered once in the unit, so it is raised one cycle ahead
    fork
      axi_write(ADDR_IRQ_STATUS, 32'h1, 4'h1);
      begin
        @(negedge clk);
        while (!(dut.axi_state == 4 && dut.request_word == 10'h003 && !clk_axi))
          @(negedge clk);
        marker_sent = 1'b1;
        @(negedge clk);
        marker_sent = 1'b0;
      end
    join
    check(clear_met_event, "the marker event and the IRQ_STATUS clear fall in one core cycle");
    expect_read(ADDR_IRQ_STATUS, OKAY, 32'h1, "draw_done set by an event in the cycle of its clear");

    // rejected triangles: NONFINITE_COUNT, IRQ_STATUS bit 2 and sts_irq
    expect_write(ADDR_IRQ_STATUS, 32'h1, 4'h1, OKAY, "draw_done clear before the rejections");
    expect_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF, OKAY, "IRQ_ENABLE without bit 2");
    expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'h0, "NONFINITE_COUNT zero after reset");
    pulse_rejects(3);
    wait_core(4);
    expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'd3, "NONFINITE_COUNT counts each pulse once");
    expect_read(ADDR_IRQ_STATUS, OKAY, 32'h4, "nonfinite set");
    repeat (3) @(posedge clk_axi);
    check(sts_irq === 1'b0, "sts_irq low with nonfinite set and not enabled");
    expect_write(ADDR_IRQ_ENABLE, 32'h4, 4'h2, OKAY, "IRQ_ENABLE bit 2 written without byte 0");
    expect_read(ADDR_IRQ_ENABLE, OKAY, 32'h3, "IRQ_ENABLE unchanged without byte 0");
    expect_write(ADDR_IRQ_ENABLE, 32'h4, 4'h1, OKAY, "IRQ_ENABLE bit 2 alone");
    expect_read(ADDR_IRQ_ENABLE, OKAY, 32'h4, "IRQ_ENABLE reads bit 2");
    repeat (3) @(posedge clk_axi);
    check(sts_irq === 1'b1, "sts_irq high with nonfinite enabled");
    expect_write(ADDR_NONFINITE_COUNT, 32'hFFFF_FFFF, 4'hF, OKAY, "NONFINITE_COUNT write");
    expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'd3, "NONFINITE_COUNT ignores writes");
    expect_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFB, 4'hF, OKAY, "IRQ_STATUS clear of every other bit");
    expect_read(ADDR_IRQ_STATUS, OKAY, 32'h4, "nonfinite kept by a clear of the other bits");
    expect_write(ADDR_IRQ_STATUS, 32'h4, 4'h1, OKAY, "IRQ_STATUS clear of nonfinite");
    expect_read(ADDR_IRQ_STATUS, OKAY, 32'h0, "nonfinite cleared");
    repeat (3) @(posedge clk_axi);
    check(sts_irq === 1'b0, "sts_irq low after the nonfinite clear");
    expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'd3, "NONFINITE_COUNT kept by the clear");

    // nonfinite set in the cycle of its clear: the event wins, alone and beside
    // draw_done. Every clear here writes bits 0 and 2, so that the clear of
    // bit 0 marks the cycle of both.
    for (int marker = 0; marker < 2; marker++) begin
      clear_met_event = 1'b0;
      clear_met_rejection = 1'b0;
      pulse_rejects(1);
      wait_core(4);
      fork
        axi_write(ADDR_IRQ_STATUS, 32'h5, 4'h1);
        begin
          @(negedge clk);
          while (!(dut.axi_state == 4 && dut.request_word == 10'h003 && !clk_axi))
            @(negedge clk);
          marker_sent = marker[0];
          nonfinite_reject = 1'b1;
          @(negedge clk);
          marker_sent = 1'b0;
          nonfinite_reject = 1'b0;
        end
      join
      rejections = rejections + 1;
      check(clear_met_rejection && clear_met_event == marker[0],
            $sformatf("the rejection and the IRQ_STATUS clear fall in one core cycle (marker %0d)", marker));
      expect_read(ADDR_IRQ_STATUS, OKAY, {29'd0, 1'b1, 1'b0, marker[0]},
                  $sformatf("nonfinite set by a rejection in the cycle of its clear (marker %0d)", marker));
      expect_write(ADDR_IRQ_STATUS, 32'h5, 4'h1, OKAY, "IRQ_STATUS clear after the meeting");
    end
    expect_read(ADDR_NONFINITE_COUNT, OKAY, expected_count(), "NONFINITE_COUNT counts the rejections that met a clear");

    // The pulse moves a cycle at a time across a clear. Bit 2 must be cleared
    // while the rejection comes first, stay set from the cycle they meet on, and
    // the count must take every pulse.
    monotonic = 1'b1;
    cleared = 1'b0;
    kept = 1'b0;
    met = 1'b0;
    for (int offset = 0; offset < 16; offset++) begin
      clear_met_rejection = 1'b0;
      fork
        axi_write(ADDR_IRQ_STATUS, 32'h5, 4'h1);
        begin
          repeat (offset) @(negedge clk);
          nonfinite_reject = 1'b1;
          @(negedge clk);
          nonfinite_reject = 1'b0;
        end
      join
      rejections = rejections + 1;
      wait_core(4);
      axi_read(ADDR_IRQ_STATUS);
      if (last_data[2]) begin
        kept = 1'b1;
      end else begin
        cleared = 1'b1;
        if (kept)
          monotonic = 1'b0;
      end
      if (clear_met_rejection) begin
        met = 1'b1;
        check(last_data[2] === 1'b1, $sformatf("nonfinite kept when the pulse %0d cycles into the write meets the clear", offset));
      end
      expect_write(ADDR_IRQ_STATUS, 32'h4, 4'h1, OKAY, "IRQ_STATUS clear between offsets");
    end
    check(met && cleared && kept && monotonic, "sweep across the clear: cleared before the meeting, set from it on");
    expect_read(ADDR_NONFINITE_COUNT, OKAY, expected_count(), "NONFINITE_COUNT takes every pulse of the sweep");

    // A read that loads in the cycle of an increment returns the count before
    // it and the next read includes it, so the sweep sees the value before and
    // then after the pulse, each read holding one of the two.
    read_before = 1'b0;
    read_after = 1'b0;
    monotonic = 1'b1;
    for (int offset = 0; offset < 16; offset++) begin
      count_before = expected_count();
      fork
        axi_read(ADDR_NONFINITE_COUNT);
        begin
          repeat (offset) @(negedge clk);
          nonfinite_reject = 1'b1;
          @(negedge clk);
          nonfinite_reject = 1'b0;
        end
      join
      rejections = rejections + 1;
      value = last_data;
      if (value === count_before) begin
        read_before = 1'b1;
      end else begin
        if (read_before)
          monotonic = 1'b0;
        if (value === count_before + 1)
          read_after = 1'b1;
        else
          check(1'b0, $sformatf("read racing the pulse %0d cycles in: %h, expected %h or %h", offset, value,
                                count_before, count_before + 1));
      end
      expect_read(ADDR_NONFINITE_COUNT, OKAY, expected_count(),
                  $sformatf("the read after the race includes the pulse %0d cycles in", offset));
    end
    check(read_before && read_after && monotonic, "reads racing an increment give the count before it, then after it");
    expect_write(ADDR_IRQ_STATUS, 32'h4, 4'h1, OKAY, "IRQ_STATUS clear after the races");

    // draw_done set again, as the bank switch below expects
    pulse_markers(1);
    wait_core(4);

    // read wins when AR and AW arrive together
    expect_write(ADDR_VP_SX + 12'h4, 32'h0000_0001, 4'hF, OKAY, "VP_OX write");
    fork
      begin
        write_channels(ADDR_VP_SX + 12'h4, 32'h0000_0002, 4'hF, 0);
        write_response();
      end
      begin
        axi_read(ADDR_VP_SX + 12'h4);
        value = last_data;
        first_cycle = response_cycle;
      end
    join
    check(value === 32'h1 && first_cycle < response_cycle, "read first when AR and AW arrive together");
    expect_read(ADDR_VP_SX + 12'h4, OKAY, 32'h2, "the write follows the read");

    // commit pending: idle-bank writes are refused
    expect_write(ADDR_COMMIT, 32'h1, 4'h1, OKAY, "COMMIT");
    expect_read(ADDR_STATUS, OKAY, 32'h3, "STATUS commit_pending");
    expect_write(ADDR_LIGHTS, 32'h1, 4'hF, SLVERR, "LIGHTS write while pending");
    expect_write(ADDR_VP_SX, 32'h0, 4'hF, SLVERR, "VP_SX write while pending");
    store_count = 0;
    expect_write(ADDR_STORE + 12'h010, 32'h0, 4'hF, SLVERR, "store write while pending");
    check(store_count == 0 && store[1][4] === 32'hDEAD_12EF, "store untouched by the refused write");
    expect_read(ADDR_LIGHTS, OKAY, 32'h6, "idle bank readable while pending");
    expect_read(ADDR_STORE + 12'h010, OKAY, 32'hDEAD_12EF, "idle store readable while pending");
    expect_write(ADDR_COMMIT, 32'h1, 4'h1, OKAY, "second COMMIT while pending");
    expect_write(12'h060, 32'h1, 4'hF, OKAY, "reserved write while pending");

    // bank switch waits for every unit to be empty
    state_wait = 1'b1;
    tnl_empty = 1'b0;
    wait_core(40);
    check(switch_pulses == 0 && active_bank === 1'b0, "no switch while u_tnl is busy");
    tnl_empty = 1'b1;
    wait_core(4);
    @(negedge clk);
    state_wait = 1'b0;
    wait_core(8);
    check(switch_pulses == 1 && active_bank === 1'b1, "one switch pulse, active bank 1");
    check(light_count === 3'd4 && plane_enable === 2'd3 && vp_params[31:0] === 32'h11BB_33DD &&
          vp_params[63:32] === 32'h2 && vp_params[191:160] === 32'h5566_7788, "active registers from the committed bank");
    expect_read(ADDR_STATUS, OKAY, 32'h5, "STATUS after the switch");
    expect_read(ADDR_IRQ_STATUS, OKAY, 32'h3, "commit_done set");
    expect_read(ADDR_LIGHTS, OKAY, 32'h0, "idle bank is now bank 0");
    expect_write(ADDR_LIGHTS, 32'h2, 4'hF, OKAY, "LIGHTS write after the switch");
    check(light_count === 3'd4, "active LIGHTS unchanged by an idle write");
    expect_read(ADDR_STORE + 12'h010, OKAY, 32'd4, "store reads the new idle bank 0");

    // no switch without a pending commit
    state_wait = 1'b1;
    wait_core(20);
    check(switch_pulses == 1, "no switch without a pending commit");
    state_wait = 1'b0;

    // sts_idle follows the units
    cache_busy = 1'b1;
    repeat (4) @(posedge clk_axi);
    check(sts_idle === 1'b0, "sts_idle low while the input is busy");
    cache_busy = 1'b0;
    repeat (4) @(posedge clk_axi);
    check(sts_idle === 1'b1, "sts_idle high when every unit is empty");
    input_empty = 1'b0;
    begin
      int high;
      high = 0;
      for (int i = 0; i < 20; i++) begin
        @(posedge clk_axi);
        if (i >= 2 && sts_idle !== 1'b0)
          high++;
      end
      check(high == 0, $sformatf("sts_idle low while the input is not empty and every unit is: high in %0d of 18 cycles", high));
    end
    input_empty = 1'b1;
    repeat (4) @(posedge clk_axi);
    check(sts_idle === 1'b1, "sts_idle high again once the input is empty");

    // wake logic
    wait_core(4);
    check(wake === 1'b0, "asleep when idle");
    @(negedge clk);
    activity = 1'b1;
    @(negedge clk);
    check(wake === 1'b1, "awake one cycle after activity");
    activity = 1'b0;
    wait_core(3);

    // AXI reset alone, while the core finishes a store write
    start_errors = errors;
    store_delay = 12;
    fork
      begin
        write_channels(ADDR_STORE + 12'h020, 32'hCAFE_0001, 4'hF, 0);
      end
      begin
        while (!store_req)
          @(posedge clk);
        axi_reset(4);
      end
    join
    // first cycle after the AXI reset ends
    do
      @(negedge clk_axi);
    while (~axi_sync2);
    axi_read(ADDR_IRQ_ENABLE, 1'b1);
    check(last_resp === OKAY && last_data === 32'h0, "first read after the AXI reset: IRQ_ENABLE cleared");
    store_delay = 2;
    check(store[0][8] === 32'hCAFE_0001, "the store write taken by the core completed");
    expect_read(ADDR_LIGHTS, OKAY, 32'h2, "core registers kept over the AXI reset");
    check(errors == start_errors, "AXI handshakes inactive during the AXI reset");
    check(sts_irq === 1'b0, "sts_irq low once the AXI reset cleared IRQ_ENABLE");

    // a count and bit 2 stand through AXI resets, and rejections during one count
    pulse_rejects(2);
    fork
      axi_reset(6);
      begin
        @(negedge rst_axi_n);
        pulse_rejects(2);
      end
    join
    expect_read(ADDR_NONFINITE_COUNT, OKAY, expected_count(), "NONFINITE_COUNT counts through the AXI reset");
    read_after_axi_reset(ADDR_NONFINITE_COUNT);
    check(last_resp === OKAY && last_data === expected_count(), $sformatf("first read after an AXI reset: NONFINITE_COUNT %h", last_data));
    read_after_axi_reset(ADDR_IRQ_STATUS);
    check(last_resp === OKAY && last_data[2] === 1'b1, $sformatf("first read after an AXI reset: IRQ_STATUS %h keeps nonfinite", last_data));
    expect_write(ADDR_IRQ_ENABLE, 32'h4, 4'h1, OKAY, "IRQ_ENABLE bit 2 after the AXI resets");
    repeat (3) @(posedge clk_axi);
    check(sts_irq === 1'b1, "sts_irq high again once bit 2 is enabled");

    // core reset alone, with a store read in flight to the core
    expect_write(ADDR_IRQ_ENABLE, 32'h7, 4'hF, OKAY, "IRQ_ENABLE before the core reset");
    expect_write(ADDR_COMMIT, 32'h1, 4'h1, OKAY, "COMMIT before the core reset");
    pulse_markers(1);
    pulse_rejects(2);
    start_errors = errors;
    store_delay = 20;
    fork
      axi_read(ADDR_STORE + 12'h020);
      begin
        while (!store_req)
          @(posedge clk);
        core_reset(4, 1'b0);
      end
    join
    check(last_resp === SLVERR, "request in flight answered with SLVERR by the core reset");
    rejections = 0;
    store_delay = 2;
    // a request waiting through the reset is served after it
    while (~core_sync2)
      @(posedge clk);
    @(posedge clk);
    expect_read(ADDR_STATUS, OKAY, 32'h1, "first read after the core reset: bank 0, nothing pending");
    expect_read(ADDR_DRAW_COUNT, OKAY, 32'h0, "DRAW_COUNT cleared");
    expect_read(ADDR_IRQ_STATUS, OKAY, 32'h0, "IRQ_STATUS cleared");
    expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'h0, "NONFINITE_COUNT cleared");
    expect_read(ADDR_IRQ_ENABLE, OKAY, 32'h7, "IRQ_ENABLE kept over the core reset");
    expect_read(ADDR_LIGHTS, OKAY, 32'h0, "idle LIGHTS cleared");
    check(light_count === 3'd0 && plane_enable === 2'd0 && vp_params === '0, "active registers cleared");
    check(store[0][8] === 32'hCAFE_0001, "store contents kept over the core reset");

    // core reset with a request arriving during it, for both clk parities
    for (int parity = 0; parity < 2; parity++) begin
      fork
        core_reset(6, 1'(parity));
        begin
          repeat (2) @(posedge clk_axi);
          axi_write(ADDR_LIGHTS, 32'h3, 4'hF);
        end
      join
      check(last_resp === OKAY, $sformatf("write issued during the core reset served after it (parity %0d)", parity));
      expect_read(ADDR_LIGHTS, OKAY, 32'h3, $sformatf("that write took effect (parity %0d)", parity));
    end

    // request in the first AXI cycle after a core reset ends
    fork
      core_reset(5, 1'b1);
      begin
        @(negedge rst_n);
        @(posedge rst_n);
        do
          @(negedge clk_axi);
        while (~core_sync2);
        axi_read(ADDR_ID, 1'b1);
      end
    join
    check(last_resp === OKAY && last_data === ID_VALUE,
          $sformatf("ID read in the first cycle after the core reset: rresp %b data %h (expected %h)", last_resp,
                    last_data, ID_VALUE));
    check(errors == start_errors, "no request accepted after the AXI side saw the core reset");

    // NONFINITE_COUNT and IRQ_STATUS in the first cycle after a core reset, a count standing
    for (int parity = 0; parity < 2; parity++) begin
      pulse_rejects(3);
      wait_core(4);
      expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'd3, $sformatf("a count stands before the reset (parity %0d)", parity));
      read_after_core_reset(ADDR_NONFINITE_COUNT, 1'(parity));
      check(last_resp === OKAY && last_data === 32'h0, $sformatf("first read after the core reset: NONFINITE_COUNT %h (parity %0d)",
                                                                 last_data, parity));
      pulse_rejects(2);
      wait_core(4);
      read_after_core_reset(ADDR_IRQ_STATUS, 1'(parity));
      check(last_resp === OKAY && last_data === 32'h0, $sformatf("first read after the core reset: IRQ_STATUS %h (parity %0d)",
                                                                 last_data, parity));
    end
    check(errors == start_errors, "no request accepted after the AXI side saw those core resets");

    // A rejection in the cycles around the reset taking hold is never counted
    // after it, and the first one after the reset counts from zero.
    for (int offset = 0; offset < 4; offset++) begin
      pulse_rejects(2);
      fork
        core_reset(6, 1'b0);
        begin
          @(negedge rst_n);
          repeat (offset) @(negedge clk);
          nonfinite_reject = 1'b1;
          @(negedge clk);
          nonfinite_reject = 1'b0;
        end
      join
      rejections = 0;
      while (~core_sync2)
        @(posedge clk);
      wait_core(4);
      expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'h0, $sformatf("a pulse %0d cycles into the core reset is not counted", offset));
      expect_read(ADDR_IRQ_STATUS, OKAY, 32'h0, $sformatf("nor does it set nonfinite (%0d cycles in)", offset));
    end
    @(negedge clk);
    nonfinite_reject = 1'b1;
    @(negedge clk);
    nonfinite_reject = 1'b0;
    rejections = 1;
    wait_core(4);
    expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'd1, "the first rejection after the reset counts from zero");

    // A ready raised just before the core reset asserts at the middle clk edge
    // of a clk_axi cycle lets one request through; it must get SLVERR.
    wait_core(8);
    start_errors = requests_in_core_reset;
    fork
      axi_read(ADDR_ID);
      begin
        @(negedge clk_axi);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    check(requests_in_core_reset == start_errors + 1 && last_resp === SLVERR,
          $sformatf("request accepted in the first core reset cycle answered with SLVERR (%b)", last_resp));
    rejections = 0;
    while (~core_sync2)
      @(posedge clk);

    // NONFINITE_COUNT stops at 0xFFFF until a core reset, and rejections still set bit 2
    pulse_rejects(int'(COUNT_LIMIT) - 1 - rejections);
    wait_core(4);
    expect_read(ADDR_NONFINITE_COUNT, OKAY, COUNT_LIMIT - 1, "NONFINITE_COUNT at 0xFFFE");
    expect_write(ADDR_IRQ_STATUS, 32'h7, 4'h1, OKAY, "IRQ_STATUS clear below the limit");
    pulse_rejects(1);
    wait_core(4);
    expect_read(ADDR_NONFINITE_COUNT, OKAY, COUNT_LIMIT, "NONFINITE_COUNT reaches 0xFFFF");
    expect_read(ADDR_IRQ_STATUS, OKAY, 32'h4, "nonfinite set by the rejection that reaches the limit");
    expect_write(ADDR_IRQ_STATUS, 32'h4, 4'h1, OKAY, "IRQ_STATUS clear at the limit");
    pulse_rejects(3);
    wait_core(4);
    expect_read(ADDR_NONFINITE_COUNT, OKAY, COUNT_LIMIT, "NONFINITE_COUNT holds at 0xFFFF");
    expect_read(ADDR_IRQ_STATUS, OKAY, 32'h4, "nonfinite set by rejections at the limit");
    fork
      axi_read(ADDR_NONFINITE_COUNT);
      pulse_rejects(1);
    join
    check(last_resp === OKAY && last_data === COUNT_LIMIT, $sformatf("read racing a rejection at the limit: %h", last_data));
    core_reset(6, 1'b1);
    rejections = 0;
    while (~core_sync2)
      @(posedge clk);
    expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'h0, "NONFINITE_COUNT cleared from 0xFFFF by the core reset");
    pulse_rejects(1);
    wait_core(4);
    expect_read(ADDR_NONFINITE_COUNT, OKAY, 32'd1, "NONFINITE_COUNT counts again after the reset");

    check(errors == 0, $sformatf("port monitor: %0d errors", errors));
    finish();
  end

endmodule
