// Frame stream writer

module sxe_stream_in
  import sxe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [4*PIXEL_BITS-1:0] s_tdata,
  input  logic                   s_tvalid,
  input  logic                   s_tuser,
  output logic                   ready_q,
  input  logic                   load_start,
  output logic                   loaded,
  output logic                   resync,
  output logic                   frame_start,
  input  logic                   start_hit,
  output logic                   wr_en,
  output logic [1:0]             wr_bank,
  output logic [ADDR_BITS-1:0]   wr_addr,
  output logic [WORD_BITS-1:0]   wr_data
);

  localparam int BEAT_BITS = 4 * PIXEL_BITS;
  localparam int INDEX_BITS = $clog2(FRAME_BEATS);

  logic                  transfer;
  logic                  keep;
  logic                  loading_now;
  logic                  hold_beat;
  logic                  write_beat;
  logic                  last_beat;
  logic                  loading;
  logic                  loading_next;
  logic                  held;
  logic                  held_next;
  logic                  resync_next;
  logic [INDEX_BITS-1:0] taken;
  logic [INDEX_BITS-1:0] index;
  logic [BEAT_BITS-1:0]  beat;
  logic                  beat_clk;
  logic                  count_clk;

  // Decide what the beat on the pins does. While realigning, only the first
  // beat of the frame that the three streams agree on is kept.
  assign transfer = s_tvalid & ready_q;
  assign frame_start = transfer & s_tuser;
  assign keep = transfer & (~resync | (s_tuser & start_hit));
  assign loading_now = loading | load_start;
  assign write_beat = (keep & loading_now) | (held & load_start);
  assign last_beat = keep & loading & (&taken);

  // A frame start found before the load phase waits in the port register
  // until load_start, so that it still becomes beat 0 of the band.
  assign hold_beat = keep & resync & ~loading_now;

  // Next phase state
  assign resync_next = resync & ~keep;
  assign held_next = hold_beat | (held & ~load_start);
  assign loading_next = loading_now & ~last_beat;

  // Phase and handshake state
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      resync <= 1'b1;
      held <= 1'b0;
      loading <= 1'b0;
      loaded <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      ready_q <= ~held_next & (resync_next | loading_next);
      resync <= resync_next;
      held <= held_next;
      loading <= loading_next;
      loaded <= ~load_start & (loaded | (wr_en & (&index)));
      wr_en <= write_beat;
    end
  end

  // Beats taken in this band
  sxe_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (transfer | load_start | reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      taken <= '0;
    end else if (load_start) begin
      taken <= INDEX_BITS'(write_beat);
    end else begin
      taken <= taken + INDEX_BITS'(write_beat);
    end
  end

  // Port register
  sxe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (transfer | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= s_tdata;
    index <= load_start ? '0 : taken;
  end

  // Place beat k at row k >> 6, word k & 63
  assign wr_bank = {index[6], index[0]};
  assign wr_addr = {index[9:7], index[5:1]};
  assign wr_data = {{(WORD_BITS - BEAT_BITS){1'b0}}, beat};

endmodule
