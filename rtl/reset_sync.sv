// Reset synchroniser, active-low in, active-high out
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage;

  // Plain flops: the raw reset is sampled like data, so assertion and
  // release both take two edges.
  always_ff @(posedge clk) begin
    stage <= ~rst_n;
    rst <= stage;
  end

endmodule
