// Unit testbench of viewport, driven by tests/cases/viewport.hex
module viewport_tb;

  localparam int MAX_WORDS = 4096;
  localparam int WATCHDOG = 200000;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    rst = 1'b1;
    forever #1 clk = ~clk;
  end

  logic         vp_valid;
  logic         vp_ready;
  logic [226:0] vp_vertex;
  logic [191:0] vp_params;
  logic         fifo_valid;
  logic         fifo_ready;
  logic [255:0] fifo_entry;
  logic         busy;
  logic         empty;

  viewport dut (.*);

  logic [263:0] words [MAX_WORDS];
  logic [255:0] expected [MAX_WORDS];
  int expected_count;
  int received;
  int passed;
  int failed;
  int ready_percent;
  int gap_percent;
  int cycle;

  // window measurement
  int window_size;
  int window_bound;
  int window_accepts;
  int window_start;
  int window_target;
  int window_first;
  int window_first_cycle;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // output side: back-pressure and comparison
  always @(posedge clk) begin
    if (rst) begin
      fifo_ready <= 1'b0;
    end else begin
      fifo_ready <= $urandom_range(99) < ready_percent;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      received <= 0;
    end else if (fifo_valid && fifo_ready) begin
      if (received >= expected_count) begin
        check(1'b0, $sformatf("extra entry %h", fifo_entry));
      end else begin
        check(fifo_entry === expected[received],
              $sformatf("entry %0d: got %h expected %h", received, fifo_entry, expected[received]));
      end
      received <= received + 1;
      if (window_size != 0 && received == window_first) begin
        window_first_cycle <= cycle;
      end
      if (window_target != 0 && received + 1 == window_target) begin
        check(cycle - window_first_cycle <= 8 * (window_size - 1),
              $sformatf("%0d entries left in %0d cycles, more than 8 each", window_size, cycle - window_first_cycle));
        check(cycle - window_start <= window_bound,
              $sformatf("window of %0d vertices took %0d cycles, bound %0d", window_size, cycle - window_start,
                        window_bound));
        $display("window: %0d vertices in %0d cycles from the first acceptance to the last entry, %0d from the first entry",
                 window_size, cycle - window_start, cycle - window_first_cycle);
      end
    end
  end

  // status and protocol checks
  always @(posedge clk) begin
    if (!rst) begin
      if (busy === empty) begin
        check(1'b0, "busy is not the inverse of empty");
      end
      if ($isunknown({vp_ready, fifo_valid, busy})) begin
        check(1'b0, "unknown control output");
      end
    end
  end

  // input side, driven at the falling edge
  task automatic send(input logic [226:0] vertex);
    int gap;
    logic ready_seen;
    gap = 0;
    while ($urandom_range(99) < gap_percent && gap < 20) begin
      gap++;
      @(negedge clk);
    end
    vp_valid = 1'b1;
    vp_vertex = vertex;
    do begin
      ready_seen = vp_ready;
      @(negedge clk);
    end while (!ready_seen);
    if (window_start < 0) begin
      window_start = cycle - 1;
    end
    vp_valid = 1'b0;
  endtask

  initial begin
    int count;
    int index;
    int seed;
    logic [7:0] op;
    vp_valid = 1'b0;
    vp_vertex = '0;
    vp_params = '0;
    ready_percent = 100;
    gap_percent = 0;
    passed = 0;
    failed = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    expected_count = 0;
    window_size = 0;
    window_target = 0;
    window_start = 0;
    window_accepts = 0;
    window_bound = 0;
    window_first = 0;

    for (int i = 0; i < MAX_WORDS; i++) begin
      words[i] = {8'hff, 256'd0};
    end
    $readmemh("tests/cases/viewport.hex", words);
    count = 0;
    while (count < MAX_WORDS && words[count][263:256] != 8'hff) begin
      if (words[count][263:256] == 8'h03) begin
        expected[expected_count] = words[count][255:0];
        expected_count++;
      end
      count++;
    end
    check(count > 0 && count < MAX_WORDS, "vector file read");

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    index = 0;
    while (index < count) begin
      op = words[index][263:256];
      case (op)
        8'h01: begin
          while (!empty || received != expected_count_before(index)) begin
            @(negedge clk);
          end
          vp_params = words[index][191:0];
          @(negedge clk);
        end
        8'h02: begin
          send(words[index][226:0]);
          if (window_accepts < window_size) begin
            window_accepts++;
            if (window_accepts == window_size) begin
              window_target = expected_count_before(index) + 1;
            end
          end
        end
        8'h04: begin
          while (received != expected_count_before(index)) begin
            @(negedge clk);
          end
          ready_percent = int'(words[index][7:0]);
          gap_percent = int'(words[index][15:8]);
        end
        8'h05: begin
          window_size = int'(words[index][31:0]);
          window_bound = int'(words[index][63:32]);
          window_accepts = 0;
          window_start = -1;
          window_target = 0;
          window_first = expected_count_before(index);
        end
        default: ;
      endcase
      index++;
    end

    while (received < expected_count) begin
      @(negedge clk);
    end
    repeat (50) @(negedge clk);
    check(received == expected_count, $sformatf("received %0d of %0d entries", received, expected_count));
    check(empty === 1'b1, "empty after the last entry");
    $display("finished at cycle %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // expected entries before word index
  function automatic int expected_count_before(input int index);
    int n;
    n = 0;
    for (int i = 0; i < index; i++) begin
      if (words[i][263:256] == 8'h03) begin
        n++;
      end
    end
    return n;
  endfunction

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("FAIL watchdog after %0d cycles, %0d of %0d entries", WATCHDOG, received, expected_count);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
