// Field interpolation lane

module sxe_field_lane
  import sxe_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                            top_clk,
  input  logic                            bottom_clk,
  input  logic                            vertical_clk,
  input  logic                            output_clk,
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
  logic [3:0]                 left_weight;
  logic [3:0]                 right_weight;
  logic signed [15:0]         horizontal_x;
  logic signed [15:0]         horizontal_y;
  logic [13:0]                horizontal_disp;
  logic signed [15:0]         top_x;
  logic signed [15:0]         top_y;
  logic [13:0]                top_disp;
  logic signed [15:0]         bottom_x;
  logic signed [15:0]         bottom_y;
  logic [13:0]                bottom_disp;
  logic [3:0]                 upper_weight;
  logic [3:0]                 lower_weight;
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

  // Place the lane in the window
  assign position = {1'b0, column_phase} + 4'(LANE);
  assign left_tile = position[3] ? tiles[1] : tiles[0];
  assign right_tile = position[3] ? tiles[2] : tiles[1];

  // Weigh by distance to the tile centres. wx is 2 * ((x + 4) & 7) + 1, so
  // 16 - wx is the same with the offset bits inverted.
  assign right_weight = {position[2:0], 1'b1};
  assign left_weight = {~position[2:0], 1'b1};

  // Blend one tile row horizontally
  assign horizontal_x = 16'(signed'({1'b0, left_weight})) * 16'(signed'(left_tile[11:0]))
                      + 16'(signed'({1'b0, right_weight})) * 16'(signed'(right_tile[11:0]));
  assign horizontal_y = 16'(signed'({1'b0, left_weight})) * 16'(signed'(left_tile[23:12]))
                      + 16'(signed'({1'b0, right_weight})) * 16'(signed'(right_tile[23:12]));
  assign horizontal_disp = 14'(left_weight) * 14'(left_tile[33:24])
                         + 14'(right_weight) * 14'(right_tile[33:24]);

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

  // Blend the two rows and round
  assign lower_weight = {row_phase, 1'b1};
  assign upper_weight = {~row_phase, 1'b1};

  assign vertical_sum_x = 20'(signed'({1'b0, upper_weight})) * 20'(top_x)
                        + 20'(signed'({1'b0, lower_weight})) * 20'(bottom_x)
                        + 20'sd128;
  assign vertical_sum_y = 20'(signed'({1'b0, upper_weight})) * 20'(top_y)
                        + 20'(signed'({1'b0, lower_weight})) * 20'(bottom_y)
                        + 20'sd128;
  assign vertical_sum_disp = 18'(upper_weight) * 18'(top_disp)
                           + 18'(lower_weight) * 18'(bottom_disp)
                           + 18'd128;

  always_ff @(posedge vertical_clk) begin
    vertical_x <= vertical_sum_x[19:8];
    vertical_y <= vertical_sum_y[19:8];
    vertical_disp <= vertical_sum_disp[17:8];
  end

  // Scale motion to display time and round
  assign scaled_x = 20'(vertical_x) * 20'(signed'({1'b0, fraction})) + 20'sd128;
  assign scaled_y = 20'(vertical_y) * 20'(signed'({1'b0, fraction})) + 20'sd128;

  always_ff @(posedge output_clk) begin
    motion_x <= scaled_x[19:8];
    motion_y <= scaled_y[19:8];
    disp <= vertical_disp;
  end

endmodule
