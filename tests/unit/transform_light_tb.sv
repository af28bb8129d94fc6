// Unit testbench of transform_light, driven by tests/cases/transform_light.hex
module transform_light_tb;

  parameter int LANES = 2;
  localparam int MAX_RECORDS = 16384;
  localparam int WATCHDOG = 400000;
  localparam int WARMUP = 100;

  logic clk;
  logic rst;
  logic unit_clk;
  logic gate_open;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // DUT ports
  logic                miss_valid;
  logic                miss_ready;
  logic [5:0]          miss_slot;
  logic [319:0]        miss_vertex;
  logic                wr_valid;
  logic [5:0]          wr_slot;
  logic [319:0]        wr_entry;
  logic                lane_req;
  logic                lane_grant;
  logic                lane_op_valid;
  logic [32*LANES-1:0] lane_a;
  logic [32*LANES-1:0] lane_b;
  logic [32*LANES-1:0] lane_c;
  logic                lane_res_valid;
  logic [32*LANES-1:0] lane_res;
  logic                active_bank;
  logic [2:0]          light_count;
  logic                store_req;
  logic                store_we;
  logic [7:0]          store_index;
  logic [31:0]         store_wdata;
  logic [3:0]          store_wstrb;
  logic                store_ack;
  logic [31:0]         store_rdata;
  logic                busy;
  logic                empty;
  logic                scan_en;
  logic                test_mode;

  // The unit runs behind a gate that opens only as the unit's own gate
  // would, so that a busy output that drops too early loses work.
  assign gate_open = rst || busy || miss_valid || store_req || lane_req || lane_op_valid;

  clock_gate u_unit_gate (
    .clk     (clk),
    .en      (gate_open),
    .test_en (1'b0),
    .gclk    (unit_clk)
  );

  transform_light #(
    .LANES (LANES)
  ) dut (
    .clk (unit_clk),
    .*
  );

  logic [671:0] records [MAX_RECORDS];

  int passed;
  int failed;
  int cycle;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s at cycle %0d", what, cycle);
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // vertex driver
  logic [5:0]   send_slot [$];
  logic [319:0] send_vertex [$];
  int           send_gap [$];

  initial begin
    miss_valid = 1'b0;
    miss_slot = '0;
    miss_vertex = '0;
    @(negedge rst);
    forever begin
      @(negedge clk);
      if (miss_valid && miss_ready) begin
        miss_valid = 1'b0;
        void'(send_slot.pop_front());
        void'(send_vertex.pop_front());
        void'(send_gap.pop_front());
      end
      if (!miss_valid && send_slot.size() > 0) begin
        if (send_gap[0] > 0) begin
          send_gap[0]--;
        end else begin
          miss_valid = 1'b1;
          miss_slot = send_slot[0];
          miss_vertex = send_vertex[0];
        end
      end
    end
  end

  // entry monitor
  logic [325:0] expected [$];
  int           received;
  int           measure_first;
  int           measure_last;
  int           measure_first_cycle;
  int           measure_last_cycle;

  always @(posedge clk) begin
    if (!rst && wr_valid) begin
      if (expected.size() == 0) begin
        check(1'b0, $sformatf("unexpected entry for slot %0d", wr_slot));
      end else begin
        logic [325:0] want;
        want = expected.pop_front();
        check({wr_entry, wr_slot} === want,
              $sformatf("entry %0d slot %0d: got %h want %h", received, wr_slot,
                        {wr_entry, wr_slot}, want));
      end
      if (received == measure_first) begin
        measure_first_cycle = cycle;
      end
      if (received == measure_last) begin
        measure_last_cycle = cycle;
      end
      received++;
    end
  end

  // Entries of one batch leave on consecutive cycles, so the distance
  // between the first entries of two bursts is the distance between batches.
  int  last_batch_cycle;
  int  batch_spacing_min;
  int  batch_spacing_max;
  bit  measuring;
  logic wr_valid_before;

  always @(posedge clk) begin
    wr_valid_before <= wr_valid;
    if (!rst && wr_valid && !wr_valid_before) begin
      if (measuring && last_batch_cycle >= 0) begin
        if (cycle - last_batch_cycle < batch_spacing_min) begin
          batch_spacing_min = cycle - last_batch_cycle;
        end
        if (cycle - last_batch_cycle > batch_spacing_max) begin
          batch_spacing_max = cycle - last_batch_cycle;
        end
      end
      last_batch_cycle = cycle;
    end
  end

  // lane sharing: a result for every op of the clipper, and no other
  int lane_due [$];
  logic [32*LANES-1:0] lane_expect [$];

  always @(posedge clk) begin
    if (!rst && lane_due.size() > 0 && lane_due[0] == cycle) begin
      check(lane_res_valid, "lane result valid");
      check(lane_res === lane_expect[0],
            $sformatf("lane result %h want %h", lane_res, lane_expect[0]));
      void'(lane_due.pop_front());
      void'(lane_expect.pop_front());
    end else if (!rst && lane_res_valid) begin
      check(1'b0, "lane result with no op");
    end
  end

  // store access, four-phase
  task automatic store_access(input bit write, input logic [7:0] index, input logic [31:0] data,
                              input logic [3:0] strobes, output logic [31:0] read_data);
    @(negedge clk);
    store_req = 1'b1;
    store_we = write;
    store_index = index;
    store_wdata = data;
    store_wstrb = strobes;
    do @(negedge clk); while (!store_ack);
    read_data = store_rdata;
    store_req = 1'b0;
    do @(negedge clk); while (store_ack);
  endtask

  task automatic wait_drained();
    while (send_slot.size() > 0 || miss_valid || expected.size() > 0 || !empty) begin
      @(negedge clk);
    end
  endtask

  // watchdog
  initial begin
    #(2 * WATCHDOG);
    $display("FAIL watchdog at cycle %0d: %0d entries still expected", cycle, expected.size());
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    int count;
    logic [7:0] op;
    logic [663:0] fields;
    logic [31:0] data;
    logic [32*LANES-1:0] result_word;

    passed = 0;
    failed = 0;
    cycle = 0;
    received = 0;
    measure_first = -1;
    measure_last = -1;
    measuring = 1'b0;
    last_batch_cycle = -1;
    batch_spacing_min = 1 << 30;
    batch_spacing_max = 0;
    rst = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    lane_req = 1'b0;
    lane_op_valid = 1'b0;
    lane_a = '0;
    lane_b = '0;
    lane_c = '0;
    active_bank = 1'b0;
    light_count = 3'd0;
    store_req = 1'b0;
    store_we = 1'b0;
    store_index = '0;
    store_wdata = '0;
    store_wstrb = '0;

    for (int i = 0; i < MAX_RECORDS; i++) begin
      records[i] = {8'hff, 664'd0};
    end
    $readmemh("tests/cases/transform_light.hex", records);

    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    check(empty && !busy && miss_ready, "empty, idle and ready after reset");

    count = 0;
    while (records[count][671:664] != 8'hff) begin
      op = records[count][671:664];
      fields = records[count][663:0];
      case (op)
        8'h01: begin
          store_access(1'b1, fields[7:0], fields[39:8], fields[43:40], data);
        end
        8'h02: begin
          store_access(1'b0, fields[7:0], 32'd0, 4'd0, data);
          check(data === fields[39:8], $sformatf("store read %0d: got %h want %h", fields[7:0], data, fields[39:8]));
        end
        8'h03: begin
          wait_drained();
          active_bank = fields[0];
          light_count = fields[6:4];
        end
        8'h04: begin
          send_slot.push_back(fields[5:0]);
          send_vertex.push_back(fields[327:8]);
          send_gap.push_back(int'(fields[655:648]));
          expected.push_back({fields[647:328], fields[5:0]});
        end
        8'h05: begin
          wait_drained();
          repeat (12) @(negedge clk);
          check(empty && !busy, "empty and not busy after the drain");
        end
        8'h06: begin
          repeat (int'(fields[31:0])) @(negedge clk);
          lane_req = 1'b1;
          do @(negedge clk); while (!lane_grant);
        end
        8'h07: begin
          for (int i = 0; i < LANES; i++) begin
            lane_a[32*i +: 32] = fields[128*i +: 32];
            lane_b[32*i +: 32] = fields[128*i + 32 +: 32];
            lane_c[32*i +: 32] = fields[128*i + 64 +: 32];
            result_word[32*i +: 32] = fields[128*i + 96 +: 32];
          end
          lane_op_valid = 1'b1;
          lane_due.push_back(cycle + 5);
          lane_expect.push_back(result_word);
          @(negedge clk);
          lane_op_valid = 1'b0;
        end
        8'h08: begin
          while (lane_due.size() > 0) begin
            @(negedge clk);
          end
          lane_req = 1'b0;
        end
        8'h09: begin
          if (!fields[0]) begin
            measure_first = received + expected.size() + WARMUP;
            last_batch_cycle = -1;
            measuring = 1'b1;
          end else begin
            measure_last = received + expected.size() - 1;
            wait_drained();
            measuring = 1'b0;
            begin
              real rate;
              rate = 800.0 * (measure_last - measure_first) / (measure_last_cycle - measure_first_cycle);
              $display("FIGURE cycles_per_batch min %0d max %0d", batch_spacing_min, batch_spacing_max);
              $display("FIGURE mvertices_per_s %.1f over %0d vertices", rate, measure_last - measure_first);
              check(rate >= real'(fields[39:8]) / 10.0, $sformatf("rate %.1f M vertices/s", rate));
            end
          end
        end
        default: begin
          check(1'b0, $sformatf("unknown record %0d", count));
        end
      endcase
      count++;
    end

    wait_drained();
    repeat (12) @(negedge clk);
    check(empty && !busy, "empty and not busy at the end");
    check(received > 0, "entries received");
    $display("%0d records, %0d entries", count, received);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
