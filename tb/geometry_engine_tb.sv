// Self-checking top-level testbench of geometry_engine
`timescale 1ns/1ps

module geometry_engine_tb;

  localparam int SCRIPT_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int WAIT_LIMIT = 200000;
  localparam int QUIET_CYCLES = 2000;
  localparam int THROUGHPUT_SKIP = 100;
  localparam int THROUGHPUT_MIN = 1000;
  localparam real THROUGHPUT_GOAL = 50.0;

  localparam logic [7:0] OP_BEAT = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h03;
  localparam logic [7:0] OP_CORE_RESET = 8'h04;
  localparam logic [7:0] OP_AXI_RESET = 8'h05;
  localparam logic [7:0] OP_IDLE = 8'h06;
  localparam logic [7:0] OP_EPOCH = 8'h01;
  localparam logic [7:0] OP_END = 8'hFF;
  localparam logic [7:0] OP_MISSING = 8'hEE;

  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_LIGHTS = 12'h040;

  localparam int READY_ALWAYS = 0;
  localparam int READY_MILD = 1;
  localparam int READY_STALL = 2;

  // Run settings
  real period_ns = 1.25;
  string test = "workload";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  longint unsigned watchdog = 300000;
  int ready_mode = READY_MILD;
  bit verbose = 1'b0;

  // Ports
  logic clk = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic vin_valid = 1'b0;
  wire vin_ready;
  logic vin_first = 1'b0;
  logic [127:0] vin_data = '0;
  wire vout_valid;
  logic vout_ready = 1'b0;
  wire vout_first;
  wire [127:0] vout_data;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [11:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire sts_idle;
  wire sts_irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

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
    .vout_ready  (vout_ready),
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Case files
  logic [159:0] script_words [0:SCRIPT_DEPTH-1];
  logic [143:0] expect_words [0:EXPECT_DEPTH-1];
  int script_length = 0;
  int expect_length = 0;
  int expect_beats = 0;
  int expect_epochs = 0;
  int script_core_resets = 0;

  // Failure and bookkeeping
  bit failed = 1'b0;
  longint unsigned cycle = 0;
  longint unsigned release_cycle = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  // Random numbers
  // xorshift32, so that both simulators and every netlist run see one pattern
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0] ready_random = 32'h1;
  logic [31:0] axi_random = 32'h1;

  // Clocks
  // clk_axi toggles on every clk rising edge, so it rises with every other one
  initial begin
    real half;
    real requested;
    half = 0.625;
    if ($value$plusargs("period_ns=%f", requested)) half = requested / 2.0;
    forever begin
      #(half);
      clk_axi = ~clk_axi;
      clk = 1'b1;
      #(half);
      clk = 1'b0;
    end
  end

  // Reference of the synchronised resets
  // Two flops per domain, as the block's synchronisers; the handshakes of a
  // side must stay inactive while the second flop holds the reset.
  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  logic axi_sync1 = 1'b1;
  logic axi_sync2 = 1'b1;

  always @(posedge clk) begin
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
  end

  always @(posedge clk_axi) begin
    axi_sync1 <= rst_axi_n;
    axi_sync2 <= axi_sync1;
  end

  wire core_in_reset = !core_sync2;
  wire axi_in_reset = !axi_sync2;

  // Output stream state, owned by the core monitor
  int expect_pointer = 0;
  int beats_passed = 0;
  int beats_compared = 0;
  int epoch = 0;
  int epoch_beats = 0;
  bit out_second_beat = 1'b0;
  logic out_first0 = 1'b0;
  logic [127:0] out_data0 = '0;
  int triangle_position = 0;
  int vertices_since_marker = 0;
  int culled_draws = 0;
  int markers_seen = 0;
  longint unsigned last_output_cycle = 0;

  // Throughput bookkeeping
  int vertex_count = 0;
  longint unsigned window_start_cycle = 0;
  int last_vertex_count = 0;
  longint unsigned last_vertex_cycle = 0;
  int marked_vertex_count = 0;
  longint unsigned marked_vertex_cycle = 0;

  // Reset checks
  bit core_reset_seen = 1'b0;
  bit axi_reset_seen = 1'b0;
  bit core_quiet = 1'b0;
  bit axi_quiet = 1'b0;
  int core_reset_windows = 0;
  int axi_reset_windows = 0;
  int blocked_vin = 0;
  int blocked_axi_core = 0;
  int blocked_axi = 0;
  bit previous_core_in_reset = 1'b0;
  bit previous_axi_in_reset = 1'b0;
  bit mid_run_reset = 1'b0;

  // Outputs of the block, sampled at the falling edge of clk
  // The block's outputs come from registers, so they are settled there, also
  // in a zero-delay netlist. The bench drives its inputs at the falling edge
  // as well and judges transfers at the rising edge from these copies.
  logic sampled_vin_ready = 1'b0;
  logic sampled_vout_valid = 1'b0;
  logic sampled_vout_first = 1'b0;
  logic [127:0] sampled_vout_data = '0;
  logic sampled_awready = 1'b0;
  logic sampled_wready = 1'b0;
  logic sampled_bvalid = 1'b0;
  logic [1:0] sampled_bresp = '0;
  logic sampled_arready = 1'b0;
  logic sampled_rvalid = 1'b0;
  logic [31:0] sampled_rdata = '0;
  logic [1:0] sampled_rresp = '0;
  logic sampled_sts_idle = 1'b0;
  logic sampled_sts_irq = 1'b0;

  always @(negedge clk) begin
    sampled_vin_ready = vin_ready;
    sampled_vout_valid = vout_valid;
    sampled_vout_first = vout_first;
    sampled_vout_data = vout_data;
    sampled_awready = axi_awready;
    sampled_wready = axi_wready;
    sampled_bvalid = axi_bvalid;
    sampled_bresp = axi_bresp;
    sampled_arready = axi_arready;
    sampled_rvalid = axi_rvalid;
    sampled_rdata = axi_rdata;
    sampled_rresp = axi_rresp;
    sampled_sts_idle = sts_idle;
    sampled_sts_irq = sts_irq;
  end

  // Transfers of the last rising edge, for the drivers
  bit vin_fire = 1'b0;
  bit vout_fire = 1'b0;
  bit aw_fire = 1'b0;
  bit w_fire = 1'b0;
  bit b_fire = 1'b0;
  bit ar_fire = 1'b0;
  bit r_fire = 1'b0;
  logic [1:0] b_resp_seen = '0;
  logic [1:0] r_resp_seen = '0;
  logic [31:0] r_data_seen = '0;

  // Previous cycle of the output side, for the stability checks
  logic previous_vout_valid = 1'b0;
  logic previous_vout_ready = 1'b0;
  logic previous_vout_first = 1'b0;
  logic [127:0] previous_vout_data = '0;

  // Field dump of an output beat
  function automatic string beat_fields(input logic first, input logic [127:0] data, input bit second);
    string text;
    if (!second)
      text = $sformatf("first=%0b x=%h (%0.4f) y=%h (%0.4f) z=%h 1/w=%h",
                       first, data[31:0], $itor($signed(data[31:0])) / 256.0,
                       data[63:32], $itor($signed(data[63:32])) / 256.0,
                       data[95:64], data[127:96]);
    else
      text = $sformatf("first=%0b s/w=%h t/w=%h rgba=%h triangle_end=%0b draw_end=%0b marker=%0b upper=%h",
                       first, data[31:0], data[63:32], data[95:64],
                       data[96], data[97], data[98], data[127:99]);
    return text;
  endfunction

  // Output beat against the expect file
  task automatic take_output_beat(input logic first, input logic [127:0] data);
    logic [143:0] word;
    logic [7:0] op;
    bit second;
    second = out_second_beat;
    word = expect_words[expect_pointer];
    op = word[143:136];
    if (verbose)
      $display("out %0d cycle %0d: %s", beats_passed, cycle, beat_fields(first, data, second));
    if (op != OP_BEAT) begin
      $display("unexpected output beat at cycle %0d after %0d beats of epoch %0d: %s",
               cycle, epoch_beats, epoch, beat_fields(first, data, second));
      fail(op == OP_END ? "extra output beat after the last expected one"
                        : "extra output beat before a core reset");
      return;
    end
    if (word[128] !== first || word[127:0] !== data) begin
      $display("first mismatching beat: expect word %0d, epoch %0d, beat %0d of the epoch (vertex %0d, beat %0d), cycle %0d",
               expect_pointer + 1, epoch, epoch_beats, epoch_beats / 2, second, cycle);
      $display("  expected %s", beat_fields(word[128], word[127:0], second));
      $display("  received %s", beat_fields(first, data, second));
      $display("  differing bits %h first %0b", word[127:0] ^ data, word[128] ^ first);
      fail($sformatf("output beat %0d of epoch %0d differs from the expect file", epoch_beats, epoch));
      return;
    end
    expect_pointer = expect_pointer + 1;
    beats_passed = beats_passed + 1;
    beats_compared = beats_compared + 1;
    epoch_beats = epoch_beats + 1;
    last_output_cycle = cycle;

    // framing, independent of the expect file
    if (!second) begin
      if (first && triangle_position != 0)
        fail($sformatf("vout_first in the middle of a triangle at output beat %0d", beats_passed - 1));
      if (!first && triangle_position == 0)
        fail($sformatf("triangle starts without vout_first at output beat %0d", beats_passed - 1));
      out_first0 = first;
      out_data0 = data;
      out_second_beat = 1'b1;
    end else begin
      if (first)
        fail($sformatf("vout_first on beat 1 at output beat %0d", beats_passed - 1));
      if (data[98]) begin
        if (!out_first0 || out_data0 !== '0 || data !== {29'd0, 3'b110, 96'd0} || triangle_position != 0)
          fail($sformatf("malformed marker record at output beat %0d", beats_passed - 1));
        markers_seen = markers_seen + 1;
        if (vertices_since_marker == 0)
          culled_draws = culled_draws + 1;
        vertices_since_marker = 0;
        marked_vertex_count = last_vertex_count;
        marked_vertex_cycle = last_vertex_cycle;
      end else begin
        if (data[127:97] !== '0)
          fail($sformatf("draw_end or upper bits set in a vertex at output beat %0d", beats_passed - 1));
        if (data[96] !== (triangle_position == 2))
          fail($sformatf("triangle_end wrong at output beat %0d", beats_passed - 1));
        triangle_position = (triangle_position + 1) % 3;
        vertices_since_marker = vertices_since_marker + 1;
        vertex_count = vertex_count + 1;
        if (vertex_count == THROUGHPUT_SKIP)
          window_start_cycle = cycle;
        last_vertex_count = vertex_count;
        last_vertex_cycle = cycle;
      end
      out_second_beat = 1'b0;
    end
  endtask

  // Core side monitor
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog)
      fail($sformatf("watchdog: %0d core cycles", watchdog));

    vin_fire = vin_valid && (sampled_vin_ready === 1'b1);
    vout_fire = (sampled_vout_valid === 1'b1) && vout_ready;

    if (core_in_reset) begin
      if (!previous_core_in_reset)
        core_reset_windows = core_reset_windows + 1;
      core_reset_seen = 1'b1;
      core_quiet = 1'b1;
      if (sampled_vin_ready !== 1'b0)
        fail($sformatf("vin_ready is %b while the core is in reset", sampled_vin_ready));
      if (sampled_vout_valid !== 1'b0)
        fail($sformatf("vout_valid is %b while the core is in reset", sampled_vout_valid));
      if (vin_valid && mid_run_reset)
        blocked_vin = blocked_vin + 1;
    end else if (core_reset_seen) begin
      if (sampled_vin_ready !== 1'b0 && sampled_vin_ready !== 1'b1)
        fail("vin_ready is unknown after reset");
      if (sampled_vout_valid !== 1'b0 && sampled_vout_valid !== 1'b1)
        fail("vout_valid is unknown after reset");
      if (core_quiet && sampled_vout_valid !== 1'b0)
        fail("vout_valid rose after a core reset before any input beat");
      if (sampled_vout_valid === 1'b1 && ($isunknown(sampled_vout_first) || $isunknown(sampled_vout_data)))
        fail("vout_first or vout_data unknown while vout_valid is high");
      if (previous_vout_valid && !previous_vout_ready && !previous_core_in_reset) begin
        if (sampled_vout_valid !== 1'b1)
          fail("vout_valid fell before its beat moved");
        else if (sampled_vout_first !== previous_vout_first || sampled_vout_data !== previous_vout_data)
          fail("vout_first or vout_data changed while vout_valid waited for vout_ready");
      end
      if (vin_fire)
        core_quiet = 1'b0;
      if (vout_fire && !failed)
        take_output_beat(sampled_vout_first, sampled_vout_data);
    end else if (vout_fire) begin
      fail("output beat moved before the first reset acted");
    end

    previous_core_in_reset = core_in_reset;
    previous_vout_valid = (sampled_vout_valid === 1'b1);
    previous_vout_ready = vout_ready;
    previous_vout_first = sampled_vout_first;
    previous_vout_data = sampled_vout_data;
  end

  // AXI side monitor
  logic previous_bvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic [1:0] previous_bresp = '0;
  logic previous_rvalid = 1'b0;
  logic previous_rready = 1'b0;
  logic [1:0] previous_rresp = '0;
  logic [31:0] previous_rdata = '0;
  int writes_open = 0;
  int reads_open = 0;

  // sts_irq against IRQ_STATUS and IRQ_ENABLE
  bit irq_window_open = 1'b0;
  int irq_window_delay = 0;
  bit irq_seen_low = 1'b0;
  bit irq_seen_high = 1'b0;
  int irq_window_samples = 0;
  bit irq_off_open = 1'b0;
  int irq_off_delay = 0;
  int irq_off_samples = 0;

  always @(posedge clk_axi) begin
    aw_fire = axi_awvalid && (sampled_awready === 1'b1);
    w_fire = axi_wvalid && (sampled_wready === 1'b1);
    ar_fire = axi_arvalid && (sampled_arready === 1'b1);
    b_fire = (sampled_bvalid === 1'b1) && axi_bready;
    r_fire = (sampled_rvalid === 1'b1) && axi_rready;
    b_resp_seen = sampled_bresp;
    r_resp_seen = sampled_rresp;
    r_data_seen = sampled_rdata;

    if (axi_in_reset) begin
      if (!previous_axi_in_reset)
        axi_reset_windows = axi_reset_windows + 1;
      axi_reset_seen = 1'b1;
      axi_quiet = 1'b1;
      writes_open = 0;
      reads_open = 0;
      if (sampled_awready !== 1'b0 || sampled_wready !== 1'b0 || sampled_arready !== 1'b0)
        fail($sformatf("AXI ready high or unknown during the AXI reset (aw %b w %b ar %b)",
                       sampled_awready, sampled_wready, sampled_arready));
      if (sampled_bvalid !== 1'b0 || sampled_rvalid !== 1'b0)
        fail($sformatf("AXI valid high or unknown during the AXI reset (b %b r %b)", sampled_bvalid, sampled_rvalid));
      if ((axi_awvalid || axi_wvalid || axi_arvalid) && mid_run_reset)
        blocked_axi = blocked_axi + 1;
    end else if (axi_reset_seen) begin
      if ($isunknown({sampled_awready, sampled_wready, sampled_arready, sampled_bvalid, sampled_rvalid}))
        fail("an AXI ready or valid output is unknown after reset");
      if (axi_quiet && (sampled_bvalid !== 1'b0 || sampled_rvalid !== 1'b0))
        fail("AXI response valid after reset before any request");
      if (axi_awvalid || axi_arvalid)
        axi_quiet = 1'b0;
      if (sampled_bvalid === 1'b1 && $isunknown(sampled_bresp))
        fail("axi_bresp unknown while axi_bvalid is high");
      if (sampled_rvalid === 1'b1 && $isunknown(sampled_rresp))
        fail("axi_rresp unknown while axi_rvalid is high");
      if (previous_bvalid && !previous_bready && !previous_axi_in_reset) begin
        if (sampled_bvalid !== 1'b1)
          fail("axi_bvalid fell before the response moved");
        else if (sampled_bresp !== previous_bresp)
          fail("axi_bresp changed while axi_bvalid waited");
      end
      if (previous_rvalid && !previous_rready && !previous_axi_in_reset) begin
        if (sampled_rvalid !== 1'b1)
          fail("axi_rvalid fell before the data moved");
        else if (sampled_rresp !== previous_rresp || sampled_rdata !== previous_rdata)
          fail("axi_rdata or axi_rresp changed while axi_rvalid waited");
      end
      if (core_in_reset && (aw_fire || ar_fire))
        fail("AXI request accepted while the core is in reset");
      if (core_in_reset && (axi_awvalid || axi_arvalid) && mid_run_reset)
        blocked_axi_core = blocked_axi_core + 1;
      if (sampled_bvalid === 1'b1 && writes_open == 0)
        fail("axi_bvalid without an open write");
      if (sampled_rvalid === 1'b1 && reads_open == 0)
        fail("axi_rvalid without an open read");
      writes_open = writes_open + (aw_fire ? 1 : 0) - (b_fire ? 1 : 0);
      reads_open = reads_open + (ar_fire ? 1 : 0) - (r_fire ? 1 : 0);
    end

    if (irq_window_delay > 0) begin
      irq_window_delay = irq_window_delay - 1;
    end else if (irq_window_open) begin
      irq_window_samples = irq_window_samples + 1;
      if (sampled_sts_irq === 1'b1)
        irq_seen_high = 1'b1;
      else
        irq_seen_low = 1'b1;
    end
    if (irq_off_delay > 0) begin
      irq_off_delay = irq_off_delay - 1;
    end else if (irq_off_open) begin
      irq_off_samples = irq_off_samples + 1;
      if (sampled_sts_irq !== 1'b0)
        fail($sformatf("sts_irq is %b while IRQ_ENABLE is 0", sampled_sts_irq));
    end

    previous_axi_in_reset = axi_in_reset;
    previous_bvalid = (sampled_bvalid === 1'b1);
    previous_bready = axi_bready;
    previous_bresp = sampled_bresp;
    previous_rvalid = (sampled_rvalid === 1'b1);
    previous_rready = axi_rready;
    previous_rresp = sampled_rresp;
    previous_rdata = sampled_rdata;
  end

  // Output ready pattern
  bit ready_enable = 1'b0;
  bit ready_force = 1'b0;
  int stall_left = 0;
  bit long_stall_done = 1'b0;
  int long_stalls = 0;

  always @(negedge clk) begin
    logic [31:0] draw;
    if (!ready_enable) begin
      vout_ready = 1'b0;
    end else if (ready_force || ready_mode == READY_ALWAYS) begin
      vout_ready = 1'b1;
    end else begin
      ready_random = next_random(ready_random);
      draw = ready_random;
      if (stall_left > 0) begin
        stall_left = stall_left - 1;
        vout_ready = 1'b0;
      end else if (ready_mode == READY_STALL && !long_stall_done && beats_passed >= 20) begin
        long_stall_done = 1'b1;
        long_stalls = long_stalls + 1;
        stall_left = 300;
        vout_ready = 1'b0;
      end else if (ready_mode == READY_STALL && draw[9:0] == 10'd0) begin
        long_stalls = long_stalls + 1;
        stall_left = 100 + int'(draw[18:10] % 500);
        vout_ready = 1'b0;
      end else if (ready_mode == READY_STALL && draw[2:0] == 3'd0) begin
        stall_left = int'(draw[15:12]);
        vout_ready = 1'b0;
      end else if (ready_mode == READY_STALL) begin
        vout_ready = draw[20] | draw[21];
      end else if (draw[3:0] == 4'd0) begin
        stall_left = int'(draw[6:4]);
        vout_ready = 1'b0;
      end else begin
        vout_ready = 1'b1;
      end
    end
  end

  // Script state
  int vin_position = 0;
  logic [127:0] last_vin_data = '0;
  int stray_beats = 0;
  bit stray_pending = 1'b0;
  int resets_mid_output = 0;
  int beats_after_core_reset = 0;
  int core_resets_done = 0;
  logic [1:0] irq_enable = 2'b00;
  bit irq_enable_known = 1'b1;
  bit irq_reference_valid = 1'b0;
  logic [1:0] irq_reference = 2'b00;
  int irq_checks = 0;

  // sts_irq against IRQ_STATUS and IRQ_ENABLE
  // After a read of IRQ_STATUS its bits can only be added to until software
  // clears one or a reset hits, so an enabled bit read as set keeps sts_irq
  // high, and two equal reads mean IRQ_STATUS held still in between. While
  // IRQ_ENABLE is known to be 0, sts_irq must stay low.
  task automatic close_irq_window();
    if (irq_window_open && irq_window_samples > 0 && irq_enable_known && (|(irq_reference & irq_enable))) begin
      irq_checks = irq_checks + 1;
      if (irq_seen_low)
        fail($sformatf("sts_irq fell while IRQ_STATUS %b and IRQ_ENABLE %b", irq_reference, irq_enable));
    end
    irq_window_open = 1'b0;
  endtask

  task automatic forget_irq_status();
    close_irq_window();
    irq_reference_valid = 1'b0;
  endtask

  task automatic enable_known(input logic [1:0] value);
    irq_enable = value;
    irq_enable_known = 1'b1;
    if (value == 2'b00 && !irq_off_open) begin
      irq_off_open = 1'b1;
      irq_off_delay = 4;
    end
  endtask

  task automatic enable_changing();
    forget_irq_status();
    if (irq_off_open && irq_off_samples > 0)
      irq_checks = irq_checks + 1;
    irq_off_open = 1'b0;
    irq_off_samples = 0;
  endtask

  // Script statistics for the named checks
  int reuse_after_wrap = 0;
  int zero_w_vertices = 0;
  int negative_zero_fields = 0;
  int colored_vertices = 0;
  int light_writes = 0;

  // One core cycle of the main process
  // A beat left on the input by a core reset stays valid until it moves, also
  // while AXI accesses go on, and is withdrawn here once it has moved.
  task automatic tick();
    @(negedge clk);
    if (stray_pending && vin_fire) begin
      stray_pending = 1'b0;
      stray_beats = stray_beats + 1;
      vin_valid = 1'b0;
      vin_first = 1'b0;
    end
  endtask

  // Input beat
  task automatic send_beat(input int idle, input logic first, input logic [127:0] data);
    while (stray_pending)
      tick();
    if (idle > 0) begin
      vin_valid = 1'b0;
      vin_first = 1'b0;
      repeat (idle) tick();
    end
    vin_valid = 1'b1;
    vin_first = first;
    vin_data = data;
    do tick(); while (!vin_fire);
    last_vin_data = data;
    if (first)
      vin_position = 1;
    else if (vin_position == 1 || vin_position == 2)
      vin_position = (vin_position + 1) % 3;
  endtask

  task automatic release_vin();
    if (!stray_pending) begin
      vin_valid = 1'b0;
      vin_first = 1'b0;
    end
  endtask

  // AXI accesses
  // The main process always sits on a clk falling edge; clk_axi is high there
  // exactly when the rising edge before it was also a clk_axi rising edge.
  task automatic axi_step();
    do tick(); while (clk_axi !== 1'b1);
  endtask

  task automatic align_axi();
    if (clk_axi !== 1'b1)
      axi_step();
  endtask

  function automatic int axi_delay();
    if (ready_mode == READY_ALWAYS)
      return 0;
    axi_random = next_random(axi_random);
    if (axi_random[1:0] != 2'd0)
      return 0;
    return 1 + int'(axi_random[3:2] % 2);
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] response);
    int address_delay;
    int data_delay;
    int response_delay;
    bit address_done;
    bit data_done;
    address_delay = axi_delay();
    data_delay = axi_delay();
    response_delay = axi_delay();
    address_done = 1'b0;
    data_done = 1'b0;
    align_axi();
    if (address == ADDR_IRQ_ENABLE)
      enable_changing();
    else if (address == ADDR_IRQ_STATUS)
      forget_irq_status();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    if (address_delay == 0) axi_awvalid = 1'b1;
    if (data_delay == 0) axi_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      axi_step();
      if (axi_awvalid && aw_fire) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (axi_wvalid && w_fire) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (address_delay > 0) begin
        address_delay = address_delay - 1;
        if (address_delay == 0) axi_awvalid = 1'b1;
      end
      if (data_delay > 0) begin
        data_delay = data_delay - 1;
        if (data_delay == 0) axi_wvalid = 1'b1;
      end
    end
    repeat (response_delay) axi_step();
    axi_bready = 1'b1;
    do axi_step(); while (!b_fire);
    axi_bready = 1'b0;
    if (b_resp_seen !== response)
      fail($sformatf("write of %h to 0x%h: bresp %b, expected %b", data, address, b_resp_seen, response));
    if (address == ADDR_IRQ_ENABLE) begin
      if (b_resp_seen == 2'b00 && strobe[0])
        enable_known(data[1:0]);
      else if (b_resp_seen == 2'b00 && irq_enable_known)
        enable_known(irq_enable);
      else
        irq_enable_known = 1'b0;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask,
                          input logic [1:0] response);
    int response_delay;
    logic [31:0] got;
    logic [1:0] got_response;
    response_delay = axi_delay();
    align_axi();
    if (address == ADDR_IRQ_STATUS)
      close_irq_window();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do axi_step(); while (!ar_fire);
    axi_arvalid = 1'b0;
    repeat (response_delay) axi_step();
    axi_rready = 1'b1;
    do axi_step(); while (!r_fire);
    axi_rready = 1'b0;
    got = r_data_seen;
    got_response = r_resp_seen;
    if (got_response !== response)
      fail($sformatf("read of 0x%h: rresp %b, expected %b", address, got_response, response));
    if ((got & mask) !== (data & mask))
      fail($sformatf("read of 0x%h: data %h, expected %h under mask %h", address, got, data, mask));

    if (address == ADDR_IRQ_ENABLE && got_response == 2'b00 && mask[1:0] == 2'b11 && !irq_enable_known)
      enable_known(got[1:0]);
    if (address == ADDR_IRQ_STATUS && got_response == 2'b00) begin
      if (irq_reference_valid && irq_enable_known && got[1:0] == irq_reference && irq_window_samples > 0 &&
          !(|(got[1:0] & irq_enable))) begin
        irq_checks = irq_checks + 1;
        if (irq_seen_high)
          fail($sformatf("sts_irq rose while IRQ_STATUS stayed %b with IRQ_ENABLE %b", got[1:0], irq_enable));
      end
      irq_reference = got[1:0];
      irq_reference_valid = 1'b1;
      irq_seen_low = 1'b0;
      irq_seen_high = 1'b0;
      irq_window_samples = 0;
      irq_window_delay = 4;
      irq_window_open = 1'b1;
    end
  endtask

  // Core reset
  // A vertex cut short by the reset gets its next beat offered once the reset
  // is in force inside the block and held until it moves, as a slow vertex
  // fetch would; the block must refuse it during the reset and drop it after.
  task automatic core_reset(input int length);
    bit stray;
    int skipped;
    if (length < 2)
      fail($sformatf("script holds the core reset for %0d cycles", length));
    stray = (vin_position != 0);
    mid_run_reset = 1'b1;
    forget_irq_status();
    rst_n = 1'b0;
    release_vin();
    repeat (2) tick();
    if (stray && !stray_pending) begin
      stray_pending = 1'b1;
      vin_valid = 1'b1;
      vin_first = 1'b0;
      vin_data = ~last_vin_data;
    end
    repeat (length - 2) tick();

    // The monitors act on rising edges, so the epoch moves on here without a race
    skipped = 0;
    while (expect_words[expect_pointer][143:136] == OP_BEAT) begin
      expect_pointer = expect_pointer + 1;
      skipped = skipped + 1;
    end
    if (expect_words[expect_pointer][143:136] != OP_EPOCH) begin
      fail("core reset in the script without an epoch in the expect file");
      return;
    end
    expect_pointer = expect_pointer + 1;
    beats_passed = beats_passed + skipped;
    if (skipped > 0 || out_second_beat || triangle_position != 0)
      resets_mid_output = resets_mid_output + 1;
    if (verbose || skipped > 0)
      $display("core reset at cycle %0d: epoch %0d ends after %0d beats, %0d expected beats cut",
               cycle, epoch, epoch_beats, skipped);
    epoch = epoch + 1;
    epoch_beats = 0;
    out_second_beat = 1'b0;
    triangle_position = 0;
    vertices_since_marker = 0;
    core_resets_done = core_resets_done + 1;
    rst_n = 1'b1;
    vin_position = 0;
  endtask

  task automatic axi_reset(input int length);
    mid_run_reset = 1'b1;
    align_axi();
    enable_changing();
    rst_axi_n = 1'b0;
    repeat (length) axi_step();
    rst_axi_n = 1'b1;
    enable_known(2'b00);
  endtask

  task automatic wait_output(input int count);
    int waited;
    waited = 0;
    while (beats_passed < count) begin
      tick();
      waited = waited + 1;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("waited %0d cycles for output beat %0d, %0d have moved", WAIT_LIMIT, count, beats_passed));
        return;
      end
    end
  endtask

  // Case files
  task automatic load_cases();
    string script_file;
    string expect_file;
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script_words[i] = {OP_MISSING, 152'd0};
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_words[i] = {OP_MISSING, 136'd0};
    script_file = {case_dir, "/", test, ".script.hex"};
    expect_file = {case_dir, "/", test, ".expect.hex"};
    $readmemh(script_file, script_words);
    $readmemh(expect_file, expect_words);

    while (script_length < SCRIPT_DEPTH && script_words[script_length][159:152] != OP_END) begin
      logic [7:0] op;
      op = script_words[script_length][159:152];
      if (op > OP_IDLE)
        fail($sformatf("%s: word %0d has operation %h (missing file or end)", script_file, script_length + 1, op));
      if (op == OP_CORE_RESET)
        script_core_resets = script_core_resets + 1;
      script_length = script_length + 1;
    end
    if (script_length == SCRIPT_DEPTH)
      fail($sformatf("%s has no end word", script_file));

    while (expect_length < EXPECT_DEPTH && expect_words[expect_length][143:136] != OP_END) begin
      logic [7:0] op;
      op = expect_words[expect_length][143:136];
      if (op == OP_BEAT)
        expect_beats = expect_beats + 1;
      else if (op == OP_EPOCH)
        expect_epochs = expect_epochs + 1;
      else
        fail($sformatf("%s: word %0d has operation %h (missing file or end)", expect_file, expect_length + 1, op));
      expect_length = expect_length + 1;
    end
    if (expect_length == EXPECT_DEPTH)
      fail($sformatf("%s has no end word", expect_file));
    if (expect_epochs != script_core_resets)
      fail($sformatf("%0d core resets in the script but %0d epochs in the expect file",
                     script_core_resets, expect_epochs));
  endtask

  // Script survey for the named checks
  // A reused index whose first use lies 63 or more distinct indices back hits
  // the slot that a wrapped allocation pointer would take next.
  int index_order [0:65535];
  int index_draw [0:65535];

  task automatic survey_script();
    int position;
    int draw;
    int distinct;
    logic [15:0] index;
    bit draw_end;
    position = 0;
    draw = 1;
    distinct = 0;
    index = '0;
    draw_end = 1'b0;
    for (int i = 0; i < 65536; i++) begin
      index_order[i] = 0;
      index_draw[i] = 0;
    end
    for (int i = 0; i < script_length; i++) begin
      logic [159:0] word;
      logic [127:0] data;
      word = script_words[i];
      data = word[127:0];
      case (word[159:152])
        OP_BEAT: begin
          if (word[128]) begin
            position = 1;
            index = data[15:0];
            draw_end = data[16];
            if (data[63:32] == 32'h80000000 || data[95:64] == 32'h80000000 || data[127:96] == 32'h80000000)
              negative_zero_fields = negative_zero_fields + 1;
          end else if (position == 1) begin
            position = 2;
            if (data[31:0] == 32'h00000000 || data[31:0] == 32'h80000000)
              zero_w_vertices = zero_w_vertices + 1;
            if (data[63:32] == 32'h80000000 || data[95:64] == 32'h80000000 || data[127:96] == 32'h80000000)
              negative_zero_fields = negative_zero_fields + 1;
          end else if (position == 2) begin
            position = 0;
            if (data[87:64] != 24'hFFFFFF)
              colored_vertices = colored_vertices + 1;
            if (index_draw[index] == draw) begin
              if (distinct - index_order[index] >= 63)
                reuse_after_wrap = reuse_after_wrap + 1;
            end else begin
              index_draw[index] = draw;
              index_order[index] = distinct;
              distinct = distinct + 1;
            end
            if (draw_end) begin
              draw = draw + 1;
              distinct = 0;
            end
          end
        end
        OP_WRITE: begin
          if (word[139:128] == ADDR_LIGHTS && word[64] && word[2:0] != 3'd0)
            light_writes = light_writes + 1;
        end
        OP_CORE_RESET: begin
          position = 0;
          draw = draw + 1;
          distinct = 0;
        end
        default: ;
      endcase
    end
  endtask

  // Named checks
  int checks_missing = 0;

  task automatic named_check(input string name, input bit required, input bit exercised, input string detail);
    if (exercised)
      $display("CHECK %s ok (%s)", name, detail);
    else if (required) begin
      $display("CHECK %s not_exercised (%s)", name, detail);
      checks_missing = checks_missing + 1;
    end
  endtask

  // Main sequence
  initial begin
    real requested;
    int unsigned number;
    string mode;
    int position;

    if ($value$plusargs("period_ns=%f", requested)) period_ns = requested;
    if ($value$plusargs("test=%s", test)) ;
    if ($value$plusargs("cases=%s", case_dir)) ;
    if ($value$plusargs("seed=%d", number)) seed = number;
    if ($value$plusargs("watchdog=%d", number)) watchdog = number;
    verbose = $test$plusargs("verbose");
    if (test == "workload")
      ready_mode = READY_ALWAYS;
    else if (test == "backpressure")
      ready_mode = READY_STALL;
    else
      ready_mode = READY_MILD;
    if ($value$plusargs("ready=%s", mode)) begin
      if (mode == "always") ready_mode = READY_ALWAYS;
      else if (mode == "mild") ready_mode = READY_MILD;
      else if (mode == "stall") ready_mode = READY_STALL;
      else fail({"unknown +ready=", mode});
    end
    ready_random = next_random(32'h9E3779B9 ^ seed);
    axi_random = next_random(32'h85EBCA6B ^ (seed * 32'd2654435761));

    load_cases();
    survey_script();
    $display("bench: test %s, seed %0d, clk period %0.3f ns, %0d script words, %0d expected beats, %0d epochs",
             test, seed, period_ns, script_length, expect_beats, expect_epochs);

    // Both resets for 8 clk_axi cycles, released on a common edge
    repeat (9) axi_step();
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    ready_enable = 1'b1;
    enable_known(2'b00);
    release_cycle = cycle;

    for (position = 0; position < script_length && !failed; position++) begin
      logic [159:0] word;
      word = script_words[position];
      if (verbose)
        $display("op %0d at cycle %0d: %h", position + 1, cycle, word);
      if (word[159:152] != OP_BEAT)
        release_vin();
      case (word[159:152])
        OP_BEAT: send_beat(int'(word[151:144]), word[128], word[127:0]);
        OP_WRITE: axi_write(word[139:128], word[31:0], word[67:64], word[41:40]);
        OP_READ: axi_read(word[139:128], word[31:0], word[63:32], word[65:64]);
        OP_WAIT: wait_output(int'(word[31:0]));
        OP_CORE_RESET: core_reset(int'(word[31:0]));
        OP_AXI_RESET: axi_reset(int'(word[31:0]));
        OP_IDLE: repeat (int'(word[31:0])) tick();
        default: fail($sformatf("script line %0d: unknown operation", position + 1));
      endcase
      if (core_resets_done > 0 && word[159:152] == OP_BEAT)
        beats_after_core_reset = beats_after_core_reset + 1;
    end
    while (stray_pending)
      tick();
    release_vin();

    // Every expected beat, then a quiet spell with vout_ready held high
    while (!failed && expect_words[expect_pointer][143:136] != OP_END) begin
      @(negedge clk);
      if (expect_words[expect_pointer][143:136] == OP_EPOCH)
        fail("expect file has an epoch after the last core reset of the script");
      if (cycle - last_output_cycle > WAIT_LIMIT && cycle - release_cycle > WAIT_LIMIT)
        fail($sformatf("no output beat for %0d cycles, %0d of %0d expected beats have moved",
                       WAIT_LIMIT, beats_passed, expect_beats));
    end
    ready_force = 1'b1;
    repeat (QUIET_CYCLES) @(negedge clk);
    if (sampled_sts_idle !== 1'b1)
      fail($sformatf("sts_idle is %b after every expected beat has left", sampled_sts_idle));

    // Throughput over the steady part of the workload
    if (test == "workload") begin
      int window_vertices;
      longint unsigned window_cycles;
      real rate;
      window_vertices = marked_vertex_count - THROUGHPUT_SKIP;
      window_cycles = marked_vertex_cycle - window_start_cycle;
      if (window_vertices < THROUGHPUT_MIN || window_cycles == 0)
        fail($sformatf("throughput window has %0d vertices, fewer than %0d", window_vertices, THROUGHPUT_MIN));
      rate = 1000.0 * $itor(window_vertices) / ($itor(window_cycles) * period_ns);
      $display("throughput: %0d vertices in %0d cycles, %0.2f cycles a vertex", window_vertices, window_cycles,
               $itor(window_cycles) / $itor(window_vertices));
      $display("FIGURE mvertices_per_s %0.1f", rate);
      if (rate >= THROUGHPUT_GOAL)
        $display("CHECK throughput ok (%0.1f >= %0.1f)", rate, THROUGHPUT_GOAL);
      else
        $display("CHECK throughput miss (%0.1f < %0.1f)", rate, THROUGHPUT_GOAL);
    end

    named_check("output_matches_model", 1'b1, 1'b1,
                $sformatf("%0d beats compared in %0d epochs, %0d cut by resets", beats_compared, expect_epochs + 1,
                          beats_passed - beats_compared));
    named_check("stream_protocol", 1'b1, 1'b1,
                $sformatf("%0d output vertices, %0d marker records", vertex_count, markers_seen));
    named_check("reset_ports_inactive", test == "reset_core" || test == "reset_axi",
                (core_reset_windows > 0 && axi_reset_windows > 0) &&
                (test == "reset_core" ? blocked_vin + blocked_axi_core > 0 :
                 test == "reset_axi" ? blocked_axi > 0 : 1'b1),
                $sformatf("%0d core and %0d AXI reset windows, %0d input beats, %0d AXI requests held off",
                          core_reset_windows, axi_reset_windows, blocked_vin, blocked_axi + blocked_axi_core));
    named_check("reset_outputs_quiet", 1'b0, core_reset_windows > 0 && axi_reset_windows > 0,
                $sformatf("vout_valid and AXI valids low and known through %0d core and %0d AXI resets",
                          core_reset_windows, axi_reset_windows));
    named_check("framing_after_reset", test == "reset_core",
                core_resets_done > 0 && (stray_beats > 0 || resets_mid_output > 0) && beats_after_core_reset > 0,
                $sformatf("%0d core resets, %0d mid-vertex, %0d mid-triangle", core_resets_done, stray_beats,
                          resets_mid_output));
    named_check("allocator_deadlock", test == "cache", reuse_after_wrap > 0,
                $sformatf("%0d hits after the allocation pointer wrapped", reuse_after_wrap));
    named_check("marker_after_rejected_draw", test == "draws", culled_draws > 0,
                $sformatf("%0d draws with only a marker record of %0d", culled_draws, markers_seen));
    named_check("signed_zero_and_w0", test == "special", zero_w_vertices > 0 && negative_zero_fields > 0,
                $sformatf("%0d vertices with w = 0, %0d fields of -0", zero_w_vertices, negative_zero_fields));
    named_check("vertex_color", test == "lights", colored_vertices > 0 && light_writes > 0,
                $sformatf("%0d colored vertices, %0d light counts written", colored_vertices, light_writes));
    named_check("output_backpressure", test == "backpressure", long_stalls > 0,
                $sformatf("%0d long stalls of vout_ready", long_stalls));
    enable_changing();
    named_check("sts_irq", 1'b0, irq_checks > 0, $sformatf("%0d windows against IRQ_STATUS or IRQ_ENABLE", irq_checks));
    $display("FIGURE cycles %0d", cycle - release_cycle);
    if (checks_missing > 0)
      fail($sformatf("%0d named checks of this case were not exercised", checks_missing));
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
