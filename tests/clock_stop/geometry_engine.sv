// geometry_engine behind a model of the chip's clock controller, which stops clk on sts_idle

`ifndef CLOCK_STOP_HOLD
`define CLOCK_STOP_HOLD 6
`endif
`ifndef CLOCK_STOP_VIN
`define CLOCK_STOP_VIN 1
`endif

module geometry_engine (
  input  logic         clk,
  input  logic         clk_axi,
  input  logic         rst_n,
  input  logic         rst_axi_n,

  input  logic         vin_valid,
  output logic         vin_ready,
  input  logic         vin_first,
  input  logic [127:0] vin_data,

  output logic         vout_valid,
  input  logic         vout_ready,
  output logic         vout_first,
  output logic [127:0] vout_data,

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

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int HOLD = `CLOCK_STOP_HOLD;
  localparam bit VIN_TERM = `CLOCK_STOP_VIN;

  // Controller enable
  // The chip captures sts_idle at the next clk_axi edge. An unknown flag
  // counts as a request to run. +clock_stop_open holds the gate open, for a
  // reference run of the same binary.
  logic seen_idle = 1'b0;
  logic run;
  logic recent;
  logic enable;
  logic gated_clk;
  bit open_gate;

  initial open_gate = $test$plusargs("clock_stop_open");

  always @(posedge clk_axi)
    seen_idle <= sts_idle;

  assign run = (seen_idle !== 1'b1) | (VIN_TERM & vin_valid) | ~rst_n;

  if (HOLD > 0) begin : gen_hold
    logic [HOLD-1:0] history = '0;
    always @(posedge clk)
      history <= (history << 1) | HOLD'(run);
    assign recent = |history;
  end else begin : gen_no_hold
    assign recent = 1'b0;
  end

  assign enable = run | recent | open_gate;

  // Gate at the clock source, held open in test mode
  ICGx1_ASAP7_75t_R u_clock_stop (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

  geometry_engine_gated u_design (
    .clk         (gated_clk),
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

  // Edge count
  longint unsigned source_edges = 0;
  longint unsigned passed_edges = 0;

  always @(posedge clk)
    source_edges = source_edges + 1;

  always @(posedge gated_clk)
    passed_edges = passed_edges + 1;

  final begin
    longint unsigned suppressed;
    suppressed = source_edges - passed_edges;
    $display("CLOCK STOP suppressed %0d of %0d core edges (%0.2f%%), hold %0d, vin_valid term %0d", suppressed,
             source_edges, source_edges == 0 ? 0.0 : 100.0 * $itor(suppressed) / $itor(source_edges), HOLD, VIN_TERM);
  end

endmodule
