// Unit testbench of control: AXI request order and accesses cut by a core reset
module control_axi_tb;

  localparam int WATCHDOG = 150000;
  localparam int EDGES = WATCHDOG / 2 + 16;
  localparam int LOG = 8192;
  localparam int READS = 256;
  localparam int WAIT_LIMIT = 400;
  localparam int STARVE_LIMIT = 150;
  localparam int TRACES = 8;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_LIGHTS = 12'h040;
  localparam logic [11:0] ADDR_STORE_7 = 12'h41C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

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

  control dut (.*);

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  string current_case = "setup";

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("FAIL watchdog after %0d core cycles, in %s", cycle, current_case);
      failed++;
      finish();
    end
  end

  // ---------------------------------------------------------------------
  // Store stand-in: two banks, four-phase handshake, requests counted per word

  logic [31:0] store [2][256];
  int          store_wait = 0;
  int          store_writes [256];
  int          store_reads [256];
  bit          store_req_before = 1'b0;

  always @(posedge clk) begin
    if (store_req === 1'b1 && !store_req_before) begin
      if (store_we)
        store_writes[store_index]++;
      else
        store_reads[store_index]++;
    end
    store_req_before = store_req === 1'b1;
    if (rst) begin
      store_ack <= 1'b0;
      store_wait = 0;
    end else if (store_req & ~store_ack) begin
      if (store_wait >= 2) begin
        if (store_we) begin
          for (int b = 0; b < 4; b++) begin
            if (store_wstrb[b])
              store[~active_bank][store_index][8*b +: 8] = store_wdata[8*b +: 8];
          end
        end
        store_rdata <= store[~active_bank][store_index];
        store_ack <= 1'b1;
        store_wait = 0;
      end else begin
        store_wait++;
      end
    end else if (~store_req & store_ack) begin
      store_ack <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Port monitor

  // Outputs sampled at the falling edge of clk, the last one before each
  // clk_axi edge, and judged at that edge.
  logic        sampled_awready = 1'b0;
  logic        sampled_wready = 1'b0;
  logic        sampled_bvalid = 1'b0;
  logic [1:0]  sampled_bresp = '0;
  logic        sampled_arready = 1'b0;
  logic        sampled_rvalid = 1'b0;
  logic [1:0]  sampled_rresp = '0;
  logic [31:0] sampled_rdata = '0;
  logic        sampled_rst = 1'b0;
  logic        sampled_store_req = 1'b0;

  always @(negedge clk) begin
    sampled_awready = axi_awready;
    sampled_wready = axi_wready;
    sampled_bvalid = axi_bvalid;
    sampled_bresp = axi_bresp;
    sampled_arready = axi_arready;
    sampled_rvalid = axi_rvalid;
    sampled_rresp = axi_rresp;
    sampled_rdata = axi_rdata;
    sampled_rst = rst;
    sampled_store_req = store_req;
  end

  // Edge n of clk_axi: its time, whether the slave sees the core reset
  // there, and the channels as the slave sees them.
  int          edge_count = 0;
  int          edge_time [EDGES];
  bit          reset_seen [EDGES];
  logic [15:0] trace [EDGES];

  bit          aw_fire = 1'b0;
  bit          w_fire = 1'b0;
  bit          b_fire = 1'b0;
  bit          ar_fire = 1'b0;
  bit          r_fire = 1'b0;
  logic [1:0]  b_resp = '0;
  logic [1:0]  r_resp = '0;
  logic [31:0] r_data = '0;

  bit          aw_before = 1'b0;
  bit          aw_fire_before = 1'b0;
  int          aw_request = 0;
  int          aw_count = 0;
  int          aw_requested [LOG];
  int          aw_taken [LOG];

  int          violations = 0;
  int          rst_rise_time = -1;
  int          rst_fall_time = -1;

  always @(posedge rst) rst_rise_time = int'($time);
  always @(negedge rst) rst_fall_time = int'($time);

  always @(posedge clk_axi) begin
    int n;
    edge_count++;
    n = edge_count;
    if (n >= EDGES) begin
      $display("FAIL edge log full at edge %0d, in %s", n, current_case);
      failed++;
      finish();
    end
    edge_time[n] = int'($time);
    reset_seen[n] = sampled_rst === 1'b1;
    aw_fire = axi_awvalid && sampled_awready === 1'b1;
    w_fire = axi_wvalid && sampled_wready === 1'b1;
    b_fire = axi_bready && sampled_bvalid === 1'b1;
    ar_fire = axi_arvalid && sampled_arready === 1'b1;
    r_fire = axi_rready && sampled_rvalid === 1'b1;
    b_resp = sampled_bresp;
    r_resp = sampled_rresp;
    r_data = sampled_rdata;

    // A ready decided at an edge where the slave saw the core reset
    if (reset_seen[n - 1] && (sampled_awready === 1'b1 || sampled_wready === 1'b1 || sampled_arready === 1'b1)) begin
      violations++;
      if (violations <= 40)
        $display("%s: edge %0d (%0d ns): ready high (aw %b w %b ar %b) though the slave saw the core reset at edge %0d",
                 current_case, n, edge_time[n], sampled_awready, sampled_wready, sampled_arready, n - 1);
    end

    if (axi_awvalid && (!aw_before || aw_fire_before))
      aw_request = n;
    if (aw_fire && aw_count < LOG) begin
      aw_requested[aw_count] = aw_request;
      aw_taken[aw_count] = n;
      aw_count++;
    end
    aw_before = axi_awvalid;
    aw_fire_before = aw_fire;

    trace[n] = {sampled_rst, axi_awvalid, sampled_awready, axi_wvalid, sampled_wready, sampled_bvalid, axi_bready,
                sampled_bresp, axi_arvalid, sampled_arready, sampled_rvalid, axi_rready, sampled_rresp,
                sampled_store_req};
  end

  function automatic bit rvalid_at(input int n);
    return trace[n][4];
  endfunction

  function automatic bit rready_at(input int n);
    return trace[n][3];
  endfunction

  function automatic bit wready_at(input int n);
    return trace[n][11];
  endfunction

  int traces_left = TRACES;

  task automatic show_trace(input int first, input int last);
    logic [15:0] t;
    if (traces_left <= 0)
      return;
    traces_left--;
    if (first < 1)
      first = 1;
    if (last > edge_count)
      last = edge_count;
    $display("  trace of %s (values just before each clk_axi edge; valid then ready)", current_case);
    $display("   edge   time  rst  aw  w   b resp  ar  r resp  store_req");
    for (int n = first; n <= last; n++) begin
      t = trace[n];
      $display("  %5d %6d   %b   %b%b  %b%b  %b%b  %02b   %b%b  %b%b  %02b   %b", n, edge_time[n], t[15], t[14], t[13],
               t[12], t[11], t[10], t[9], t[8:7], t[6], t[5], t[4], t[3], t[2:1], t[0]);
    end
  endtask

  function automatic int time_of(input int n);
    return edge_time[edge_count] + 4 * (n - edge_count);
  endfunction

  // first clk_axi edge after the given time
  function automatic int edge_after(input int at);
    int n;
    n = edge_count;
    while (time_of(n) <= at)
      n++;
    return n;
  endfunction

  // ---------------------------------------------------------------------
  // AXI master

  // The master drives just after a clk_axi edge (the falling edge of clk
  // while clk_axi is high) and reads the monitor's view of that edge there.
  task automatic tick();
    do
      @(negedge clk);
    while (clk_axi !== 1'b1);
  endtask

  task automatic idle(input int n);
    repeat (n) tick();
  endtask

  // One write; the address is first seen at aw_edge and the data at w_edge
  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input int aw_edge, input int w_edge,
                          output logic [1:0] response, output int aw_at, output int w_at, output int b_at,
                          input int limit = WAIT_LIMIT);
    bit aw_done;
    bit w_done;
    int start;
    aw_done = 1'b0;
    w_done = 1'b0;
    aw_at = -1;
    w_at = -1;
    b_at = -1;
    response = 2'bxx;
    start = edge_count;
    axi_bready = 1'b1;
    forever begin
      if (edge_count > start && axi_awvalid && aw_fire) begin
        axi_awvalid = 1'b0;
        aw_done = 1'b1;
        aw_at = edge_count;
      end
      if (edge_count > start && axi_wvalid && w_fire) begin
        axi_wvalid = 1'b0;
        w_done = 1'b1;
        w_at = edge_count;
      end
      if (edge_count > start && b_fire) begin
        b_at = edge_count;
        response = b_resp;
        if (!(aw_done && w_done)) begin
          $display("%s: write response at edge %0d before the address and data were taken", current_case, edge_count);
          response = 2'bxx;
        end
        break;
      end
      if (!aw_done && !axi_awvalid && edge_count + 1 >= aw_edge) begin
        axi_awvalid = 1'b1;
        axi_awaddr = address;
      end
      if (!w_done && !axi_wvalid && edge_count + 1 >= w_edge) begin
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = 4'hF;
      end
      if (edge_count - start > limit) begin
        $display("%s: write to %h not finished %0d cycles after edge %0d (address %0s, data %0s)", current_case,
                 address, limit, start, aw_done ? "taken" : "waiting", w_done ? "taken" : "waiting");
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        break;
      end
      tick();
    end
    axi_bready = 1'b0;
  endtask

  // Reads on the read channel in order. Read i is first offered at
  // read_from[i] at the earliest and right after the previous address is
  // taken; rready is high from read_rready_from on.
  logic [11:0] read_address [READS];
  int          read_from [READS];
  int          read_requested [READS];
  int          read_taken [READS];
  int          read_answered [READS];
  logic [31:0] read_data [READS];
  logic [1:0]  read_resp [READS];
  int          read_rready_from = 0;
  int          reads_offered = 0;
  int          reads_answered = 0;
  bit          stop_reads = 1'b0;

  task automatic read_channel(input int count, input int limit = WAIT_LIMIT);
    int start;
    int progress;
    start = edge_count;
    progress = edge_count;
    reads_offered = 0;
    reads_answered = 0;
    for (int i = 0; i < count; i++) begin
      read_requested[i] = -1;
      read_taken[i] = -1;
      read_answered[i] = -1;
      read_data[i] = 'x;
      read_resp[i] = 2'bxx;
    end
    forever begin
      if (edge_count > start && axi_arvalid && ar_fire) begin
        axi_arvalid = 1'b0;
        read_taken[reads_offered - 1] = edge_count;
        progress = edge_count;
      end
      if (edge_count > start && axi_rready && r_fire) begin
        if (reads_answered < reads_offered && read_taken[reads_answered] >= 0) begin
          read_data[reads_answered] = r_data;
          read_resp[reads_answered] = r_resp;
          read_answered[reads_answered] = edge_count;
          reads_answered++;
        end else begin
          $display("%s: read response at edge %0d with no address taken", current_case, edge_count);
        end
        progress = edge_count;
      end
      if (!axi_arvalid && reads_offered < count && !stop_reads && edge_count + 1 >= read_from[reads_offered]) begin
        axi_arvalid = 1'b1;
        axi_araddr = read_address[reads_offered];
        read_requested[reads_offered] = edge_count + 1;
        reads_offered++;
      end
      axi_rready = edge_count + 1 >= read_rready_from;
      if (!axi_arvalid && reads_answered == reads_offered && (reads_offered == count || stop_reads))
        break;
      if (edge_count - progress > limit) begin
        $display("%s: reads stalled for %0d cycles after edge %0d (%0d offered, %0d answered)", current_case, limit,
                 progress, reads_offered, reads_answered);
        axi_arvalid = 1'b0;
        break;
      end
      tick();
    end
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int aw_at;
    int w_at;
    int b_at;
    write_at(address, data, edge_count + 1, edge_count + 1, response, aw_at, w_at, b_at);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address[0] = address;
    read_from[0] = 0;
    read_rready_from = 0;
    stop_reads = 1'b0;
    read_channel(1);
    data = read_data[0];
    response = read_resp[0];
  endtask

  // ---------------------------------------------------------------------
  // Core reset

  // core edges from rst_n falling (rising) to rst rising (falling)
  int assert_lag = 2;
  int release_lag = 2;

  // rst_n is driven at a falling edge of clk so that rst rises at the core
  // edge at rise_time, and held low for length core cycles.
  task automatic core_reset_at(input int rise_time, input int length);
    int fall_time;
    fall_time = rise_time - 2 * assert_lag + 1;
    if (int'($time) >= fall_time)
      $display("%s: core reset for %0d ns scheduled too late", current_case, rise_time);
    while (int'($time) < fall_time)
      @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    tick();
  endtask

  // time at which rst falls after a reset from core_reset_at
  function automatic int reset_end(input int rise_time, input int length);
    return rise_time - 2 * assert_lag + 1 + 2 * length - 1 + 2 * release_lag;
  endfunction

  function automatic string phase_name(input bit middle);
    return middle ? "at the core edge inside the cycle" : "with the clk_axi edge";
  endfunction

  // address handshake edge after the address is first seen, idle slave
  int write_lead = -1;
  int read_lead = -1;
  logic [31:0] id_value;

  // ---------------------------------------------------------------------
  // Order: a write that arrives while a read is held goes before a later read

  task automatic held_read_then_access(input logic [11:0] address, input string name, input int delay,
                                       input logic [31:0] old_value, input logic [31:0] new_value);
    logic [1:0] response;
    logic [1:0] write_response;
    logic [31:0] data;
    int aw_at;
    int w_at;
    int b_at;
    int start;
    int arrive;
    int id_taken;
    int last;
    bit reached;
    bit ordered;
    bit ok;
    current_case = $sformatf("held ID read, write of %s, its read %0d cycles after the write", name, delay);
    axi_write(address, old_value, response);
    idle(2);
    start = edge_count + 1;
    arrive = start + 8;
    read_address[0] = ADDR_ID;
    read_from[0] = start;
    read_address[1] = address;
    read_from[1] = arrive + delay;
    read_rready_from = arrive + delay + 1;
    stop_reads = 1'b0;
    fork
      read_channel(2);
      write_at(address, new_value, arrive, arrive, write_response, aw_at, w_at, b_at);
    join
    reached = response === OKAY && read_taken[0] >= 0 && read_taken[0] < arrive && rvalid_at(arrive) && !rready_at(arrive);
    if (delay == 0) begin
      ordered = read_taken[1] >= 0 && aw_at > read_taken[1];
      ok = reached && ordered && read_resp[1] === OKAY && read_data[1] === old_value;
    end else begin
      ordered = aw_at >= 0 && read_taken[1] > aw_at;
      ok = reached && ordered && read_resp[1] === OKAY && read_data[1] === new_value;
    end
    ok = ok && write_response === OKAY && read_resp[0] === OKAY && read_data[0] === id_value;
    id_taken = read_taken[0];
    last = read_answered[1] > b_at ? read_answered[1] + 1 : b_at + 1;
    axi_read(address, data, response);
    ok = ok && response === OKAY && data === new_value;
    check(ok, $sformatf("%s: ID read taken at edge %0d, waiting at %0d %0s; write arrives at edge %0d, address taken at %0d, response %s; read of %s arrives at %0d, taken at %0d, %s %h (old %h, new %h); read back %h",
                        current_case, id_taken, arrive, reached ? "(as planned)" : "(not as planned)", arrive,
                        aw_at, response_name(write_response), name, read_requested[1], read_taken[1],
                        response_name(read_resp[1]), read_data[1], old_value, new_value, data));
    if (!ok)
      show_trace(start, last);
  endtask

  // both address valids rise at one edge with the slave idle
  task automatic together_when_idle(input logic [11:0] address, input string name, input logic [31:0] old_value,
                                    input logic [31:0] new_value);
    logic [1:0] response;
    logic [1:0] write_response;
    logic [31:0] data;
    int aw_at;
    int w_at;
    int b_at;
    int arrive;
    int read_at;
    logic [31:0] first_data;
    logic [1:0] first_response;
    bit ok;
    current_case = $sformatf("write and read of %s arrive together at an idle slave", name);
    axi_write(address, old_value, response);
    idle(2);
    arrive = edge_count + 2;
    read_address[0] = address;
    read_from[0] = arrive;
    read_rready_from = arrive;
    stop_reads = 1'b0;
    fork
      read_channel(1);
      write_at(address, new_value, arrive, arrive, write_response, aw_at, w_at, b_at);
    join
    ok = read_requested[0] == arrive && read_taken[0] >= 0 && aw_at > read_taken[0] && read_resp[0] === OKAY &&
         read_data[0] === old_value && write_response === OKAY;
    read_at = read_taken[0];
    first_data = read_data[0];
    first_response = read_resp[0];
    axi_read(address, data, response);
    ok = ok && response === OKAY && data === new_value;
    check(ok, $sformatf("%s: read first: arrive at edge %0d, read address taken at %0d, write address at %0d; read %s %h (old %h), write %s, read back %h (new %h)",
                        current_case, arrive, read_at, aw_at, response_name(first_response), first_data,
                        old_value, response_name(write_response), data, new_value));
    if (!ok)
      show_trace(arrive - 1, b_at + 1);
  endtask

  // A read stream that keeps a read waiting must not hold off a write
  task automatic steady_reads(input int kind, input int offset);
    logic [1:0] response;
    logic [1:0] write_response;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int aw_at;
    int w_at;
    int b_at;
    int start;
    int arrive;
    int served_first;
    int answered_before;
    int writes_before;
    bit starved;
    bit ok;
    string stream;
    stream = kind == 0 ? "STATUS" : kind == 1 ? "ID" : "STATUS and ID";
    current_case = $sformatf("reads of %s back to back, write of IRQ_ENABLE %0d cycles in", stream, 8 + offset);
    old_value = 32'(offset % 8);
    new_value = old_value ^ 32'h7;
    axi_write(ADDR_IRQ_ENABLE, old_value, response);
    idle(2);
    start = edge_count + 1;
    for (int i = 0; i < READS; i++) begin
      read_address[i] = kind == 0 ? ADDR_STATUS : kind == 1 ? ADDR_ID : i % 2 == 0 ? ADDR_STATUS : ADDR_ID;
      read_from[i] = start;
    end
    read_rready_from = start;
    stop_reads = 1'b0;
    arrive = start + 8 + offset;
    writes_before = aw_count;
    starved = 1'b0;
    fork
      read_channel(READS);
      begin
        write_at(ADDR_IRQ_ENABLE, new_value, arrive, arrive, write_response, aw_at, w_at, b_at,
                 STARVE_LIMIT + WAIT_LIMIT);
        stop_reads = 1'b1;
      end
      begin
        // stop the reads when the write is held off, so the bench ends
        while (aw_count == writes_before && edge_count < arrive + STARVE_LIMIT)
          tick();
        if (aw_count == writes_before) begin
          starved = 1'b1;
          stop_reads = 1'b1;
        end
      end
    join
    served_first = 0;
    answered_before = 0;
    for (int i = 0; i < reads_offered; i++) begin
      if (read_requested[i] > arrive && read_taken[i] >= 0 && (aw_at < 0 || read_taken[i] < aw_at))
        served_first++;
      if (read_answered[i] >= arrive && (aw_at < 0 || read_answered[i] < aw_at))
        answered_before++;
    end
    ok = !starved && aw_at >= 0 && served_first == 0 && answered_before <= 2 && write_response === OKAY;
    for (int i = 0; i < reads_offered; i++)
      ok = ok && read_resp[i] === OKAY;
    axi_read(ADDR_IRQ_ENABLE, data, response);
    ok = ok && response === OKAY && data === new_value;
    if (starved)
      check(1'b0, $sformatf("%s: write arrives at edge %0d and is not taken within %0d cycles; %0d reads whose valid rose after it were served first; address taken at %0d once the reads stopped",
                            current_case, arrive, STARVE_LIMIT, served_first, aw_at));
    else
      check(ok, $sformatf("%s: write arrives at edge %0d, address taken at %0d after %0d read responses (at most 2); %0d reads whose valid rose after it served first; write %s, read back %h (new %h)",
                          current_case, arrive, aw_at, answered_before, served_first, response_name(write_response), data,
                          new_value));
    if (!ok)
      show_trace(arrive - 4, starved ? arrive + 24 : aw_at + 2);
  endtask

  // ---------------------------------------------------------------------
  // Accesses cut by a core reset

  // The same write is run first without a reset to find the edge at which
  // the slave takes its address (C1). The core reset then rises at C0, the
  // clk_axi edge before, or at the core edge between C0 and C1.
  task automatic cut_write(input logic [11:0] address, input string name, input bit middle, input int length,
                           input int data_delay, input int number);
    logic [1:0] response;
    logic [1:0] read_response;
    logic [1:0] again_response;
    logic [1:0] again_read_response;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] again_value;
    logic [31:0] data;
    logic [31:0] again_data;
    int aw_at;
    int w_at;
    int b_at;
    int arrive;
    int lead;
    int c0;
    int c1;
    int rise;
    int first_free;
    int violations_before;
    int violations_seen;
    int writes_before;
    int passed_on;
    bit is_store;
    bit reached;
    bit ok;
    string wready_edges;

    is_store = address == ADDR_STORE_7;
    current_case = $sformatf("write of %s cut by a core reset rising %s, %0d core cycles long, data %0d cycles behind the address",
                             name, phase_name(middle), length, data_delay);
    if (is_store) begin
      old_value = 32'hC000_0000 | 32'(number);
      new_value = 32'h3000_0000 | 32'(number);
      again_value = 32'h0F00_0000 | 32'(number);
    end else begin
      old_value = 32'(number % 8);
      new_value = old_value ^ 32'h7;
      again_value = old_value ^ 32'h2;
    end

    idle(2);
    arrive = edge_count + 2;
    write_at(address, old_value, arrive, arrive + data_delay, response, aw_at, w_at, b_at);
    if (response !== OKAY || aw_at < arrive) begin
      check(1'b0, $sformatf("%s: the write without a reset gave %s, address taken at edge %0d (offered at %0d)",
                            current_case, response_name(response), aw_at, arrive));
      return;
    end
    lead = aw_at - arrive;

    idle(2);
    violations_before = violations;
    writes_before = store_writes[7];
    arrive = edge_count + 4;
    c1 = arrive + lead;
    c0 = c1 - 1;
    rise = time_of(c0) + (middle ? 2 : 0);
    first_free = edge_after(reset_end(rise, length));
    fork
      write_at(address, new_value, arrive, arrive + data_delay, response, aw_at, w_at, b_at);
      core_reset_at(rise, length);
    join
    reached = rst_rise_time == rise && aw_at == c1 && reset_seen[c1] && !reset_seen[c0];
    wready_edges = "";
    for (int n = c1 + 1; n <= first_free && n <= edge_count; n++)
      if (wready_at(n))
        wready_edges = {wready_edges, $sformatf(" %0d", n)};
    ok = reached && response === SLVERR && violations == violations_before;
    if (is_store)
      ok = ok && store_writes[7] == writes_before;
    violations_seen = violations - violations_before;

    // after the reset
    while (rst !== 1'b0)
      tick();
    axi_read(address, data, read_response);
    ok = ok && read_response === OKAY && data === old_value;
    if (is_store)
      ok = ok && store[1][7] === old_value && store_writes[7] == writes_before;
    passed_on = store_writes[7] - writes_before;
    axi_write(address, again_value, again_response);
    axi_read(address, again_data, again_read_response);
    ok = ok && again_response === OKAY && again_read_response === OKAY && again_data === again_value;

    check(ok, $sformatf("%s: C0 edge %0d, rst rose at %0d ns (planned %0d), address taken at edge %0d (planned %0d), data at %0d, response %s at %0d, wready high at edges [%0s ] of %0d..%0d, %0d ready violations, %0d store write requests for word 7; then %s reads %s %h (old %h), a new write %s, read %s %h (wrote %h)",
                        current_case, c0, rst_rise_time, rise, aw_at, c1, w_at, response_name(response), b_at,
                        wready_edges, c1 + 1, first_free, violations_seen, passed_on, name,
                        response_name(read_response), data, old_value, response_name(again_response),
                        response_name(again_read_response), again_data, again_value));
    if (!ok)
      show_trace(arrive - 1, b_at + 1);
  endtask

  // A read whose address is taken in the first cycle of a core reset gives
  // SLVERR and data 0, and a write offered at the first edge the slave sees
  // the core out of reset is served normally.
  task automatic cut_read(input logic [11:0] address, input string name, input bit middle, input int length,
                          input int number);
    logic [1:0] response;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] value;
    logic [31:0] data;
    int aw_at;
    int w_at;
    int b_at;
    int arrive;
    int lead;
    int c0;
    int c1;
    int rise;
    int first_free;
    int violations_before;
    int reads_before;
    bit is_store;
    int offer;
    bit reached;
    bit ok;
    bit ok_after;

    is_store = address == ADDR_STORE_7;
    current_case = $sformatf("read of %s cut by a core reset rising %s, %0d core cycles long", name,
                             phase_name(middle), length);
    idle(2);
    arrive = edge_count + 2;
    read_address[0] = address;
    read_from[0] = arrive;
    read_rready_from = arrive;
    stop_reads = 1'b0;
    read_channel(1);
    if (read_resp[0] !== OKAY || read_taken[0] < arrive) begin
      check(1'b0, $sformatf("%s: the read without a reset gave %s, address taken at edge %0d (offered at %0d)",
                            current_case, response_name(read_resp[0]), read_taken[0], arrive));
      return;
    end
    lead = read_taken[0] - arrive;

    idle(2);
    violations_before = violations;
    reads_before = store_reads[7];
    arrive = edge_count + 4;
    c1 = arrive + lead;
    c0 = c1 - 1;
    rise = time_of(c0) + (middle ? 2 : 0);
    first_free = edge_after(reset_end(rise, length));
    read_from[0] = arrive;
    read_rready_from = arrive;
    fork
      read_channel(1);
      core_reset_at(rise, length);
    join
    reached = rst_rise_time == rise && read_taken[0] == c1 && reset_seen[c1] && !reset_seen[c0];
    ok = reached && read_resp[0] === SLVERR && read_data[0] === 32'h0 && violations == violations_before;
    if (is_store)
      ok = ok && store_reads[7] == reads_before;
    check(ok, $sformatf("%s: C0 edge %0d, rst rose at %0d ns (planned %0d), address taken at edge %0d (planned %0d), response %s data %h at %0d, %0d store read requests for word 7",
                        current_case, c0, rst_rise_time, rise, read_taken[0], c1, response_name(read_resp[0]),
                        read_data[0], read_answered[0], store_reads[7] - reads_before));
    if (!ok)
      show_trace(arrive - 1, read_answered[0] + 1);

    // a write as soon as the slave is out of reset and free
    current_case = $sformatf("write of %s after a read cut by a core reset rising %s, %0d core cycles long", name,
                             phase_name(middle), length);
    value = is_store ? 32'h6600_0000 | 32'(number) : 32'(number % 8) ^ 32'h5;
    offer = edge_count < first_free ? first_free : edge_count + 1;
    write_at(address, value, offer, offer, write_response, aw_at, w_at, b_at);
    axi_read(address, data, read_response);
    ok_after = write_response === OKAY && read_response === OKAY && data === value;
    check(ok_after, $sformatf("%s: first edge out of reset %0d, offered at %0d, address taken at %0d, response %s; read back %s %h (wrote %h)",
                              current_case, first_free, offer, aw_at, response_name(write_response),
                              response_name(read_response), data, value));
    if (!ok_after)
      show_trace(first_free - 2, b_at + 1);
  endtask

  // nothing in flight: a write or a read offered at the first edge out of reset
  task automatic first_after_reset(input bit middle, input int length, input bit write);
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] value;
    logic [31:0] data;
    int aw_at;
    int w_at;
    int b_at;
    int rise;
    int first_free;
    int taken;
    bit reached;
    bit ok;
    string access;
    access = write ? "write of LIGHTS" : "read of IRQ_ENABLE";
    current_case = $sformatf("%s offered at the first edge after a core reset rising %s, %0d core cycles long, nothing in flight",
                             access, phase_name(middle), length);
    idle(2);
    if (!write) begin
      value = 32'(length % 8) ^ (middle ? 32'h6 : 32'h3);
      axi_write(ADDR_IRQ_ENABLE, value, response);
    end
    rise = time_of(edge_count + 3) + (middle ? 2 : 0);
    first_free = edge_after(reset_end(rise, length));
    core_reset_at(rise, length);
    reached = edge_count < first_free;
    if (write) begin
      value = 32'(length % 8) ^ (middle ? 32'h5 : 32'h2);
      write_at(ADDR_LIGHTS, value, first_free, first_free, response, aw_at, w_at, b_at);
      taken = aw_at;
      axi_read(ADDR_LIGHTS, data, read_response);
      ok = response === OKAY && taken == first_free + write_lead && read_response === OKAY && data === value;
    end else begin
      read_address[0] = ADDR_IRQ_ENABLE;
      read_from[0] = first_free;
      read_rready_from = first_free;
      stop_reads = 1'b0;
      read_channel(1);
      taken = read_taken[0];
      response = read_resp[0];
      data = read_data[0];
      read_response = read_resp[0];
      b_at = read_answered[0];
      ok = response === OKAY && taken == first_free + read_lead && data === value;
    end
    ok = ok && reached && !reset_seen[first_free] && reset_seen[first_free - 1] && rst_rise_time == rise;
    check(ok, $sformatf("%s: first edge out of reset %0d %0s, address taken at %0d (expected %0d), response %s, data %h (expected %h)",
                        current_case, first_free, reached ? "(offered in time)" : "(offered too late)", taken,
                        first_free + (write ? write_lead : read_lead), response_name(response), data, value));
    if (!ok)
      show_trace(first_free - 3, b_at + 1);
  endtask

  // ---------------------------------------------------------------------
  // Sequence

  initial begin
    logic [1:0] response;
    int aw_at;
    int w_at;
    int b_at;
    int fall;
    int number;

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
    tick();

    // synchroniser delay of the core reset, seen at the rst port
    current_case = "core reset synchroniser";
    fall = int'($time);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    assert_lag = (rst_rise_time - fall + 1) / 2;
    fall = int'($time);
    repeat (6) @(negedge clk);
    release_lag = (rst_fall_time - fall + 1) / 2;
    check(assert_lag == 2 && release_lag == 2 && rst_rise_time > 0 && rst_fall_time > rst_rise_time,
          $sformatf("%s: rst rises %0d and falls %0d core edges after rst_n changes (expected 2 and 2)", current_case,
                    assert_lag, release_lag));
    if (assert_lag < 1 || assert_lag > 4 || release_lag < 1 || release_lag > 4) begin
      assert_lag = 2;
      release_lag = 2;
    end
    tick();

    // idle latencies
    current_case = "idle slave";
    axi_read(ADDR_ID, id_value, response);
    check(response === OKAY && id_value[31:16] === 16'h4745, $sformatf("%s: ID reads %s %h", current_case,
                                                                       response_name(response), id_value));
    idle(2);
    read_address[0] = ADDR_IRQ_ENABLE;
    read_from[0] = edge_count + 2;
    read_rready_from = 0;
    stop_reads = 1'b0;
    read_channel(1);
    read_lead = read_taken[0] - read_from[0];
    idle(2);
    begin
      int arrive;
      arrive = edge_count + 2;
      write_at(ADDR_LIGHTS, 32'h2, arrive, arrive, response, aw_at, w_at, b_at);
      write_lead = aw_at - arrive;
    end
    check(response === OKAY && read_resp[0] === OKAY && read_lead >= 0 && write_lead >= 0,
          $sformatf("%s: write %s, read %s", current_case, response_name(response), response_name(read_resp[0])));
    $display("idle slave: address taken %0d edges after it is first seen for a write, %0d for a read", write_lead,
             read_lead);

    // order of arrival
    for (int target = 0; target < 2; target++) begin
      for (int delay = 1; delay <= 9; delay++) begin
        if (target == 0)
          held_read_then_access(ADDR_IRQ_ENABLE, "IRQ_ENABLE", delay, 32'(delay % 8), 32'(delay % 8) ^ 32'h7);
        else
          held_read_then_access(ADDR_STORE_7, "STORE[7]", delay, 32'hA000_0000 | 32'(delay),
                                32'h5A00_0000 | 32'(delay));
      end
    end

    // both valids in one cycle: the read first
    together_when_idle(ADDR_IRQ_ENABLE, "IRQ_ENABLE", 32'h3, 32'h4);
    together_when_idle(ADDR_STORE_7, "STORE[7]", 32'h1357_9BDF, 32'h2468_ACE0);
    held_read_then_access(ADDR_IRQ_ENABLE, "IRQ_ENABLE", 0, 32'h6, 32'h1);
    held_read_then_access(ADDR_STORE_7, "STORE[7]", 0, 32'h0BAD_F00D, 32'h0D15_EA5E);

    // no starvation of a write by a steady read stream
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 6; offset++)
        steady_reads(kind, offset);

    // writes cut by a core reset
    number = 0;
    for (int target = 0; target < 2; target++) begin
      for (int middle = 0; middle < 2; middle++) begin
        for (int k = 0; k < 5; k++) begin
          int length;
          length = k == 0 ? 5 : k == 4 ? 8 : k;
          // with one core cycle in phase with clk_axi the slave never sees the reset
          if (length == 1 && middle == 0)
            continue;
          for (int data_delay = 0; data_delay <= 6; data_delay++) begin
            if (target == 0)
              cut_write(ADDR_STORE_7, "STORE[7]", 1'(middle), length, data_delay, number);
            else
              cut_write(ADDR_IRQ_ENABLE, "IRQ_ENABLE", 1'(middle), length, data_delay, number);
            number++;
          end
        end
      end
    end

    // reads cut by a short core reset
    for (int target = 0; target < 2; target++) begin
      for (int middle = 0; middle < 2; middle++) begin
        for (int length = 2; length <= 4; length += 2) begin
          if (target == 0)
            cut_read(ADDR_STORE_7, "STORE[7]", 1'(middle), length, number);
          else
            cut_read(ADDR_IRQ_ENABLE, "IRQ_ENABLE", 1'(middle), length, number);
          number++;
        end
      end
    end

    // first access after a reset with nothing in flight
    for (int write = 0; write < 2; write++)
      for (int middle = 0; middle < 2; middle++)
        for (int length = 4; length <= 5; length++)
          first_after_reset(1'(middle), length, 1'(write));

    current_case = "whole run";
    check(violations == 0, $sformatf("%s: %0d edges with a ready high after the slave saw the core reset", current_case,
                                     violations));
    finish();
  end

endmodule
