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
  localparam logic [11:0] ADDR_NONFINITE_COUNT = 12'h018;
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
  bit reset_probe = 1'b0;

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
  // A mismatch is reported at the end of its triangle or marker record, once
  // the draw checks have seen the whole of it.
  string held_mismatch = "";
  int held_vertices = 0;

  task automatic take_output_beat(input logic first, input logic [127:0] data);
    logic [143:0] word;
    logic [7:0] op;
    bit second;
    string mismatch;
    second = out_second_beat;
    word = expect_words[expect_pointer];
    op = word[143:136];
    mismatch = "";
    if (verbose)
      $display("out %0d cycle %0d: %s", beats_passed, cycle, beat_fields(first, data, second));
    if (op != OP_BEAT) begin
      if (held_mismatch == "")
        $display("unexpected output beat at cycle %0d after %0d beats of epoch %0d: %s",
                 cycle, epoch_beats, epoch, beat_fields(first, data, second));
      mismatch = op == OP_END ? "extra output beat after the last expected one"
                              : "extra output beat before a core reset";
    end else if (word[128] !== first || word[127:0] !== data) begin
      if (held_mismatch == "") begin
        $display("first mismatching beat: expect word %0d, epoch %0d, beat %0d of the epoch (vertex %0d, beat %0d), cycle %0d",
                 expect_pointer + 1, epoch, epoch_beats, epoch_beats / 2, second, cycle);
        $display("  expected %s", beat_fields(word[128], word[127:0], second));
        $display("  received %s", beat_fields(first, data, second));
        $display("  differing bits %h first %0b", word[127:0] ^ data, word[128] ^ first);
      end
      mismatch = $sformatf("output beat %0d of epoch %0d differs from the expect file", epoch_beats, epoch);
    end
    if (op == OP_BEAT)
      expect_pointer = expect_pointer + 1;
    beats_passed = beats_passed + 1;
    epoch_beats = epoch_beats + 1;
    last_output_cycle = cycle;
    if (mismatch == "" && held_mismatch == "")
      beats_compared = beats_compared + 1;

    if (!second) begin
      out_first0 = first;
      out_data0 = data;
      out_second_beat = 1'b1;
      if (mismatch != "") begin
        if (held_mismatch == "")
          held_mismatch = mismatch;
        return;
      end
      if (held_mismatch != "")
        return;
      // framing, independent of the expect file
      if (first && triangle_position != 0)
        fail($sformatf("vout_first in the middle of a triangle at output beat %0d", beats_passed - 1));
      if (!first && triangle_position == 0)
        fail($sformatf("triangle starts without vout_first at output beat %0d", beats_passed - 1));
      return;
    end

    out_second_beat = 1'b0;
    shared_edge_output(out_data0, data);
    draw_check_output(out_data0, data);
    if (mismatch != "" && held_mismatch == "")
      held_mismatch = mismatch;
    if (held_mismatch != "") begin
      held_vertices = held_vertices + 1;
      if (data[96] || data[98] || held_vertices == 3)
        fail(held_mismatch);
      return;
    end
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
      if ((axi_awvalid || axi_wvalid || (axi_arvalid && !reset_probe)) && mid_run_reset)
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
  logic [2:0] irq_enable = 3'b000;
  bit irq_enable_known = 1'b1;
  bit irq_reference_valid = 1'b0;
  logic [2:0] irq_reference = 3'b000;
  int irq_checks = 0;
  int irq_checks_nonfinite_high = 0;
  int irq_checks_nonfinite_masked = 0;

  // sts_irq against IRQ_STATUS and IRQ_ENABLE
  // After a read of IRQ_STATUS its bits can only be added to until software
  // clears one or a reset hits, so an enabled bit read as set keeps sts_irq
  // high, and two equal reads mean IRQ_STATUS held still in between. While
  // IRQ_ENABLE is known to be 0, sts_irq must stay low.
  task automatic close_irq_window();
    if (irq_window_open && irq_window_samples > 0 && irq_enable_known && (|(irq_reference & irq_enable))) begin
      irq_checks = irq_checks + 1;
      if ((irq_reference & irq_enable) == 3'b100)
        irq_checks_nonfinite_high = irq_checks_nonfinite_high + 1;
      if (irq_seen_low)
        fail($sformatf("sts_irq fell while IRQ_STATUS %b and IRQ_ENABLE %b", irq_reference, irq_enable));
    end
    irq_window_open = 1'b0;
  endtask

  task automatic forget_irq_status();
    close_irq_window();
    irq_reference_valid = 1'b0;
  endtask

  task automatic enable_known(input logic [2:0] value);
    irq_enable = value;
    irq_enable_known = 1'b1;
    if (value == 3'b000 && !irq_off_open) begin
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
  int nonfinite_count_reads = 0;
  int count_reads_after_core_reset = 0;
  int status_reads_after_core_reset = 0;
  int count_reads_after_axi_reset = 0;
  int status_reads_after_axi_reset = 0;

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
        enable_known(data[2:0]);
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

    if (address == ADDR_IRQ_ENABLE && got_response == 2'b00 && mask[2:0] == 3'b111 && !irq_enable_known)
      enable_known(got[2:0]);
    if (address == ADDR_IRQ_STATUS && got_response == 2'b00) begin
      if (irq_reference_valid && irq_enable_known && got[2:0] == irq_reference && irq_window_samples > 0 &&
          !(|(got[2:0] & irq_enable))) begin
        irq_checks = irq_checks + 1;
        if (got[2])
          irq_checks_nonfinite_masked = irq_checks_nonfinite_masked + 1;
        if (irq_seen_high)
          fail($sformatf("sts_irq rose while IRQ_STATUS stayed %b with IRQ_ENABLE %b", got[2:0], irq_enable));
      end
      irq_reference = got[2:0];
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
    if (skipped == 0 && !out_second_beat && triangle_position == 0)
      draw_check_epoch_end();
    epoch_markers = 0;
    draw_output_triangles = 0;
    epoch = epoch + 1;
    epoch_beats = 0;
    out_second_beat = 1'b0;
    triangle_position = 0;
    vertices_since_marker = 0;
    core_resets_done = core_resets_done + 1;
    rst_n = 1'b1;
    vin_position = 0;
  endtask

  // AXI reset
  // A reset of three cycles or more offers a read address from its second
  // cycle, so the slave first sees it on the edge where its synchronised
  // reset rises, and the ready must stay low from there on. The address is
  // withdrawn a cycle before the release and must leave no trace.
  task automatic axi_reset(input int length);
    mid_run_reset = 1'b1;
    align_axi();
    enable_changing();
    rst_axi_n = 1'b0;
    if (length >= 3) begin
      axi_step();
      reset_probe = 1'b1;
      axi_arvalid = 1'b1;
      repeat (length - 2) axi_step();
      axi_arvalid = 1'b0;
      reset_probe = 1'b0;
      axi_step();
    end else begin
      repeat (length) axi_step();
    end
    rst_axi_n = 1'b1;
    enable_known(3'b000);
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
  // +test may name several cases, separated by commas. They run one after
  // another in the same simulation: once every expected beat of a case has
  // left, both resets are applied, which leaves the engine as at power-up
  // but for the store macros, whose words every case writes before use.
  localparam int MAX_CASES = 16;
  localparam int SEPARATOR_WORDS = 4;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 5;

  string case_names [$];
  int case_first_word [MAX_CASES];
  string current_case = "";

  function automatic bit has_case(input string name);
    foreach (case_names[i])
      if (case_names[i] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int case_at(input int word);
    int found;
    found = 0;
    for (int i = 1; i < case_names.size(); i++)
      if (word >= case_first_word[i])
        found = i;
    return found;
  endfunction

  bit ready_fixed = 1'b0;

  function automatic int case_ready_mode(input string name);
    if (name == "workload")
      return READY_ALWAYS;
    if (name == "backpressure")
      return READY_STALL;
    return READY_MILD;
  endfunction

  task automatic split_cases();
    int first;
    first = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        if (i > first)
          case_names.push_back(test.substr(first, i - 1));
        first = i + 1;
      end
    end
    if (case_names.size() == 0 || case_names.size() > MAX_CASES)
      fail($sformatf("+test=%s names %0d cases, 1 to %0d expected", test, case_names.size(), MAX_CASES));
  endtask

  task automatic load_cases();
    string script_file;
    string expect_file;
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script_words[i] = {OP_MISSING, 152'd0};
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_words[i] = {OP_MISSING, 136'd0};

    foreach (case_names[n]) begin
      int beats_before;

      // both resets between cases, once the last case's beats have left
      if (n > 0) begin
        if (script_length + SEPARATOR_WORDS >= SCRIPT_DEPTH || expect_length + 1 >= EXPECT_DEPTH) begin
          fail("the cases of +test do not fit the bench's arrays");
          return;
        end
        script_words[script_length] = {OP_WAIT, 120'd0, 32'(expect_beats)};
        script_words[script_length + 1] = {OP_IDLE, 120'd0, 32'd32};
        script_words[script_length + 2] = {OP_CORE_RESET, 120'd0, 32'(CORE_RESET_CYCLES)};
        script_words[script_length + 3] = {OP_AXI_RESET, 120'd0, 32'(AXI_RESET_CYCLES)};
        script_length = script_length + SEPARATOR_WORDS;
        script_core_resets = script_core_resets + 1;
        expect_words[expect_length] = {OP_EPOCH, 136'd0};
        expect_length = expect_length + 1;
        expect_epochs = expect_epochs + 1;
      end
      case_first_word[n] = script_length;
      beats_before = expect_beats;

      script_file = {case_dir, "/", case_names[n], ".script.hex"};
      expect_file = {case_dir, "/", case_names[n], ".expect.hex"};
      $readmemh(script_file, script_words, script_length);
      $readmemh(expect_file, expect_words, expect_length);

      while (script_length < SCRIPT_DEPTH && script_words[script_length][159:152] != OP_END) begin
        logic [7:0] op;
        op = script_words[script_length][159:152];
        if (op > OP_IDLE)
          fail($sformatf("%s: word %0d has operation %h (missing file or end)", script_file,
                         script_length - case_first_word[n] + 1, op));
        if (op == OP_CORE_RESET)
          script_core_resets = script_core_resets + 1;
        if (op == OP_WAIT)
          script_words[script_length][31:0] = script_words[script_length][31:0] + 32'(beats_before);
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
    end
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
        OP_READ: begin
          if (word[139:128] == ADDR_NONFINITE_COUNT && word[47:32] == 16'hFFFF && word[15:0] != 16'd0)
            nonfinite_count_reads = nonfinite_count_reads + 1;
          // reads right after a reset of the same case
          if (i > case_first_word[case_at(i)]) begin
            logic [7:0] previous;
            previous = script_words[i - 1][159:152];
            if (previous == OP_CORE_RESET && word[139:128] == ADDR_NONFINITE_COUNT)
              count_reads_after_core_reset = count_reads_after_core_reset + 1;
            if (previous == OP_CORE_RESET && word[139:128] == ADDR_IRQ_STATUS)
              status_reads_after_core_reset = status_reads_after_core_reset + 1;
            if (previous == OP_AXI_RESET && word[139:128] == ADDR_NONFINITE_COUNT)
              count_reads_after_axi_reset = count_reads_after_axi_reset + 1;
            if (previous == OP_AXI_RESET && word[139:128] == ADDR_IRQ_STATUS)
              status_reads_after_axi_reset = status_reads_after_axi_reset + 1;
          end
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

  // Draws as the framing rules make them
  // A vertex starts a draw when beat 0 has draw_start or new_state. From a
  // core reset until such a vertex, whole vertices are dropped. A start while
  // a draw is open ends that draw, as its draw_end vertex would. In the cases
  // of the draw checks every vertex of a draw carries the draw's tag as its
  // alpha, or NEVER_DRAWN. A complete triangle with a NEVER_DRAWN vertex must
  // produce nothing, and every other one exactly one output triangle.
  localparam int MAX_DRAWS = 4096;
  localparam int MAX_EPOCHS = 1024;
  localparam logic [7:0] NEVER_DRAWN = 8'hE7;

  int draws_surveyed = 0;
  int draw_case [MAX_DRAWS];
  logic [7:0] draw_tag [MAX_DRAWS];
  bit draw_one_tag [MAX_DRAWS];
  int draw_triangles [MAX_DRAWS];
  int draw_dropped [MAX_DRAWS];
  int epoch_first_draw [MAX_EPOCHS + 1];
  int case_draws [MAX_CASES];
  int case_drops_after_reset [MAX_CASES];
  int case_partials_ended_by_start [MAX_CASES];
  int case_new_state_ends [MAX_CASES];

  function automatic bit draw_checked_case(input string name);
    return name == "resync" || name == "fetch_restart" || name == "nonfinite";
  endfunction

  task automatic survey_draws();
    bit synchronised;
    bit open;
    bit kept;
    bit draw_end;
    int position;
    int vertices;
    int drawn;
    int dropped;
    bit triangle_dropped;
    int epoch_number;
    logic [7:0] tag;
    bit one_tag;
    synchronised = 1'b0;
    open = 1'b0;
    kept = 1'b0;
    draw_end = 1'b0;
    position = 0;
    vertices = 0;
    drawn = 0;
    dropped = 0;
    triangle_dropped = 1'b0;
    epoch_number = 0;
    tag = '0;
    one_tag = 1'b1;
    epoch_first_draw[0] = 0;
    for (int i = 0; i < script_length; i++) begin
      logic [159:0] word;
      logic [127:0] data;
      int owner;
      word = script_words[i];
      data = word[127:0];
      owner = case_at(i);
      if (word[159:152] == OP_BEAT && word[128]) begin
        position = 1;
        draw_end = data[16];
        kept = synchronised | data[17] | data[18];
        if (!kept && epoch_number > 0)
          case_drops_after_reset[owner] = case_drops_after_reset[owner] + 1;
        if (kept && (data[17] | data[18]) && open) begin
          if (vertices % 3 != 0)
            case_partials_ended_by_start[owner] = case_partials_ended_by_start[owner] + 1;
          if (data[17])
            case_new_state_ends[owner] = case_new_state_ends[owner] + 1;
          open = 1'b0;
        end
        if (kept)
          synchronised = 1'b1;
      end else if (word[159:152] == OP_BEAT && position != 0) begin
        position = (position + 1) % 3;
        if (position == 0 && kept) begin
          if (!open) begin
            if (draws_surveyed == MAX_DRAWS) begin
              fail("more draws than the draw survey holds");
              return;
            end
            open = 1'b1;
            vertices = 0;
            drawn = 0;
            dropped = 0;
            triangle_dropped = 1'b0;
            tag = NEVER_DRAWN;
            one_tag = 1'b1;
            draw_case[draws_surveyed] = owner;
            draws_surveyed = draws_surveyed + 1;
            case_draws[owner] = case_draws[owner] + 1;
          end
          if (data[95:88] == NEVER_DRAWN)
            triangle_dropped = 1'b1;
          else if (tag == NEVER_DRAWN)
            tag = data[95:88];
          else if (data[95:88] != tag)
            one_tag = 1'b0;
          vertices = vertices + 1;
          if (vertices % 3 == 0) begin
            if (triangle_dropped)
              dropped = dropped + 1;
            else
              drawn = drawn + 1;
            triangle_dropped = 1'b0;
          end
          draw_tag[draws_surveyed - 1] = tag;
          draw_one_tag[draws_surveyed - 1] = one_tag;
          draw_triangles[draws_surveyed - 1] = drawn;
          draw_dropped[draws_surveyed - 1] = dropped;
          if (draw_end)
            open = 1'b0;
        end
      end else if (word[159:152] == OP_CORE_RESET) begin
        // a draw cut by the reset owes no marker and is left out
        if (open) begin
          draws_surveyed = draws_surveyed - 1;
          case_draws[owner] = case_draws[owner] - 1;
        end
        synchronised = 1'b0;
        open = 1'b0;
        position = 0;
        if (epoch_number == MAX_EPOCHS) begin
          fail("more core resets than the draw survey holds");
          return;
        end
        epoch_number = epoch_number + 1;
        epoch_first_draw[epoch_number] = draws_surveyed;
      end
    end
    epoch_first_draw[epoch_number + 1] = draws_surveyed;
  endtask

  // Draw checks on the output stream
  int epoch_markers = 0;
  int draw_output_triangles = 0;
  int case_draws_checked [MAX_CASES];
  int case_never_drawn_checked [MAX_CASES];
  int case_dropped_checked [MAX_CASES];
  bit draw_check_failed = 1'b0;

  function automatic string draw_check_name(input string name);
    if (name == "resync")
      return "resync_after_core_reset";
    if (name == "fetch_restart")
      return "open_draw_ended_by_start";
    return "nonfinite_rejected";
  endfunction

  task automatic draw_check_fail(input string reason, input string name = "");
    if (!draw_check_failed) begin
      draw_check_failed = 1'b1;
      $display("CHECK %s fail (%s)", draw_check_name(name == "" ? current_case : name), reason);
    end
    fail(reason);
  endtask

  // one output vertex (both beats) or marker record
  task automatic draw_check_output(input logic [127:0] data0, input logic [127:0] data1);
    int draw;
    draw = epoch_first_draw[epoch] + epoch_markers;
    if (!draw_checked_case(current_case)) begin
      if (data1[98])
        epoch_markers = epoch_markers + 1;
      return;
    end
    if (draw >= epoch_first_draw[epoch + 1]) begin
      draw_check_fail($sformatf("output beyond the %0d draws of epoch %0d, at output beat %0d",
                                epoch_first_draw[epoch + 1] - epoch_first_draw[epoch], epoch, beats_passed));
      return;
    end
    if (!draw_one_tag[draw]) begin
      draw_check_fail($sformatf("draw %0d of the script carries more than one tag", draw));
      return;
    end
    if (data1[98]) begin
      if (draw_output_triangles != draw_triangles[draw])
        draw_check_fail($sformatf("draw %0d (tag %h) ends with %0d triangles, %0d expected", draw, draw_tag[draw],
                                  draw_output_triangles, draw_triangles[draw]));
      case_draws_checked[draw_case[draw]] = case_draws_checked[draw_case[draw]] + 1;
      if (draw_dropped[draw] > 0)
        case_never_drawn_checked[draw_case[draw]] = case_never_drawn_checked[draw_case[draw]] + 1;
      case_dropped_checked[draw_case[draw]] = case_dropped_checked[draw_case[draw]] + draw_dropped[draw];
      epoch_markers = epoch_markers + 1;
      draw_output_triangles = 0;
    end else begin
      if (data1[95:88] == NEVER_DRAWN)
        draw_check_fail($sformatf("output vertex (alpha %h, x %h, 1/w %h) in draw %0d from a triangle that must be rejected",
                                  data1[95:88], data0[31:0], data0[127:96], draw));
      else if (data1[95:88] != draw_tag[draw])
        draw_check_fail($sformatf("output vertex tagged %h in draw %0d tagged %h, at output beat %0d",
                                  data1[95:88], draw, draw_tag[draw], beats_passed));
      if (data1[96]) begin
        draw_output_triangles = draw_output_triangles + 1;
        if (draw_output_triangles > draw_triangles[draw])
          draw_check_fail($sformatf("draw %0d (tag %h) gives more than its %0d triangles", draw, draw_tag[draw],
                                    draw_triangles[draw]));
      end
    end
  endtask

  // at a core reset that cut no expected beat, and at the end
  task automatic draw_check_epoch_end();
    if (draw_checked_case(current_case) && epoch_markers != epoch_first_draw[epoch + 1] - epoch_first_draw[epoch])
      draw_check_fail($sformatf("epoch %0d ends after %0d marker records, %0d draws expected", epoch, epoch_markers,
                                epoch_first_draw[epoch + 1] - epoch_first_draw[epoch]));
    epoch_markers = 0;
    draw_output_triangles = 0;
  endtask

  // Clip points on the shared edge: t/w = 0.75 and s/w not zero
  logic [223:0] edge_point = '0;
  int edge_points = 0;
  int edge_draws = 0;
  int edge_last_draw = -1;

  task automatic shared_edge_output(input logic [127:0] data0, input logic [127:0] data1);
    int draw;
    if (current_case != "shared_edge" || data1[98] || data1[63:32] != 32'h3F40_0000 || data1[31:0] == 32'd0)
      return;
    draw = epoch_first_draw[epoch] + epoch_markers;
    if (edge_points == 0) begin
      edge_point = {data1[95:0], data0};
    end else if ({data1[95:0], data0} !== edge_point) begin
      $display("CHECK shared_edge_point fail (draw %0d puts %h on the edge, an earlier triangle %h)",
               draw, {data1[95:0], data0}, edge_point);
      fail("the clip point on a shared edge differs between two triangles");
    end
    edge_points = edge_points + 1;
    if (draw != edge_last_draw) begin
      edge_draws = edge_draws + 1;
      edge_last_draw = draw;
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
    split_cases();
    ready_mode = case_ready_mode(case_names[0]);
    if ($value$plusargs("ready=%s", mode)) begin
      ready_fixed = 1'b1;
      if (mode == "always") ready_mode = READY_ALWAYS;
      else if (mode == "mild") ready_mode = READY_MILD;
      else if (mode == "stall") ready_mode = READY_STALL;
      else fail({"unknown +ready=", mode});
    end
    ready_random = next_random(32'h9E3779B9 ^ seed);
    axi_random = next_random(32'h85EBCA6B ^ (seed * 32'd2654435761));

    load_cases();
    survey_script();
    survey_draws();
    $display("bench: test %s, seed %0d, clk period %0.3f ns, %0d script words, %0d expected beats, %0d epochs",
             test, seed, period_ns, script_length, expect_beats, expect_epochs);

    // Both resets for 8 clk_axi cycles, released on a common edge
    repeat (9) axi_step();
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    ready_enable = 1'b1;
    enable_known(3'b000);
    release_cycle = cycle;

    for (position = 0; position < script_length && !failed; position++) begin
      logic [159:0] word;
      word = script_words[position];
      current_case = case_names[case_at(position)];
      if (!ready_fixed)
        ready_mode = case_ready_mode(current_case);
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
    if (held_mismatch != "")
      fail(held_mismatch);
    ready_force = 1'b1;
    repeat (QUIET_CYCLES) @(negedge clk);
    draw_check_epoch_end();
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
    named_check("reset_ports_inactive", has_case("reset_core") || has_case("reset_axi"),
                (core_reset_windows > 0 && axi_reset_windows > 0) &&
                (!has_case("reset_core") || blocked_vin + blocked_axi_core > 0) &&
                (!has_case("reset_axi") || blocked_axi > 0),
                $sformatf("%0d core and %0d AXI reset windows, %0d input beats, %0d AXI requests held off",
                          core_reset_windows, axi_reset_windows, blocked_vin, blocked_axi + blocked_axi_core));
    named_check("reset_outputs_quiet", 1'b0, core_reset_windows > 0 && axi_reset_windows > 0,
                $sformatf("vout_valid and AXI valids low and known through %0d core and %0d AXI resets",
                          core_reset_windows, axi_reset_windows));
    named_check("framing_after_reset", has_case("reset_core"),
                core_resets_done > 0 && (stray_beats > 0 || resets_mid_output > 0) && beats_after_core_reset > 0,
                $sformatf("%0d core resets, %0d mid-vertex, %0d mid-triangle", core_resets_done, stray_beats,
                          resets_mid_output));
    named_check("allocator_deadlock", has_case("cache"), reuse_after_wrap > 0,
                $sformatf("%0d hits after the allocation pointer wrapped", reuse_after_wrap));
    named_check("marker_after_rejected_draw", has_case("draws"), culled_draws > 0,
                $sformatf("%0d draws with only a marker record of %0d", culled_draws, markers_seen));
    named_check("signed_zero_and_w0", has_case("special"), zero_w_vertices > 0 && negative_zero_fields > 0,
                $sformatf("%0d vertices with w = 0, %0d fields of -0", zero_w_vertices, negative_zero_fields));
    named_check("vertex_color", has_case("lights"), colored_vertices > 0 && light_writes > 0,
                $sformatf("%0d colored vertices, %0d light counts written", colored_vertices, light_writes));
    named_check("output_backpressure", has_case("backpressure"), long_stalls > 0,
                $sformatf("%0d long stalls of vout_ready", long_stalls));
    foreach (case_names[n]) begin
      string name;
      string detail;
      bit exercised;
      name = case_names[n];
      if (!draw_checked_case(name))
        continue;
      detail = $sformatf("%0d of %0d draws checked against their tags", case_draws_checked[n], case_draws[n]);
      if (name == "resync") begin
        exercised = case_drops_after_reset[n] > 0;
        detail = $sformatf("%0d vertices dropped after a core reset, %s", case_drops_after_reset[n], detail);
      end else if (name == "fetch_restart") begin
        exercised = case_partials_ended_by_start[n] > 0 && case_new_state_ends[n] > 0;
        detail = $sformatf("%0d draws with a partial triangle ended by a start, %0d of them by new_state, %s",
                           case_partials_ended_by_start[n], case_new_state_ends[n], detail);
      end else begin
        exercised = case_never_drawn_checked[n] > 0 && case_never_drawn_checked[n] < case_draws_checked[n];
        detail = $sformatf("%0d triangles in %0d draws gave no output, %s", case_dropped_checked[n],
                           case_never_drawn_checked[n], detail);
      end
      if (case_draws_checked[n] != case_draws[n])
        draw_check_fail(detail, name);
      else
        named_check(draw_check_name(name), 1'b1, exercised, detail);
    end
    named_check("shared_edge_point", has_case("shared_edge"), edge_draws >= 2 && edge_points >= 2,
                $sformatf("%0d identical clip points on the shared edge from %0d draws", edge_points, edge_draws));
    named_check("nonfinite_count", has_case("nonfinite"), nonfinite_count_reads > 0,
                $sformatf("%0d reads of NONFINITE_COUNT expect a nonzero count in full", nonfinite_count_reads));
    named_check("nonfinite_after_reset", has_case("reset_core") || has_case("reset_axi"),
                (has_case("reset_core") || has_case("reset_axi")) &&
                (!has_case("reset_core") || (count_reads_after_core_reset > 0 && status_reads_after_core_reset > 0)) &&
                (!has_case("reset_axi") || (count_reads_after_axi_reset > 0 && status_reads_after_axi_reset > 0)),
                $sformatf("%0d core resets followed at once by a read of NONFINITE_COUNT, %0d by one of IRQ_STATUS, %0d and %0d AXI resets",
                          count_reads_after_core_reset, status_reads_after_core_reset, count_reads_after_axi_reset,
                          status_reads_after_axi_reset));
    enable_changing();
    named_check("sts_irq", 1'b0, irq_checks > 0, $sformatf("%0d windows against IRQ_STATUS or IRQ_ENABLE", irq_checks));
    named_check("nonfinite_irq", has_case("nonfinite"), irq_checks_nonfinite_high > 0 && irq_checks_nonfinite_masked > 0,
                $sformatf("sts_irq high on bit 2 alone in %0d windows, low with bit 2 set and disabled in %0d",
                          irq_checks_nonfinite_high, irq_checks_nonfinite_masked));
    $display("FIGURE cycles %0d", cycle - release_cycle);
    if (checks_missing > 0)
      fail($sformatf("%0d named checks of this case were not exercised", checks_missing));
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
