// Unit testbench of output_fifo behind its own clock gate
module output_fifo_tb;

  localparam int WATCHDOG = 100000;
  localparam int CAPACITY = 66;
  localparam int MAX_ENTRIES = 8192;

  logic clk;
  logic rst;
  logic gclk;
  logic enable;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  logic         fifo_valid;
  logic         fifo_ready;
  logic [255:0] fifo_entry;
  logic         vout_valid;
  logic         vout_ready;
  logic         vout_first;
  logic [127:0] vout_data;
  logic         marker_sent;
  logic         busy;
  logic         empty;

  // the unit gate as the top level builds it
  assign enable = busy | fifo_valid | rst;

  clock_gate u_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (1'b0),
    .gclk    (gclk)
  );

  output_fifo dut (
    .clk         (gclk),
    .rst         (rst),
    .fifo_valid  (fifo_valid),
    .fifo_ready  (fifo_ready),
    .fifo_entry  (fifo_entry),
    .vout_valid  (vout_valid),
    .vout_ready  (vout_ready),
    .vout_first  (vout_first),
    .vout_data   (vout_data),
    .marker_sent (marker_sent),
    .busy        (busy),
    .empty       (empty)
  );

  int passed = 0;
  int failed = 0;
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

  // entry list shared by the writer and the reader
  logic [255:0] entries [MAX_ENTRIES];
  bit           first_flags [MAX_ENTRIES];
  int           entry_count = 0;
  int           sent = 0;
  int           received_beats = 0;
  int           errors = 0;
  int           markers_out = 0;
  int           marker_pulses = 0;
  int           gap_percent = 0;
  int           ready_percent = 100;
  bit           writer_on = 1'b0;
  bit           boundary = 1'b1;

  function automatic logic [255:0] make_entry(input bit triangle_end, input bit marker);
    logic [255:0] entry;
    if (marker) begin
      entry = '0;
      entry[128 + 97] = 1'b1;
      entry[128 + 98] = 1'b1;
    end else begin
      for (int w = 0; w < 8; w++)
        entry[32*w +: 32] = $urandom();
      entry[255:128 + 96] = '0;
      entry[128 + 96] = triangle_end;
    end
    return entry;
  endfunction

  // Appends one entry and the vout_first that its beat 0 must carry.
  task automatic add_entry(input bit triangle_end, input bit marker);
    entries[entry_count] = make_entry(triangle_end, marker);
    first_flags[entry_count] = boundary | marker;
    boundary = triangle_end | marker;
    entry_count++;
  endtask

  // Triangles of three vertices, with a marker after some of them.
  task automatic add_stream(input int triangles);
    for (int t = 0; t < triangles; t++) begin
      add_entry(1'b0, 1'b0);
      add_entry(1'b0, 1'b0);
      add_entry(1'b1, 1'b0);
      if ($urandom_range(99) < 20)
        add_entry(1'b0, 1'b1);
    end
  endtask

  // Writer and reader act at the falling edge; a transfer decided there
  // happens at the next rising edge.
  bit write_fire = 1'b0;

  always @(negedge clk) begin
    if (rst) begin
      fifo_valid = 1'b0;
      write_fire = 1'b0;
    end else begin
      if (write_fire)
        sent++;
      if (~fifo_valid | write_fire) begin
        if (writer_on && sent < entry_count && $urandom_range(99) >= gap_percent) begin
          fifo_valid = 1'b1;
          fifo_entry = entries[sent];
        end else begin
          fifo_valid = 1'b0;
        end
      end
      write_fire = fifo_valid & (fifo_ready === 1'b1);
    end
  end

  // reader and output monitor
  logic         previous_valid = 1'b0;
  logic         previous_ready = 1'b0;
  logic         previous_first = 1'b0;
  logic [127:0] previous_data = '0;
  logic         read_first;
  logic [127:0] read_data;
  bit           read_fire = 1'b0;
  bit           rst_before = 1'b0;
  int           bubbles = 0;
  bit           count_bubbles = 1'b0;

  always @(negedge clk) begin
    if (cycle > WATCHDOG) begin
      $display("FAIL watchdog after %0d cycles", cycle);
      failed++;
      finish();
    end
    if (rst) begin
      if (rst_before && vout_valid !== 1'b0) begin
        $display("cycle %0d: vout_valid high during reset", cycle);
        errors++;
      end
      read_fire = 1'b0;
    end else begin
      if (read_fire) begin
        int index;
        bit second;
        index = received_beats / 2;
        second = 1'(received_beats % 2);
        if (index >= entry_count) begin
          $display("cycle %0d: beat without an entry", cycle);
          errors++;
        end else begin
          if (read_data !== entries[index][128*second +: 128]) begin
            $display("cycle %0d: entry %0d beat %0d data %h, expected %h", cycle, index, second, read_data, entries[index][128*second +: 128]);
            errors++;
          end
          if (read_first !== (second ? 1'b0 : first_flags[index])) begin
            $display("cycle %0d: entry %0d beat %0d vout_first %b", cycle, index, second, read_first);
            errors++;
          end
          if (second && entries[index][128 + 98])
            markers_out++;
        end
        received_beats++;
      end
      if (previous_valid & ~previous_ready & (vout_valid !== 1'b1 || vout_first !== previous_first || vout_data !== previous_data)) begin
        $display("cycle %0d: output changed before its beat moved", cycle);
        errors++;
      end
      if (count_bubbles & (vout_valid !== 1'b1))
        bubbles++;
      if (marker_sent === 1'b1)
        marker_pulses++;
    end
    vout_ready = ~rst & ($urandom_range(99) < ready_percent);
    read_fire = (vout_valid === 1'b1) & vout_ready;
    read_first = vout_first;
    read_data = vout_data;
    previous_valid = (vout_valid === 1'b1);
    previous_ready = vout_ready;
    previous_first = vout_first;
    previous_data = vout_data;
    rst_before = rst;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while (received_beats < 2 * entry_count && cycle - start < limit)
      @(posedge clk);
    wait_cycles(4);
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
  endtask

  initial begin
    rst = 1'b1;
    fifo_valid = 1'b0;
    vout_ready = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // after reset, an idle FIFO
    wait_cycles(4);
    check(vout_valid === 1'b0 && fifo_ready === 1'b1 && empty === 1'b1 && busy === 1'b0, "idle after reset");

    // fill with the output stalled
    ready_percent = 0;
    add_stream(30);
    writer_on = 1'b1;
    wait_cycles(300);
    check(sent == CAPACITY && fifo_ready === 1'b0, $sformatf("full at %0d entries (sent %0d)", CAPACITY, sent));
    check(vout_valid === 1'b1 && vout_first === 1'b1 && vout_data === entries[0][127:0], "first entry on the port while stalled");

    // full-rate drain: no bubble while the FIFO holds entries
    ready_percent = 100;
    @(negedge clk);
    count_bubbles = 1'b1;
    wait_cycles(2 * 60);
    count_bubbles = 1'b0;
    check(bubbles == 0, $sformatf("no bubble at full rate (%0d bubbles)", bubbles));
    wait_drained(2000);
    check(errors == 0 && received_beats == 2 * entry_count, $sformatf("full and drain: %0d beats, %0d errors", received_beats, errors));

    // random back-pressure and gaps
    gap_percent = 30;
    ready_percent = 60;
    add_stream(400);
    wait_drained(20000);
    check(errors == 0 && received_beats == 2 * entry_count, $sformatf("back-pressure: %0d beats, %0d errors", received_beats, errors));
    check(marker_pulses == markers_out && markers_out > 0, $sformatf("marker_sent %0d for %0d markers", marker_pulses, markers_out));
    check(empty === 1'b1 && busy === 1'b0, "empty after the stream");

    // reset in mid-stream, with the output stalled on a full FIFO
    ready_percent = 0;
    gap_percent = 0;
    add_stream(30);
    wait_cycles(200);
    writer_on = 1'b0;
    apply_reset();
    check(errors == 0, "vout_valid low during the reset");
    received_beats = 0;
    entry_count = 0;
    sent = 0;
    boundary = 1'b1;
    wait_cycles(20);
    check(vout_valid === 1'b0 && empty === 1'b1, "nothing left after the reset");

    // a stream after the reset starts with vout_first
    ready_percent = 70;
    gap_percent = 20;
    add_entry(1'b0, 1'b0);
    add_entry(1'b0, 1'b1);
    add_stream(50);
    writer_on = 1'b1;
    wait_drained(5000);
    check(errors == 0 && received_beats == 2 * entry_count, $sformatf("stream after reset: %0d beats, %0d errors", received_beats, errors));

    finish();
  end

endmodule
