// Shared sizes and codes of the geometry engine
package ge_pkg;

  // issue-to-use distance of an FMA result, bypass included
  localparam int FMA_LATENCY = 5;

  // x to 1/x in the reciprocal units
  localparam int RCP_LATENCY = 13;

  // stream and entry widths
  localparam int BEAT_BITS = 128;
  localparam int ENTRY_BITS = 320;
  localparam int OUT_BITS = 256;
  localparam int SLOT_BITS = 6;

  // planes in clipping order
  localparam int PLANE_LEFT = 0;
  localparam int PLANE_RIGHT = 1;
  localparam int PLANE_BOTTOM = 2;
  localparam int PLANE_TOP = 3;
  localparam int PLANE_NEAR = 4;
  localparam int PLANE_FAR = 5;
  localparam int PLANE_USER0 = 6;
  localparam int PLANE_USER1 = 7;

  // FP32 constants
  localparam logic [31:0] FP_ONE = 32'h3f80_0000;
  localparam logic [31:0] FP_MINUS_ONE = 32'hbf80_0000;
  localparam logic [31:0] FP_QNAN = 32'h7fc0_0000;

endpackage
