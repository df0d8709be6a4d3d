// Bilinear filter

module sxe_bilinear
  import sxe_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic                             load,
  input  logic [BANKS-1:0][PIXEL_BITS-1:0] pixel_first,
  input  logic [BANKS-1:0][PIXEL_BITS-1:0] pixel_second,
  input  logic                             row_top,
  input  logic                             row_bottom,
  input  logic                             word_first,
  input  logic                             word_second,
  input  logic [3:0]                       fraction_x,
  input  logic [3:0]                       fraction_y,

  output logic                             result_valid,
  output logic [PIXEL_BITS-1:0]            result
);

  localparam int CHANNELS = PIXEL_BITS / CHANNEL_BITS;

  logic [2:0] valid;

  // Gather the four taps from their banks
  logic [3:0][PIXEL_BITS-1:0] tap;
  logic [3:0]                 tap_fraction_x;
  logic [3:0]                 tap_fraction_y;
  logic                       tap_clk;

  sxe_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap[0] <= pixel_first[{row_top, word_first}];
    tap[1] <= pixel_second[{row_top, word_second}];
    tap[2] <= pixel_first[{row_bottom, word_first}];
    tap[3] <= pixel_second[{row_bottom, word_second}];
    tap_fraction_x <= fraction_x;
    tap_fraction_y <= fraction_y;
  end

  // Interpolate along the rows
  logic [4:0]                         weight_left;
  logic [CHANNELS-1:0][13:0]          top_next;
  logic [CHANNELS-1:0][13:0]          bottom_next;

  assign weight_left = 5'd16 - {1'b0, tap_fraction_x};

  for (genvar c = 0; c < CHANNELS; c++) begin : g_row
    assign top_next[c] = 14'(weight_left) * 14'(tap[0][c * CHANNEL_BITS +: CHANNEL_BITS]) +
                         14'(tap_fraction_x) * 14'(tap[1][c * CHANNEL_BITS +: CHANNEL_BITS]);
    assign bottom_next[c] = 14'(weight_left) * 14'(tap[2][c * CHANNEL_BITS +: CHANNEL_BITS]) +
                            14'(tap_fraction_x) * 14'(tap[3][c * CHANNEL_BITS +: CHANNEL_BITS]);
  end

  logic [CHANNELS-1:0][13:0] top;
  logic [CHANNELS-1:0][13:0] bottom;
  logic [3:0]                row_fraction_y;
  logic                      row_clk;

  sxe_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (valid[0] | reset),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    top <= top_next;
    bottom <= bottom_next;
    row_fraction_y <= tap_fraction_y;
  end

  // Interpolate between the rows and round half up
  // The weights sum to 256, so the sum never exceeds 1,023 after the shift and needs no clamp.
  logic [4:0]                weight_top;
  logic [CHANNELS-1:0][17:0] sum;

  assign weight_top = 5'd16 - {1'b0, row_fraction_y};

  for (genvar c = 0; c < CHANNELS; c++) begin : g_column
    assign sum[c] = 18'(weight_top) * 18'(top[c]) + 18'(row_fraction_y) * 18'(bottom[c]) + 18'd128;
  end

  logic result_clk;

  sxe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_result
    always_ff @(posedge result_clk) begin
      result[c * CHANNEL_BITS +: CHANNEL_BITS] <= sum[c][17:8];
    end
  end

  // Pass the valids on every edge
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], load};
    end
  end

  assign result_valid = valid[2];

endmodule
