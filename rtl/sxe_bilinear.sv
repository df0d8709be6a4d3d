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
  logic [3:0][PIXEL_BITS-1:0]    tap;
  logic [CHANNELS-1:0][1:0][3:0] tap_fraction_x;
  logic [3:0]                    tap_fraction_y;
  logic                          tap_clk;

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
    tap_fraction_y <= fraction_y;
  end

  // Keep one copy of the horizontal fraction for each channel and row.
  // A single copy drove 60 select inputs through two buffers, about 100 ps
  // ahead of the adder tree on the worst placed path.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_fraction_x
    for (genvar r = 0; r < 2; r++) begin : g_copy
      (* keep *) always_ff @(posedge tap_clk) begin
        tap_fraction_x[c][r] <= fraction_x;
      end
    end
  end

  // Add three words into a sum word and a carry word
  function automatic logic [1:0][17:0] add_three(logic [17:0] a, logic [17:0] b, logic [17:0] c);
    add_three[0] = a ^ b ^ c;
    add_three[1] = (a & b | a & c | b & c) << 1;
  endfunction

  // Interpolate along the top and the bottom row
  // Sum each weighted pair (16 - f) * a + f * b as a plus one shifted term for every bit of f,
  // (f[k] ? b : a) << k, in carry-save form. This takes about half the cells of two multipliers.
  logic [CHANNELS-1:0][1:0][13:0] rows_next;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_row
    for (genvar r = 0; r < 2; r++) begin : g_pair
      logic [CHANNEL_BITS-1:0] left;
      logic [CHANNEL_BITS-1:0] right;
      logic [3:0][17:0]        term;
      logic [1:0][17:0]        first;
      logic [1:0][17:0]        second;
      logic [1:0][17:0]        third;

      assign left = tap[2 * r][c * CHANNEL_BITS +: CHANNEL_BITS];
      assign right = tap[2 * r + 1][c * CHANNEL_BITS +: CHANNEL_BITS];

      for (genvar k = 0; k < 4; k++) begin : g_term
        assign term[k] = (tap_fraction_x[c][r][k] ? 18'(right) : 18'(left)) << k;
      end

      assign first = add_three(term[0], term[1], term[2]);
      assign second = add_three(first[0], first[1], term[3]);
      assign third = add_three(second[0], second[1], 18'(left));
      assign rows_next[c][r] = 14'(third[0] + third[1]);
    end
  end

  logic [CHANNELS-1:0][1:0][13:0] rows;
  logic [CHANNELS-1:0][3:0]       row_fraction_y;
  logic                           row_clk;

  sxe_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (valid[0] | reset),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    rows <= rows_next;
  end

  // Keep one copy of the vertical fraction for each channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_fraction_y
    (* keep *) always_ff @(posedge row_clk) begin
      row_fraction_y[c] <= tap_fraction_y;
    end
  end

  // Interpolate between the rows and round half up
  // The weights sum to 256, so the sum never exceeds 1,023 after the shift and needs no clamp.
  logic [CHANNELS-1:0][17:0] sum;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_column
    logic [3:0][17:0] term;
    logic [1:0][17:0] first;
    logic [1:0][17:0] second;
    logic [1:0][17:0] third;
    logic [1:0][17:0] fourth;

    for (genvar k = 0; k < 4; k++) begin : g_term
      assign term[k] = (row_fraction_y[c][k] ? 18'(rows[c][1]) : 18'(rows[c][0])) << k;
    end

    assign first = add_three(term[0], term[1], term[2]);
    assign second = add_three(term[3], 18'(rows[c][0]), 18'd128);
    assign third = add_three(first[0], first[1], second[0]);
    assign fourth = add_three(third[0], third[1], second[1]);
    assign sum[c] = fourth[0] + fourth[1];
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
