// Lane gather

module sxe_gather
  import sxe_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              stall,

  input  logic                              item_valid,
  input  logic                              item_eye,
  input  logic [3:0]                        item_row,
  input  logic [GROUP_BITS-1:0]             item_group,
  input  logic [DISP_BITS-1:0]              item_disp,
  input  logic [MOTION_BITS-1:0]            item_motion_x,
  input  logic [MOTION_BITS-1:0]            item_motion_y,
  input  logic [63:0][DISP_BITS-1:0]        disp_copy,
  input  logic [DISP_BITS-1:0]              threshold,

  output logic [1:0][BANKS-1:0]             request,
  output logic [1:0][1:0][2:0]              request_row_high,
  output logic [1:0][1:0][4:0]              request_word_high,
  output logic [1:0][2:0]                   issue_row_high,
  output logic [1:0][4:0]                   issue_word_high,
  output logic [1:0]                        issue_select_first,
  output logic [1:0]                        issue_select_second,

  input  logic                              final_read,
  output logic                              collect_valid,
  output logic                              collect_flag,
  output logic [3:0]                        collect_fraction_x,
  output logic [3:0]                        collect_fraction_y,
  output logic                              collect_row_top,
  output logic                              collect_row_bottom,
  output logic                              collect_word_first,
  output logic                              collect_word_second
);

  // Locate the pixel
  logic [8:0] column;
  logic       lane_valid;

  assign column = 9'(item_group) * 9'(LANES) + 9'(LANE);
  assign lane_valid = item_valid & ~column[8];

  // Displace by motion, and by disparity for the right eye
  logic signed [13:0] motion_x_position;
  logic signed [13:0] sample_x_next;
  logic signed [12:0] sample_y_next;

  assign motion_x_position = {2'b00, column[7:0], 4'b0000} + {{2{item_motion_x[11]}}, item_motion_x};
  assign sample_x_next = motion_x_position - (item_eye ? {4'b0000, item_disp} : 14'd0);
  assign sample_y_next = {5'b00000, item_row, 4'b0000} + {item_motion_y[11], item_motion_y};

  // Clamp the history position to the band
  logic [11:0] history_x_next;
  logic [7:0]  history_y_next;

  assign history_x_next = motion_x_position < 14'sd0 ? 12'd0 :
                          motion_x_position > 14'sd4080 ? 12'd4080 :
                          motion_x_position[11:0];
  assign history_y_next = sample_y_next < 13'sd0 ? 8'd0 :
                          sample_y_next > 13'sd240 ? 8'd240 :
                          sample_y_next[7:0];

  // Widen the disparity by the threshold
  logic [10:0]        disp_high_next;
  logic signed [10:0] disp_low_next;

  assign disp_high_next = {1'b0, item_disp} + {1'b0, threshold};
  assign disp_low_next = {1'b0, item_disp} - {1'b0, threshold};

  // Decode the tile of the left sample a stage early
  // The lookup is a 64-way select of ten bits. Its select inputs came straight
  // from the position register and fanned out to several hundred gates.
  logic [63:0] tile_select_next;

  always_comb begin
    tile_select_next = '0;
    tile_select_next[{sample_y_next[7], sample_x_next[11:7]}] = 1'b1;
  end

  // Register the positions
  logic               position_valid;
  logic               position_right;
  logic signed [13:0] sample_x;
  logic signed [12:0] sample_y;
  logic [11:0]        history_x;
  logic [7:0]         history_y;
  logic [10:0]        disp_high;
  logic signed [10:0] disp_low;
  logic [63:0]        tile_select;
  logic               position_clk;

  sxe_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (lane_valid & ~stall | reset),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    position_right <= item_eye;
    sample_x <= sample_x_next;
    sample_y <= sample_y_next;
    history_x <= history_x_next;
    history_y <= history_y_next;
    disp_high <= disp_high_next;
    disp_low <= disp_low_next;
  end

  // Synthesis would otherwise drop these registers and decode the registered
  // position again after them, which undoes the early decode
  (* keep *) always_ff @(posedge position_clk) begin
    tile_select <= tile_select_next;
  end

  // Test the left sample against the band
  logic leaves;

  assign leaves = sample_x < 14'sd0 | sample_x > 14'sd4080 | sample_y < 13'sd0 | sample_y > 13'sd240;

  // Look up the sampled disparity
  logic [DISP_BITS-1:0] sampled_disp;
  logic                 mismatch;
  logic                 flag;

  always_comb begin
    sampled_disp = '0;
    for (int t = 0; t < 64; t++) begin
      sampled_disp = sampled_disp | (tile_select[t] ? disp_copy[t] : '0);
    end
  end

  assign mismatch = {1'b0, sampled_disp} > disp_high | signed'({1'b0, sampled_disp}) < disp_low;
  assign flag = leaves | position_right & mismatch;

  // Split both candidate positions into taps, left strip first
  logic [1:0][11:0]      tap_x;
  logic [1:0][7:0]       tap_y;
  logic [1:0]            column_last;
  logic [1:0]            row_last;
  logic [1:0]            word_split;
  logic [1:0][1:0][2:0]  row_high;
  logic [1:0][1:0][4:0]  word_high;
  logic [1:0][1:0]       row_used;
  logic [1:0][1:0]       word_used;
  logic [1:0][BANKS-1:0] used;
  logic [1:0][1:0]       select_first;
  logic [1:0][1:0]       select_second;
  logic [1:0][3:0]       fraction_x;
  logic [1:0][3:0]       fraction_y;
  logic [1:0]            row_top;
  logic [1:0]            row_bottom;
  logic [1:0]            word_first;
  logic [1:0]            word_second;

  assign tap_x[0] = sample_x[11:0];
  assign tap_x[1] = history_x;
  assign tap_y[0] = sample_y[7:0];
  assign tap_y[1] = history_y;

  for (genvar s = 0; s < 2; s++) begin : g_candidate
    assign column_last[s] = tap_x[s][11:4] == 8'hFF;
    assign row_last[s] = tap_y[s][7:4] == 4'hF;
    assign word_split[s] = tap_x[s][5:4] == 2'b11 & ~column_last[s];

    // Name the two rows and the two words by bank parity
    assign row_high[s][1] = tap_y[s][7:5];
    assign row_high[s][0] = tap_y[s][7:5] + {2'b00, tap_y[s][4]};
    assign word_high[s][1] = tap_x[s][11:7];
    assign word_high[s][0] = tap_x[s][11:7] + {4'b0000, tap_x[s][6]};
    assign row_used[s][0] = ~tap_y[s][4] | ~row_last[s];
    assign row_used[s][1] = tap_y[s][4] | ~row_last[s];
    assign word_used[s][0] = ~tap_x[s][6] | word_split[s];
    assign word_used[s][1] = tap_x[s][6] | word_split[s];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign used[s][b] = row_used[s][b / 2] & word_used[s][b % 2];
    end

    // Pick the pixels of both columns and the banks of the four taps
    assign select_first[s] = tap_x[s][5:4];
    assign select_second[s] = column_last[s] ? 2'b11 : tap_x[s][5:4] + 2'b01;
    assign fraction_x[s] = tap_x[s][3:0];
    assign fraction_y[s] = tap_y[s][3:0];
    assign row_top[s] = tap_y[s][4];
    assign row_bottom[s] = tap_y[s][4] ^ ~row_last[s];
    assign word_first[s] = tap_x[s][6];
    assign word_second[s] = tap_x[s][6] ^ word_split[s];
  end

  // Register both candidates at the arbiter input
  // Keep the fields of both strips, because steering them with the occlusion flag in this cycle
  // would not fit the period. The flag only picks the strip of the requests.
  logic                  request_valid;
  logic                  request_flag;
  logic [1:0][BANKS-1:0] request_used;
  logic [1:0][1:0]       request_select_first;
  logic [1:0][1:0]       request_select_second;
  logic [1:0][3:0]       request_fraction_x;
  logic [1:0][3:0]       request_fraction_y;
  logic [1:0]            request_row_top;
  logic [1:0]            request_row_bottom;
  logic [1:0]            request_word_first;
  logic [1:0]            request_word_second;
  logic                  request_clk;

  sxe_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (position_valid & ~stall | reset),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_flag <= flag;
    request_row_high <= row_high;
    request_word_high <= word_high;
    request_used <= used;
    request_select_first <= select_first;
    request_select_second <= select_second;
    request_fraction_x <= fraction_x;
    request_fraction_y <= fraction_y;
    request_row_top <= row_top;
    request_row_bottom <= row_bottom;
    request_word_first <= word_first;
    request_word_second <= word_second;
  end

  // Request the banks of the chosen strip
  assign request[0] = request_valid & ~request_flag ? request_used[0] : '0;
  assign request[1] = request_valid & request_flag ? request_used[1] : '0;

  // Keep the issued item until its last read
  logic       issue_valid;
  logic       issue_flag;
  logic [3:0] issue_fraction_x;
  logic [3:0] issue_fraction_y;
  logic       issue_row_top;
  logic       issue_row_bottom;
  logic       issue_word_first;
  logic       issue_word_second;
  logic       issue_clk;

  sxe_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (request_valid & ~stall | reset),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_flag <= request_flag;
    issue_row_high <= request_row_high[request_flag];
    issue_word_high <= request_word_high[request_flag];
    issue_select_first <= request_select_first[request_flag];
    issue_select_second <= request_select_second[request_flag];
    issue_fraction_x <= request_fraction_x[request_flag];
    issue_fraction_y <= request_fraction_y[request_flag];
    issue_row_top <= request_row_top[request_flag];
    issue_row_bottom <= request_row_bottom[request_flag];
    issue_word_first <= request_word_first[request_flag];
    issue_word_second <= request_word_second[request_flag];
  end

  // Hold the lane valids with the stall
  always_ff @(posedge clk) begin
    if (reset) begin
      position_valid <= 1'b0;
      request_valid <= 1'b0;
      issue_valid <= 1'b0;
    end else if (!stall) begin
      position_valid <= lane_valid;
      request_valid <= position_valid;
      issue_valid <= request_valid;
    end
  end

  // Register the tap fields beside the captured pixels
  logic collect_clk;

  sxe_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (final_read | reset),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect_flag <= issue_flag;
    collect_fraction_x <= issue_fraction_x;
    collect_fraction_y <= issue_fraction_y;
    collect_row_top <= issue_row_top;
    collect_row_bottom <= issue_row_bottom;
    collect_word_first <= issue_word_first;
    collect_word_second <= issue_word_second;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= final_read & issue_valid;
    end
  end

endmodule
