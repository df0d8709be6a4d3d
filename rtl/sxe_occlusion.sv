// Occlusion select

module sxe_occlusion
  import sxe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  left_valid,
  input  logic [PIXEL_BITS-1:0] left_result,
  input  logic                  history_valid,
  input  logic [PIXEL_BITS-1:0] history_result,

  output logic                  lane_valid,
  output logic                  occluded,
  output logic [PIXEL_BITS-1:0] pixel
);

  // Take the history result where the flag is set
  logic pixel_clk;

  sxe_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (left_valid | history_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel <= history_valid ? history_result : left_result;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
      occluded <= 1'b0;
    end else begin
      lane_valid <= left_valid | history_valid;
      occluded <= history_valid;
    end
  end

endmodule
