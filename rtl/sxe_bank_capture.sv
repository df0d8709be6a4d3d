// Strip bank capture

module sxe_bank_capture
  import sxe_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic                             reading,
  input  logic [LANES-1:0]                 served,
  input  logic [WORD_BITS-1:0]             read_data,
  input  logic [LANES-1:0][1:0]            select_first,
  input  logic [LANES-1:0][1:0]            select_second,

  output logic [LANES-1:0][PIXEL_BITS-1:0] pixel_first,
  output logic [LANES-1:0][PIXEL_BITS-1:0] pixel_second
);

  // Mark the lanes whose reads return next cycle
  logic [LANES-1:0] returned;
  logic             returned_clk;

  sxe_clock_gate u_returned_gate (
    .clk         (clk),
    .enable      (reading | |returned | reset),
    .test_enable (scan_en),
    .gated_clk   (returned_clk)
  );

  always_ff @(posedge returned_clk) begin
    if (reset) begin
      returned <= '0;
    end else begin
      returned <= served;
    end
  end

  // Cut the word to the two pixels of each lane
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic                  lane_clk;
    logic [PIXEL_BITS-1:0] first;
    logic [PIXEL_BITS-1:0] second;

    sxe_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (returned[j] | reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      first <= read_data[select_first[j] * PIXEL_BITS +: PIXEL_BITS];
      second <= read_data[select_second[j] * PIXEL_BITS +: PIXEL_BITS];
    end

    assign pixel_first[j] = first;
    assign pixel_second[j] = second;
  end

endmodule
