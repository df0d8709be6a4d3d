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
  input  logic                   start_hold,
  input  logic                   start_release,
  output logic                   wr_en,
  output logic [1:0]             wr_bank,
  output logic [ADDR_BITS-1:0]   wr_addr,
  output logic [WORD_BITS-1:0]   wr_data
);

  localparam int BEAT_BITS = 4 * PIXEL_BITS;
  localparam int INDEX_BITS = $clog2(FRAME_BEATS);

  logic                  transfer;
  logic                  keep;
  logic                  last_beat;
  logic                  hold_now;
  logic                  hold_q;
  logic                  phase;
  logic                  phase_next;
  logic [INDEX_BITS-1:0] taken;
  logic [INDEX_BITS-1:0] index;
  logic [BEAT_BITS-1:0]  beat;
  logic                  beat_clk;
  logic                  count_clk;

  // Decide what the beat on the pins does. While realigning, only the first
  // beat of the frame that the three streams agree on is kept. The port is
  // ready only in the load phase, as the field port is, because a frame start
  // taken outside it would be dropped by the next core reset, and repeated
  // resets would then move this stream on frame by frame past the others.
  assign transfer = s_tvalid & ready_q;
  assign frame_start = transfer & s_tuser;
  assign keep = transfer & (~resync | (s_tuser & start_hit));
  assign last_beat = keep & (&taken);
  assign phase_next = (phase | load_start) & ~last_beat;

  // Wait after the agreed frame's first beat until every stream has taken
  // its own. Band control sets start_hold two cycles after the transfer,
  // once the reset flop shows that the port really took the beat, so the
  // port stays low through those cycles on its own.
  assign hold_now = transfer & s_tuser & start_hit & resync;

  // Phase and handshake state
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      ready_q <= 1'b0;
      hold_q <= 1'b0;
      resync <= 1'b1;
      loaded <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      phase <= phase_next;
      ready_q <= phase_next & ~hold_now & ~hold_q & (~start_hold | start_release);
      hold_q <= hold_now;
      resync <= resync & ~keep & ~start_release;
      loaded <= ~load_start & (loaded | (wr_en & (&index)));
      wr_en <= keep;
    end
  end

  // Beats taken in this band. A stream that waits at the agreed frame keeps
  // its beat 0 in memory through a core reset and goes on at beat 1.
  sxe_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (transfer | load_start | reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset | load_start) begin
      taken <= INDEX_BITS'(start_hold);
    end else begin
      taken <= taken + INDEX_BITS'(keep);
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
    index <= taken;
  end

  // Place beat k at row k >> 6, word k & 63
  assign wr_bank = {index[6], index[0]};
  assign wr_addr = {index[9:7], index[5:1]};
  assign wr_data = {{(WORD_BITS - BEAT_BITS){1'b0}}, beat};

endmodule
