// Workload bench that stops at the edge of a power window and dumps activity
`timescale 1ns/1ps

module power_window_tb;

  geometry_engine_tb bench ();

  // Run settings
  string stop_at = "end";
  string saif_file = "activity.saif";
  int load_first = 100;
  int load_last = 1100;
  int idle_settle = 100;

  longint unsigned drained_cycle = 0;
  bit load_started = 1'b0;
  bit load_ended = 1'b0;
  bit drained = 1'b0;
  bit idle_started = 1'b0;

  // The simulator's activity dump runs from time 0 to the end of the run, so
  // a window is the difference of two runs that stop at its two edges.
  initial begin
    if ($value$plusargs("stop=%s", stop_at)) ;
    if ($value$plusargs("saif=%s", saif_file)) ;
    if ($value$plusargs("load_first=%d", load_first)) ;
    if ($value$plusargs("load_last=%d", load_last)) ;
    if ($value$plusargs("idle_settle=%d", idle_settle)) ;
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end

  task automatic mark(input string name);
    $display("POWER_MARK %s cycle %0d time %0t sts_idle %b vertices %0d beats %0d", name, bench.cycle, $time,
             bench.sts_idle, bench.vertex_count, bench.beats_passed);
    if (stop_at == name)
      $finish;
  endtask

  // Window edges, taken at the falling edge so that every window holds whole
  // clock cycles
  always @(negedge bench.clk) begin
    if (!load_started && bench.vertex_count >= load_first) begin
      load_started = 1'b1;
      mark("load_start");
    end
    if (!load_ended && bench.vertex_count >= load_last) begin
      load_ended = 1'b1;
      mark("load_end");
    end
    if (!drained && bench.expect_beats > 0 && bench.beats_passed == bench.expect_beats) begin
      drained = 1'b1;
      drained_cycle = bench.cycle;
      mark("drained");
    end
    if (drained && !idle_started && bench.cycle >= drained_cycle + idle_settle) begin
      idle_started = 1'b1;
      mark("idle_start");
    end
  end

  final
    $display("POWER_MARK end cycle %0d time %0t sts_idle %b vertices %0d beats %0d", bench.cycle, $time,
             bench.sts_idle, bench.vertex_count, bench.beats_passed);

endmodule
