// Unit testbench of fp_reciprocal against the model's vectors
`timescale 1ns / 1ps

module fp_reciprocal_tb;

  localparam int LATENCY = ge_pkg::RCP_LATENCY;
  localparam int MAX_VECTORS = 1 << 20;
  localparam int WATCHDOG_CYCLES = 4 * MAX_VECTORS;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] x = '0;
  logic        out_valid;
  logic [31:0] result;

  fp_reciprocal dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .x         (x),
    .out_valid (out_valid),
    .result    (result)
  );

  always #0.625 clk = ~clk;

  logic [71:0] vectors [MAX_VECTORS];
  int          count;
  int          passed = 0;
  int          failed = 0;
  int          cycle = 0;

  // what was issued in each of the last cycles, -1 for none
  int issued [LATENCY];

  // One check per cycle: out_valid must be high exactly LATENCY cycles after
  // an issue, with the expected result.
  task automatic check_output();
    int index;
    index = issued[LATENCY-1];
    if (index < 0) begin
      if (out_valid !== 1'b0) begin
        failed++;
        $display("FAIL cycle %0d: out_valid %b without an operation", cycle, out_valid);
      end
    end else if (out_valid !== 1'b1 || result !== vectors[index][31:0]) begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL vector %0d: x %h: got valid %b result %h, expected %h",
                 index, vectors[index][63:32], out_valid, result, vectors[index][31:0]);
      end
    end else begin
      passed++;
    end
  endtask

  // Inputs change and outputs are sampled on the falling edge.
  task automatic step(input int index);
    check_output();
    for (int i = LATENCY - 1; i > 0; i--) begin
      issued[i] = issued[i-1];
    end
    issued[0] = index;
    if (index >= 0) begin
      in_valid = 1'b1;
      x = vectors[index][63:32];
    end else begin
      in_valid = 1'b0;
      x = $urandom();
    end
    @(negedge clk);
    cycle++;
  endtask

  initial begin
    string path;
    int    position;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fp_reciprocal.hex";
    end
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = {8'hff, 64'd0};
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[count][71:64] !== 8'hff) begin
      count++;
    end
    for (int i = 0; i < LATENCY; i++) begin
      issued[i] = -1;
    end

    // operations issued during reset never come out
    @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      in_valid = 1'b1;
      x = $urandom();
      @(negedge clk);
      if (out_valid !== 1'b0) begin
        failed++;
        $display("FAIL: out_valid %b during reset", out_valid);
      end
    end
    rst = 1'b0;

    // back to back, then with random gaps
    position = 0;
    while (position < count) begin
      if (position > count / 2 && $urandom_range(3) == 0) begin
        step(-1);
      end else begin
        step(position);
        position++;
      end
    end

    for (int i = 0; i < LATENCY; i++) begin
      step(-1);
    end

    // a reset in mid-stream drops what is in flight
    for (int i = 0; i < LATENCY - 2; i++) begin
      step(i % (count > 0 ? count : 1));
    end
    rst = 1'b1;
    in_valid = 1'b1;
    for (int i = 0; i < 2; i++) begin
      @(negedge clk);
      cycle++;
    end
    rst = 1'b0;
    for (int i = 0; i < LATENCY; i++) begin
      issued[i] = -1;
    end
    for (int i = 0; i < 2 * LATENCY; i++) begin
      step(-1);
    end

    if (count == 0) begin
      failed++;
      $display("FAIL: no vectors read from %s", path);
    end
    $display("fp_reciprocal: %0d vectors from %s", count, path);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
