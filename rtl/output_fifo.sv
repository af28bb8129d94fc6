// Output FIFO and output vertex stream
//
// Finished screen vertices wait in four register-file macros, 64 entries of
// 256 bits, and leave as two 128-bit beats. The macro read port runs one entry
// ahead, and its output latch holds that entry until the output registers take
// it, so a full-rate stream has no bubble. vout_data and vout_valid come
// straight from registers, and the port only decides whether they advance.
module output_fifo (
  input  logic         clk,
  input  logic         rst,

  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [255:0] fifo_entry,

  output logic         vout_valid,
  input  logic         vout_ready,
  output logic         vout_first,
  output logic [127:0] vout_data,

  output logic         marker_sent,
  output logic         busy,
  output logic         empty
);

  localparam int DEPTH = 64;

  // flag positions in the entry
  localparam int TRIANGLE_END = 224;
  localparam int MARKER = 226;

  logic [6:0] write_count;
  logic [6:0] read_count;
  logic [6:0] stored;
  logic       ready_q;

  logic         prefetched;
  logic [255:0] read_entry;

  logic         out_valid;
  logic         out_beat;
  logic         out_first;
  logic         out_marker;
  logic [127:0] out_data;
  logic [127:0] out_upper;
  logic         boundary;
  logic         marker_q;

  logic push;
  logic advance;
  logic last_beat;
  logic load;
  logic read;

  // write side
  assign push = fifo_valid & ready_q;
  assign fifo_ready = ready_q;

  // read side
  // The output advances when it is empty or its beat moves. A new entry comes
  // from the macro latch only after beat 1 or into an empty output.
  assign advance = ~out_valid | vout_ready;
  assign last_beat = ~out_valid | out_beat;
  assign load = advance & last_beat & prefetched;
  assign read = (stored != '0) & (~prefetched | load);

  // The fill level comes from the two counters alone, and the read decision,
  // which arrives late from vout_ready, only enables the read counter. After
  // a read there is always room.
  assign stored = write_count - read_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
      read_count <= '0;
      ready_q <= 1'b1;
      prefetched <= 1'b0;
    end else begin
      if (push)
        write_count <= write_count + 7'd1;
      if (read)
        read_count <= read_count + 7'd1;
      ready_q <= read | ((stored + 7'(push)) < 7'(DEPTH));
      prefetched <= read | (prefetched & ~load);
    end
  end

  // entry macros
  for (genvar k = 0; k < 4; k++) begin : g_word
    sram_64x64_1r1w u_ram (
      .clk   (clk),
      .ren   (read),
      .raddr (read_count[5:0]),
      .rdata (read_entry[64*k +: 64]),
      .wen   (push),
      .waddr (write_count[5:0]),
      .wdata (fifo_entry[64*k +: 64])
    );
  end

  // output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_beat <= 1'b0;
      out_first <= 1'b0;
      out_marker <= 1'b0;
      boundary <= 1'b1;
    end else if (advance) begin
      if (load) begin
        out_valid <= 1'b1;
        out_beat <= 1'b0;
        out_first <= boundary | read_entry[MARKER];
        out_marker <= read_entry[MARKER];
        boundary <= read_entry[TRIANGLE_END] | read_entry[MARKER];
      end else if (out_valid & ~out_beat) begin
        out_beat <= 1'b1;
        out_first <= 1'b0;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= read_entry[127:0];
      out_upper <= read_entry[255:128];
    end else if (advance & out_valid & ~out_beat) begin
      out_data <= out_upper;
    end
  end

  // marker count pulse
  always_ff @(posedge clk) begin
    if (rst)
      marker_q <= 1'b0;
    else
      marker_q <= out_valid & vout_ready & out_beat & out_marker;
  end

  assign vout_valid = out_valid & ~rst;
  assign vout_first = out_first;
  assign vout_data = out_data;
  assign marker_sent = marker_q;

  assign empty = ~out_valid & ~prefetched & (stored == '0);
  assign busy = ~empty | marker_q;

  // A full FIFO never takes a write, and a read never passes the writes.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) stored <= 7'(DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !read || (stored != '0));

endmodule
