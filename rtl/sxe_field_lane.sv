// Field interpolation lane

module sxe_field_lane
  import sxe_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                            select_clk,
  input  logic                            top_clk,
  input  logic                            bottom_clk,
  input  logic                            vertical_clk,
  input  logic                            output_clk,
  input  logic                            fraction_clk,
  input  logic [2:0][TILE_BITS-1:0]       tiles,
  input  logic [2:0]                      column_phase,
  input  logic [2:0]                      row_phase,
  input  logic [FRACTION_BITS-1:0]        fraction,
  output logic [DISP_BITS-1:0]            disp,
  output logic [MOTION_BITS-1:0]          motion_x,
  output logic [MOTION_BITS-1:0]          motion_y
);

  logic [3:0]                 position;
  logic [TILE_BITS-1:0]       left_tile;
  logic [TILE_BITS-1:0]       right_tile;
  logic [2:0]                 column_offset_x;
  logic [2:0]                 column_offset_y;
  logic [2:0]                 column_offset_disp;
  logic signed [15:0]         horizontal_x;
  logic signed [15:0]         horizontal_y;
  logic [13:0]                horizontal_disp;
  logic signed [15:0]         top_x;
  logic signed [15:0]         top_y;
  logic [13:0]                top_disp;
  logic signed [15:0]         bottom_x;
  logic signed [15:0]         bottom_y;
  logic [13:0]                bottom_disp;
  logic [2:0]                 row_offset_x;
  logic [2:0]                 row_offset_y;
  logic [2:0]                 row_offset_disp;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0]         vertical_sum_x;
  logic signed [19:0]         vertical_sum_y;
  logic [17:0]                vertical_sum_disp;
  logic signed [19:0]         scaled_x;
  logic signed [19:0]         scaled_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [11:0]         vertical_x;
  logic signed [11:0]         vertical_y;
  logic [DISP_BITS-1:0]       vertical_disp;
  logic [FRACTION_BITS-1:0]   scale_x;
  logic [FRACTION_BITS-1:0]   scale_y;

  // Blend two values with the weights 15 - 2 * p and 2 * p + 1. Each bit of p
  // moves weight from the first value to the second, so the blend adds one of
  // the two values for each bit and needs no multiplier.
  function automatic logic signed [19:0] blend(
    logic signed [19:0] first,
    logic signed [19:0] second,
    logic        [2:0]  p
  );
    return first + second
         + ((p[0] ? second : first) <<< 1)
         + ((p[1] ? second : first) <<< 2)
         + ((p[2] ? second : first) <<< 3);
  endfunction

  // Multiply as one sum of shifted terms, which maps to a shallower tree
  // than the multiplier that synthesis infers.
  function automatic logic signed [19:0] product(
    logic signed [11:0]              value,
    logic        [FRACTION_BITS-1:0] factor
  );
    return (factor[0] ? 20'(value) : 20'sd0)
         + (factor[1] ? 20'(value) <<< 1 : 20'sd0)
         + (factor[2] ? 20'(value) <<< 2 : 20'sd0)
         + (factor[3] ? 20'(value) <<< 3 : 20'sd0)
         + (factor[4] ? 20'(value) <<< 4 : 20'sd0)
         + (factor[5] ? 20'(value) <<< 5 : 20'sd0)
         + (factor[6] ? 20'(value) <<< 6 : 20'sd0)
         + (factor[7] ? 20'(value) <<< 7 : 20'sd0);
  endfunction

  // Select the lane's tiles. wx is 2 * ((x + 4) & 7) + 1, so the column
  // offset within the tile gives both weights.
  assign position = {1'b0, column_phase} + 4'(LANE);

  always_ff @(posedge select_clk) begin
    left_tile <= position[3] ? tiles[1] : tiles[0];
    right_tile <= position[3] ? tiles[2] : tiles[1];
  end

  // Each weight bit selects a whole operand, so every component takes its
  // own copy of the offsets. Synthesis would otherwise merge the copies.
  (* keep *) always_ff @(posedge select_clk) begin
    column_offset_x <= position[2:0];
    column_offset_y <= position[2:0];
    column_offset_disp <= position[2:0];
  end

  // Blend one tile row horizontally
  assign horizontal_x = 16'(blend(20'(signed'(left_tile[11:0])), 20'(signed'(right_tile[11:0])), column_offset_x));
  assign horizontal_y = 16'(blend(20'(signed'(left_tile[23:12])), 20'(signed'(right_tile[23:12])), column_offset_y));
  assign horizontal_disp = 14'(blend(20'(left_tile[33:24]), 20'(right_tile[33:24]), column_offset_disp));

  always_ff @(posedge top_clk) begin
    top_x <= horizontal_x;
    top_y <= horizontal_y;
    top_disp <= horizontal_disp;
  end

  always_ff @(posedge bottom_clk) begin
    bottom_x <= horizontal_x;
    bottom_y <= horizontal_y;
    bottom_disp <= horizontal_disp;
  end

  // Copy the row phase for each component
  (* keep *) always_ff @(posedge bottom_clk) begin
    row_offset_x <= row_phase;
    row_offset_y <= row_phase;
    row_offset_disp <= row_phase;
  end

  // Blend the two rows and round
  assign vertical_sum_x = blend(20'(top_x), 20'(bottom_x), row_offset_x) + 20'sd128;
  assign vertical_sum_y = blend(20'(top_y), 20'(bottom_y), row_offset_y) + 20'sd128;
  assign vertical_sum_disp = 18'(blend(20'(top_disp), 20'(bottom_disp), row_offset_disp)) + 18'd128;

  always_ff @(posedge vertical_clk) begin
    vertical_x <= vertical_sum_x[19:8];
    vertical_y <= vertical_sum_y[19:8];
    vertical_disp <= vertical_sum_disp[17:8];
  end

  // Copy the fraction for the band
  (* keep *) always_ff @(posedge fraction_clk) begin
    scale_x <= fraction;
    scale_y <= fraction;
  end

  // Scale motion to display time and round
  assign scaled_x = product(vertical_x, scale_x) + 20'sd128;
  assign scaled_y = product(vertical_y, scale_y) + 20'sd128;

  always_ff @(posedge output_clk) begin
    motion_x <= scaled_x[19:8];
    motion_y <= scaled_y[19:8];
    disp <= vertical_disp;
  end

endmodule
