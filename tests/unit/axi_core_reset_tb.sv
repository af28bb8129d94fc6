// Top-level bench of an AXI read of ID offered around the core reset's edges
`timescale 1ns / 1ps

`ifndef GE_LANES
`define GE_LANES 2
`endif

module axi_core_reset_tb;

  localparam int EDGES = 40000;
  localparam int RESET_CYCLES = 8;
  localparam int TRIAL_LIMIT = 3000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_LIGHTS = 12'h040;

  localparam logic [31:0] ID_VALUE = `GE_LANES == 3 ? 32'h4745_0304 : 32'h4745_0204;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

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

  logic         vin_ready;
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
  logic sampled_awready = 1'b0;
  logic sampled_wready = 1'b0;
  logic sampled_bvalid = 1'b0;
  logic [1:0] sampled_bresp = '0;
  logic sampled_arready = 1'b0;
  logic sampled_rvalid = 1'b0;
  logic [31:0] sampled_rdata = '0;
  logic [1:0] sampled_rresp = '0;

  always @(negedge clk) begin
    sampled_awready = axi_awready;
    sampled_wready = axi_wready;
    sampled_bvalid = axi_bvalid;
    sampled_bresp = axi_bresp;
    sampled_arready = axi_arready;
    sampled_rvalid = axi_rvalid;
    sampled_rdata = axi_rdata;
    sampled_rresp = axi_rresp;
  end

  // Core reset as the block sees it: two flops on clk from rst_n
  // in_reset_after[n] is the synchronised reset just after core edge n.
  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  int core_edge = 0;
  bit in_reset_after [EDGES];

  bit aw_fire = 1'b0;
  bit w_fire = 1'b0;
  bit b_fire = 1'b0;
  bit ar_fire = 1'b0;
  bit r_fire = 1'b0;
  logic [1:0] b_resp_seen = '0;
  logic [1:0] r_resp_seen = '0;
  logic [31:0] r_data_seen = '0;

  always @(posedge clk) begin
    core_edge++;
    core_sync2 = core_sync1;
    core_sync1 = rst_n;
    if (core_edge < EDGES)
      in_reset_after[core_edge] = !core_sync2;

    // clk_axi has already toggled when clk rises
    if (clk_axi === 1'b1) begin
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

  // Plain accesses, driven just after a clk_axi edge
  task automatic axi_step();
    do @(negedge clk); while (clk_axi !== 1'b1);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_step();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do axi_step(); while (!ar_fire);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do axi_step(); while (!r_fire);
    axi_rready = 1'b0;
    data = r_data_seen;
    response = r_resp_seen;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    axi_step();
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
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
    end
    axi_bready = 1'b1;
    do axi_step(); while (!b_fire);
    axi_bready = 1'b0;
    response = b_resp_seen;
  endtask

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  // One trial
  // The reference edge A is a clk_axi edge. When the edge under test (the
  // core reset's rise, or its fall inside the block) is in phase with
  // clk_axi it is A itself, otherwise the core edge A - 1 between two
  // clk_axi edges. The read is first seen by the slave at A + 2 * offset.
  task automatic run_trial(input bit release_side, input bit between, input int offset, input int number);
    int start;
    int reference;
    int under_test;
    int low_at;
    int high_at;
    int offer_at;
    int rise;
    int fall;
    int handshake;
    int response_edge;
    bit addressed;
    bit done;
    logic [31:0] data;
    logic [1:0] response;
    string side;
    string phase;
    string expected;
    bit ok;

    axi_step();
    start = core_edge;
    reference = start + 24;
    under_test = between ? reference - 1 : reference;

    // rst_n changes at the falling edge after edge n, so the second flop
    // follows two core edges later
    if (release_side) begin
      high_at = under_test - 2;
      low_at = high_at - RESET_CYCLES;
    end else begin
      low_at = under_test - 2;
      high_at = low_at + RESET_CYCLES;
    end
    offer_at = reference + 2 * offset - 2;

    addressed = 1'b0;
    done = 1'b0;
    handshake = -1;
    response_edge = -1;
    while (!done || core_edge < high_at + 4) begin
      @(negedge clk);
      if (core_edge == low_at)
        rst_n = 1'b0;
      if (core_edge == high_at)
        rst_n = 1'b1;
      if (clk_axi === 1'b1 && axi_arvalid && ar_fire) begin
        addressed = 1'b1;
        handshake = core_edge;
        axi_arvalid = 1'b0;
      end else if (clk_axi === 1'b1 && addressed && !done && r_fire) begin
        done = 1'b1;
        response_edge = core_edge;
        data = r_data_seen;
        response = r_resp_seen;
        axi_rready = 1'b0;
      end else if (clk_axi === 1'b1 && !addressed && r_fire) begin
        check(1'b0, $sformatf("trial %0d: a read response before the address was taken, at core edge %0d", number,
                              core_edge));
      end
      if (core_edge == offer_at) begin
        axi_araddr = ADDR_ID;
        axi_arvalid = 1'b1;
        axi_rready = 1'b1;
      end
      if (core_edge > start + TRIAL_LIMIT)
        break;
    end

    // edges of the synchronised reset in this trial
    rise = -1;
    fall = -1;
    for (int n = start; n < core_edge; n++) begin
      if (rise < 0 && in_reset_after[n])
        rise = n;
      if (rise >= 0 && fall < 0 && !in_reset_after[n])
        fall = n;
    end

    side = release_side ? "release" : "assertion";
    phase = between ? "between clk_axi edges" : "with a clk_axi edge";
    if (!done) begin
      check(1'b0, $sformatf("trial %0d, %s %s, offset %0d: no %s within %0d core cycles", number, side, phase, offset,
                            addressed ? "response" : "address handshake", TRIAL_LIMIT));
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
      return;
    end

    // The ready is decided at handshake - 2 from the reset just before it
    if (in_reset_after[handshake - 3]) begin
      expected = "no handshake here";
      ok = 1'b0;
    end else if (in_reset_after[handshake - 2] || in_reset_after[handshake - 1]) begin
      expected = "SLVERR, rdata 0";
      ok = response === SLVERR && data === 32'd0;
    end else if (handshake <= rise && response_edge - 2 >= rise) begin
      expected = "in flight: SLVERR with rdata 0, or OKAY with the ID";
      ok = (response === SLVERR && data === 32'd0) || (response === OKAY && data === ID_VALUE);
    end else begin
      expected = "OKAY, the ID";
      ok = response === OKAY && data === ID_VALUE;
    end
    check(ok, $sformatf("trial %0d, %s %s, offset %0d: reset rises at core edge %0d, falls at %0d; handshake at %0d, core reset %0b there and %0b at the clk_axi edge before; response %s, rdata %h at %0d; expected %s",
                        number, side, phase, offset, rise, fall, handshake,
                        in_reset_after[handshake - 1], in_reset_after[handshake - 3], response_name(response), data,
                        response_edge, expected));

    // The first handshake after the release comes at the first allowed edge
    if (handshake > fall) begin
      int allowed;
      allowed = fall + 1;
      while ((allowed - reference) % 2 != 0)
        allowed++;
      allowed = allowed + 2;
      if (allowed < offer_at + 4)
        allowed = offer_at + 4;
      check(handshake == allowed, $sformatf("trial %0d: handshake after the release at %0d, first allowed at %0d",
                                            number, handshake, allowed));
    end

    // The block works after the reset
    repeat (20) @(negedge clk);
    begin
      logic [31:0] lights;
      logic [1:0] write_response;
      logic [31:0] read_data;
      logic [1:0] read_response;
      logic [31:0] status;
      logic [1:0] status_response;
      lights = 32'(number % 5);
      axi_write(ADDR_LIGHTS, lights, write_response);
      axi_read(ADDR_LIGHTS, read_data, read_response);
      axi_read(ADDR_STATUS, status, status_response);
      check(write_response === OKAY && read_response === OKAY && read_data === lights && status_response === OKAY &&
            status[3:0] === 4'b0001,
            $sformatf("trial %0d: after the reset LIGHTS write %s, read %s %h (wrote %h), STATUS %s %h", number,
                      response_name(write_response), response_name(read_response), read_data, lights,
                      response_name(status_response), status));
    end
  endtask

  initial begin
    int number;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (40) @(negedge clk);

    number = 0;
    for (int release_side = 0; release_side < 2; release_side++) begin
      for (int between = 0; between < 2; between++) begin
        for (int offset = -2; offset <= 2; offset++) begin
          run_trial(release_side[0], between[0], offset, number);
          number++;
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    repeat (EDGES - 10) @(posedge clk);
    $display("FAIL: watchdog after %0d cycles", EDGES - 10);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
