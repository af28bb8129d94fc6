// Control port, register file, per-draw state and wake logic
//
// The AXI4-Lite slave runs on clk_axi and serves one access at a time. Every
// access to core state is passed to the register block on clk by a four-phase
// level handshake (request, acknowledge), timed as synchronous paths because
// clk_axi is clk divided by two with aligned edges. The register block holds
// both banks of the per-draw registers, forwards store accesses to the lanes,
// and switches banks when a new_state vertex waits, a commit is pending and the
// units from the cache to the viewport are empty. sts_idle is low while a beat
// or part of a vertex is in the input, any unit holds work, or an AXI access
// is in progress. Reads and writes are served in the order in which their
// address valids rose, the read first when both rose together.
module control #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         clk_axi,
  input  logic         rst_n,
  input  logic         rst_axi_n,
  output logic         rst,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         sts_idle,
  output logic         sts_irq,

  output logic         active_bank,
  output logic [2:0]   light_count,
  output logic [1:0]   plane_enable,
  output logic [191:0] vp_params,
  input  logic         state_wait,
  output logic         state_switch,

  output logic         store_req,
  output logic         store_we,
  output logic [7:0]   store_index,
  output logic [31:0]  store_wdata,
  output logic [3:0]   store_wstrb,
  input  logic         store_ack,
  input  logic [31:0]  store_rdata,

  input  logic         marker_sent,
  input  logic         nonfinite_reject,
  input  logic         input_empty,
  input  logic         cache_empty,
  input  logic         cache_busy,
  input  logic         tnl_empty,
  input  logic         clip_empty,
  input  logic         view_empty,
  input  logic         fifo_empty,

  input  logic         activity,
  output logic         wake,
  input  logic         test_en
);

  localparam logic [31:0] ID_VALUE = {16'h4745, 8'(LANES), 8'h04};

  // word addresses (byte address bits 11:2)
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_COMMIT = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] WORD_DRAW_COUNT = 10'h005;
  localparam logic [9:0] WORD_NONFINITE_COUNT = 10'h006;
  localparam logic [9:0] WORD_LIGHTS = 10'h010;
  localparam logic [9:0] WORD_PLANES = 10'h011;
  localparam logic [9:0] WORD_VP_FIRST = 10'h012;
  localparam logic [9:0] WORD_VP_LAST = 10'h017;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic rst_axi;

  // reset synchronisers
  reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  reset_sync u_axi_reset (
    .clk   (clk_axi),
    .rst_n (rst_axi_n),
    .rst   (rst_axi)
  );

  // ---------------------------------------------------------------------
  // AXI side (clk_axi)

  typedef enum logic [2:0] {
    AXI_IDLE,
    AXI_READ_ADDRESS,
    AXI_WRITE_ADDRESS,
    AXI_WRITE_DATA,
    AXI_DECODE,
    AXI_CORE,
    AXI_RESPONSE
  } axi_state_t;

  axi_state_t axi_state;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        write_first;
  logic        reset_met;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [2:0]  irq_enable;
  logic        sts_idle_q;
  logic        sts_irq_q;

  // request to the core side, stable while request is high
  logic        request;
  logic        request_we;
  logic [9:0]  request_word;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;

  // core side handshake state, read on clk_axi
  logic        core_busy;
  logic        core_ack;
  logic        core_error;
  logic [31:0] core_rdata;
  logic [2:0]  irq_status;
  logic        core_idle;

  always_ff @(posedge clk_axi) begin
    if (rst_axi) begin
      axi_state <= AXI_IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      request <= 1'b0;
      irq_enable <= '0;
      write_first <= 1'b0;
      reset_met <= 1'b0;
    end else begin
      // A waiting write goes ahead of any read whose valid rose after its
      // own, so a master that keeps a read waiting cannot hold it off. A
      // read taken at this edge leaves only later reads behind it.
      if (awready_q & axi_awvalid)
        write_first <= 1'b0;
      else if (axi_awvalid & (~axi_arvalid | arready_q))
        write_first <= 1'b1;

      case (axi_state)
        // Nothing is accepted while the core is in reset or still finishing
        // a request whose response an AXI reset threw away.
        AXI_IDLE: begin
          reset_met <= 1'b0;
          if (~rst & ~core_busy) begin
            if (axi_awvalid & (write_first | ~axi_arvalid)) begin
              awready_q <= 1'b1;
              wready_q <= axi_wvalid;
              axi_state <= AXI_WRITE_ADDRESS;
            end else if (axi_arvalid) begin
              arready_q <= 1'b1;
              axi_state <= AXI_READ_ADDRESS;
            end
          end
        end

        // An address taken in the first cycle of a core reset, or a write
        // whose data is awaited while it lasts, is answered SLVERR and
        // never reaches the core. The data ready stays low while the reset
        // reads 1.
        AXI_READ_ADDRESS: begin
          arready_q <= 1'b0;
          reset_met <= rst;
          request_we <= 1'b0;
          request_word <= axi_araddr[11:2];
          axi_state <= AXI_DECODE;
        end

        AXI_WRITE_ADDRESS: begin
          awready_q <= 1'b0;
          reset_met <= rst;
          request_we <= 1'b1;
          request_word <= axi_awaddr[11:2];
          if (wready_q) begin
            wready_q <= 1'b0;
            request_wdata <= axi_wdata;
            request_wstrb <= axi_wstrb;
            axi_state <= AXI_DECODE;
          end else begin
            wready_q <= axi_wvalid & ~rst;
            axi_state <= AXI_WRITE_DATA;
          end
        end

        AXI_WRITE_DATA: begin
          reset_met <= reset_met | rst;
          if (wready_q) begin
            wready_q <= 1'b0;
            request_wdata <= axi_wdata;
            request_wstrb <= axi_wstrb;
            axi_state <= AXI_DECODE;
          end else begin
            wready_q <= axi_wvalid & ~rst;
          end
        end

        AXI_DECODE: begin
          axi_state <= AXI_RESPONSE;
          if (rst | reset_met | request_word[9]) begin
            bvalid_q <= request_we;
            bresp_q <= RESP_SLVERR;
            rvalid_q <= ~request_we;
            rresp_q <= RESP_SLVERR;
            rdata_q <= '0;
          end else if (request_word == WORD_IRQ_ENABLE) begin
            if (request_we & request_wstrb[0])
              irq_enable <= request_wdata[2:0];
            bvalid_q <= request_we;
            bresp_q <= RESP_OKAY;
            rvalid_q <= ~request_we;
            rresp_q <= RESP_OKAY;
            rdata_q <= {29'd0, irq_enable};
          end else begin
            request <= 1'b1;
            axi_state <= AXI_CORE;
          end
        end

        // A core reset drops the request and answers it with SLVERR and
        // data 0, also when the core's answer comes in the same cycle.
        AXI_CORE: begin
          if (rst | core_ack) begin
            request <= 1'b0;
            bvalid_q <= request_we;
            rvalid_q <= ~request_we;
            rdata_q <= rst ? '0 : core_rdata;
            if (rst | core_error) begin
              bresp_q <= RESP_SLVERR;
              rresp_q <= RESP_SLVERR;
            end else begin
              bresp_q <= RESP_OKAY;
              rresp_q <= RESP_OKAY;
            end
            axi_state <= AXI_RESPONSE;
          end
        end

        AXI_RESPONSE: begin
          if (bvalid_q & axi_bready) begin
            bvalid_q <= 1'b0;
            axi_state <= AXI_IDLE;
          end
          if (rvalid_q & axi_rready) begin
            rvalid_q <= 1'b0;
            axi_state <= AXI_IDLE;
          end
        end

        default: begin
          axi_state <= AXI_IDLE;
        end
      endcase
    end
  end

  // status outputs
  // The flag falls at the edge that completes an address handshake and stays
  // low until the response has moved, so it is low before a request needs
  // clk on the core side. It resets low, so a clock controller never sees an
  // unknown flag.
  always_ff @(posedge clk_axi) begin
    if (rst_axi)
      sts_idle_q <= 1'b0;
    else
      sts_idle_q <= core_idle & (axi_state == AXI_IDLE) & ~core_busy;
    sts_irq_q <= |(irq_status & irq_enable);
  end

  assign axi_awready = awready_q & ~rst_axi;
  assign axi_wready = wready_q & ~rst_axi;
  assign axi_arready = arready_q & ~rst_axi;
  assign axi_bvalid = bvalid_q & ~rst_axi;
  assign axi_bresp = bresp_q;
  assign axi_rvalid = rvalid_q & ~rst_axi;
  assign axi_rresp = rresp_q;
  assign axi_rdata = rdata_q;
  assign sts_idle = sts_idle_q;
  assign sts_irq = sts_irq_q;

  // ---------------------------------------------------------------------
  // Core side (clk)

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_STORE,
    CORE_STORE_DROP,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;

  logic        store_req_q;
  logic        commit_pending;
  logic        bank;
  logic [31:0] draw_count;
  logic [15:0] nonfinite_count;
  logic        awake;

  // The marker pulse crosses the block from the output FIFO, so it is
  // registered before it counts.
  logic        marker_q;
  logic        nonfinite_q;

  // two banks of the per-draw registers
  logic [2:0]  bank_lights [2];
  logic [1:0]  bank_planes [2];
  logic [31:0] bank_viewport [2][6];

  logic        idle_bank;
  logic        store_word;
  logic        per_draw_word;
  logic        viewport_word;
  logic [2:0]  viewport_index;
  logic [31:0] viewport_read [8];
  logic        blocked;
  logic        register_write;
  logic        store_start;
  logic        switch_go;
  logic [31:0] register_rdata;
  logic [31:0] strobe_mask;
  logic [2:0]  irq_clear;
  logic [2:0]  irq_set;
  logic        register_enable;
  logic        register_clk;

  assign idle_bank = ~bank;

  // request decode
  assign store_word = request_word[8];
  assign viewport_word = (request_word >= WORD_VP_FIRST) & (request_word <= WORD_VP_LAST);
  assign viewport_index = 3'(request_word - WORD_VP_FIRST);
  assign per_draw_word = store_word | viewport_word | (request_word == WORD_LIGHTS) | (request_word == WORD_PLANES);
  assign blocked = request_we & per_draw_word & commit_pending;
  assign register_write = (core_state == CORE_IDLE) & request & request_we & ~store_word & ~blocked;
  assign store_start = (core_state == CORE_IDLE) & request & store_word & ~blocked;

  for (genvar b = 0; b < 4; b++) begin : g_strobe
    assign strobe_mask[8*b +: 8] = {8{request_wstrb[b]}};
  end

  // viewport words of the idle bank
  // The index has three bits for six words. Codes 6 and 7 read the last word,
  // so the register read and the byte merge of a write are defined for every
  // code.
  for (genvar i = 0; i < 6; i++) begin : g_viewport_read
    assign viewport_read[i] = bank_viewport[idle_bank][i];
  end
  assign viewport_read[6] = bank_viewport[idle_bank][5];
  assign viewport_read[7] = bank_viewport[idle_bank][5];

  // register read data
  always_comb begin
    register_rdata = '0;
    case (request_word)
      WORD_ID: register_rdata = ID_VALUE;
      WORD_STATUS: register_rdata = {28'd0, state_wait, bank, commit_pending, core_idle};
      WORD_IRQ_STATUS: register_rdata = {29'd0, irq_status};
      WORD_DRAW_COUNT: register_rdata = draw_count;
      WORD_NONFINITE_COUNT: register_rdata = {16'd0, nonfinite_count};
      WORD_LIGHTS: register_rdata = {29'd0, bank_lights[idle_bank]};
      WORD_PLANES: register_rdata = {30'd0, bank_planes[idle_bank]};
      default: begin
        if (viewport_word)
          register_rdata = viewport_read[viewport_index];
      end
    endcase
  end

  // bank switch
  assign switch_go = state_wait & commit_pending & cache_empty & tnl_empty & clip_empty & view_empty & ~state_switch;

  // interrupt events win over a clear in the same cycle
  assign irq_clear = (register_write & (request_word == WORD_IRQ_STATUS) & request_wstrb[0]) ? request_wdata[2:0] : 3'b000;
  assign irq_set = {nonfinite_q, switch_go, marker_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      store_req_q <= 1'b0;
      commit_pending <= 1'b0;
      bank <= 1'b0;
      irq_status <= '0;
      marker_q <= 1'b0;
      nonfinite_q <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      core_idle <= input_empty & cache_empty & ~cache_busy & tnl_empty & clip_empty & view_empty & fifo_empty;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      marker_q <= marker_sent;
      nonfinite_q <= nonfinite_reject;

      if (switch_go) begin
        bank <= ~bank;
        commit_pending <= 1'b0;
      end

      case (core_state)
        CORE_IDLE: begin
          if (request) begin
            if (store_start) begin
              store_req_q <= 1'b1;
              core_state <= CORE_STORE;
            end else begin
              core_state <= CORE_DONE;
            end
          end
        end

        CORE_STORE: begin
          if (store_ack) begin
            store_req_q <= 1'b0;
            core_state <= CORE_STORE_DROP;
          end
        end

        CORE_STORE_DROP: begin
          if (~store_ack)
            core_state <= CORE_DONE;
        end

        CORE_DONE: begin
          if (~request)
            core_state <= CORE_IDLE;
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase

      // a write to COMMIT
      if (register_write & (request_word == WORD_COMMIT) & request_wstrb[0] & request_wdata[0])
        commit_pending <= 1'b1;
    end
  end

  // Registers that change only on an access or a marker
  // They sit behind their own gate on the ungated clock, because between
  // draws they would otherwise take most of the block's idle power.
  assign register_enable = rst | request | core_busy | marker_q | nonfinite_q;

  clock_gate u_register_gate (
    .clk     (clk),
    .en      (register_enable),
    .test_en (test_en),
    .gclk    (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if ((core_state == CORE_IDLE) & request) begin
      core_error <= blocked;
      core_rdata <= register_rdata;
    end
    if ((core_state == CORE_STORE) & store_ack)
      core_rdata <= store_rdata;
  end

  always_ff @(posedge register_clk) begin
    if (rst) begin
      draw_count <= '0;
      nonfinite_count <= '0;
      for (int i = 0; i < 2; i++) begin
        bank_lights[i] <= '0;
        bank_planes[i] <= '0;
        for (int j = 0; j < 6; j++)
          bank_viewport[i][j] <= '0;
      end
    end else begin
      if (marker_q)
        draw_count <= draw_count + 32'd1;

      // rejected triangles, held at the top
      if (nonfinite_q & (nonfinite_count != 16'hffff))
        nonfinite_count <= nonfinite_count + 16'd1;

      // register writes to the idle bank
      if (register_write) begin
        if ((request_word == WORD_LIGHTS) & request_wstrb[0])
          bank_lights[idle_bank] <= request_wdata[2:0];
        if ((request_word == WORD_PLANES) & request_wstrb[0])
          bank_planes[idle_bank] <= request_wdata[1:0];
        if (viewport_word)
          bank_viewport[idle_bank][viewport_index] <= (viewport_read[viewport_index] & ~strobe_mask) | (request_wdata & strobe_mask);
      end
    end
  end

  assign core_busy = core_state != CORE_IDLE;
  assign core_ack = core_state == CORE_DONE;

  // outputs to the units
  always_ff @(posedge clk) begin
    if (rst)
      state_switch <= 1'b0;
    else
      state_switch <= switch_go;
  end

  assign active_bank = bank;
  assign light_count = (bank_lights[bank] > 3'd4) ? 3'd4 : bank_lights[bank];
  assign plane_enable = bank_planes[bank];
  for (genvar i = 0; i < 6; i++) begin : g_viewport
    assign vp_params[32*i +: 32] = bank_viewport[bank][i];
  end

  assign store_req = store_req_q;
  assign store_we = request_we;
  assign store_index = request_word[7:0];
  assign store_wdata = request_wdata;
  assign store_wstrb = request_wstrb;

  // wake logic
  // The root gate opens one cycle ahead of any unit gate: activity covers the
  // units already running, and the always-on sources that start a unit in the
  // next cycle are added here.
  always_ff @(posedge clk) begin
    if (rst)
      awake <= 1'b1;
    else
      awake <= activity | store_start | switch_go;
  end

  assign wake = awake;

  // A store access is open only while the core side waits for its acknowledge.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !store_req_q || (core_state == CORE_STORE));

endmodule
