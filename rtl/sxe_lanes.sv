// Pixel lanes

module sxe_lanes
  import sxe_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  input  logic                                    item_valid,
  input  logic                                    item_eye,
  input  logic                                    item_last,
  input  logic [3:0]                              item_row,
  input  logic [GROUP_BITS-1:0]                   item_group,
  input  logic [LANES-1:0][DISP_BITS-1:0]         item_disp,
  input  logic [LANES-1:0][MOTION_BITS-1:0]       item_motion_x,
  input  logic [LANES-1:0][MOTION_BITS-1:0]       item_motion_y,
  input  logic [63:0][DISP_BITS-1:0]              disp_copy,
  input  logic [DISP_BITS-1:0]                    threshold,
  output logic                                    stall_field,
  input  logic [1:0]                              almost_full,

  output logic [BANKS-1:0]                        left_rd_ce,
  output logic [BANKS-1:0][ADDR_BITS-1:0]         left_rd_addr,
  input  logic [BANKS-1:0][WORD_BITS-1:0]         left_rd_data,
  output logic [BANKS-1:0]                        hist_rd_ce,
  output logic [BANKS-1:0][ADDR_BITS-1:0]         hist_rd_addr,
  input  logic [BANKS-1:0][WORD_BITS-1:0]         hist_rd_data,

  output logic                                    pix_valid,
  output logic                                    pix_eye,
  output logic [LANES-1:0]                        pix_lane_valid,
  output logic [LANES-1:0][PIXEL_BITS-1:0]        pix_data,

  output logic                                    process_done,
  output logic                                    stall_active,
  output logic                                    conflict,
  output logic [2:0]                              occluded_count
);

  logic             stall;
  logic [LANES-1:0] stall_lane;
  logic             final_read;

  // Carry the item controls above the strips, held with the stall
  logic position_valid;
  logic position_eye;
  logic position_last;
  logic request_valid;
  logic request_eye;
  logic request_last;
  logic issue_eye;
  logic issue_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      position_valid <= 1'b0;
      position_eye <= 1'b0;
      position_last <= 1'b0;
      request_valid <= 1'b0;
      request_eye <= 1'b0;
      request_last <= 1'b0;
      issue_eye <= 1'b0;
      issue_last <= 1'b0;
    end else if (!stall) begin
      position_valid <= item_valid;
      position_eye <= item_eye;
      position_last <= item_last;
      request_valid <= position_valid;
      request_eye <= position_eye;
      request_last <= position_last;
      issue_eye <= request_eye;
      issue_last <= request_last;
    end
  end

  // Form each lane's requests
  logic [LANES-1:0][1:0][BANKS-1:0] request;
  logic [LANES-1:0][1:0][1:0][2:0]  request_row_high;
  logic [LANES-1:0][1:0][1:0][4:0]  request_word_high;
  logic [LANES-1:0][1:0][2:0]       issue_row_high;
  logic [LANES-1:0][1:0][4:0]       issue_word_high;
  logic [LANES-1:0][1:0]            issue_select_first;
  logic [LANES-1:0][1:0]            issue_select_second;
  logic [LANES-1:0]                 collect_valid;
  logic [LANES-1:0]                 collect_flag;
  logic [LANES-1:0][3:0]            collect_fraction_x;
  logic [LANES-1:0][3:0]            collect_fraction_y;
  logic [LANES-1:0]                 collect_row_top;
  logic [LANES-1:0]                 collect_row_bottom;
  logic [LANES-1:0]                 collect_word_first;
  logic [LANES-1:0]                 collect_word_second;

  for (genvar j = 0; j < LANES; j++) begin : g_gather
    sxe_gather #(
      .LANE (j)
    ) u_gather (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (scan_en),
      .stall               (stall_lane[j]),
      .item_valid          (item_valid),
      .item_eye            (item_eye),
      .item_row            (item_row),
      .item_group          (item_group),
      .item_disp           (item_disp[j]),
      .item_motion_x       (item_motion_x[j]),
      .item_motion_y       (item_motion_y[j]),
      .disp_copy           (disp_copy),
      .threshold           (threshold),
      .request             (request[j]),
      .request_row_high    (request_row_high[j]),
      .request_word_high   (request_word_high[j]),
      .issue_row_high      (issue_row_high[j]),
      .issue_word_high     (issue_word_high[j]),
      .issue_select_first  (issue_select_first[j]),
      .issue_select_second (issue_select_second[j]),
      .final_read          (final_read),
      .collect_valid       (collect_valid[j]),
      .collect_flag        (collect_flag[j]),
      .collect_fraction_x  (collect_fraction_x[j]),
      .collect_fraction_y  (collect_fraction_y[j]),
      .collect_row_top     (collect_row_top[j]),
      .collect_row_bottom  (collect_row_bottom[j]),
      .collect_word_first  (collect_word_first[j]),
      .collect_word_second (collect_word_second[j])
    );
  end

  // Arbitrate the banks of both strips
  logic [1:0][BANKS-1:0]                read_enable;
  logic [1:0][BANKS-1:0][ADDR_BITS-1:0] read_address;
  logic [1:0][BANKS-1:0][LANES-1:0]     served;

  sxe_bank_arbiter u_arbiter (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .request_valid     (request_valid),
    .request_last      (request_last),
    .issue_last        (issue_last),
    .request           (request),
    .request_row_high  (request_row_high),
    .request_word_high (request_word_high),
    .issue_row_high    (issue_row_high),
    .issue_word_high   (issue_word_high),
    .almost_full       (almost_full),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .served            (served),
    .stall             (stall),
    .stall_lane        (stall_lane),
    .stall_field       (stall_field),
    .final_read        (final_read),
    .conflict          (conflict),
    .process_done      (process_done)
  );

  assign left_rd_ce = read_enable[0];
  assign left_rd_addr = read_address[0];
  assign hist_rd_ce = read_enable[1];
  assign hist_rd_addr = read_address[1];
  assign stall_active = stall;

  // Capture the returning words beside each macro
  logic [1:0][BANKS-1:0][WORD_BITS-1:0]             read_data;
  logic [1:0][BANKS-1:0][LANES-1:0][PIXEL_BITS-1:0] pixel_first;
  logic [1:0][BANKS-1:0][LANES-1:0][PIXEL_BITS-1:0] pixel_second;

  assign read_data[0] = left_rd_data;
  assign read_data[1] = hist_rd_data;

  for (genvar s = 0; s < 2; s++) begin : g_strip
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [LANES-1:0][PIXEL_BITS-1:0] first;
      logic [LANES-1:0][PIXEL_BITS-1:0] second;

      sxe_bank_capture u_capture (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .reading       (stall | request_valid),
        .served        (served[s][b]),
        .read_data     (read_data[s][b]),
        .select_first  (issue_select_first),
        .select_second (issue_select_second),
        .pixel_first   (first),
        .pixel_second  (second)
      );

      assign pixel_first[s][b] = first;
      assign pixel_second[s][b] = second;
    end
  end

  // Filter the chosen strip only
  // The taps load on the edge after an item's last read returns. The next item's first read is
  // captured on that same edge at the earliest, so a capture never loses a waiting item.
  logic [LANES-1:0][1:0]                 filter_valid;
  logic [LANES-1:0][1:0][PIXEL_BITS-1:0] filter_result;
  logic [LANES-1:0]                      occluded;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    for (genvar s = 0; s < 2; s++) begin : g_filter
      logic [BANKS-1:0][PIXEL_BITS-1:0] lane_first;
      logic [BANKS-1:0][PIXEL_BITS-1:0] lane_second;

      for (genvar b = 0; b < BANKS; b++) begin : g_bank
        assign lane_first[b] = pixel_first[s][b][j];
        assign lane_second[b] = pixel_second[s][b][j];
      end

      sxe_bilinear u_bilinear (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .load         (collect_valid[j] & collect_flag[j] == 1'(s)),
        .pixel_first  (lane_first),
        .pixel_second (lane_second),
        .row_top      (collect_row_top[j]),
        .row_bottom   (collect_row_bottom[j]),
        .word_first   (collect_word_first[j]),
        .word_second  (collect_word_second[j]),
        .fraction_x   (collect_fraction_x[j]),
        .fraction_y   (collect_fraction_y[j]),
        .result_valid (filter_valid[j][s]),
        .result       (filter_result[j][s])
      );
    end

    // Select the history result of occluded pixels
    sxe_occlusion u_occlusion (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .left_valid     (filter_valid[j][0]),
      .left_result    (filter_result[j][0]),
      .history_valid  (filter_valid[j][1]),
      .history_result (filter_result[j][1]),
      .lane_valid     (pix_lane_valid[j]),
      .occluded       (occluded[j]),
      .pixel          (pix_data[j])
    );
  end

  // Carry the item controls below the strips, which never hold
  // The collect stage, three filter stages and the select make BELOW_SRAM_STAGES edges.
  logic [BELOW_SRAM_STAGES-1:0] below_valid;
  logic [BELOW_SRAM_STAGES-1:0] below_eye;

  always_ff @(posedge clk) begin
    if (reset) begin
      below_valid <= '0;
      below_eye <= '0;
    end else begin
      below_valid <= {below_valid[BELOW_SRAM_STAGES-2:0], final_read};
      below_eye <= {below_eye[BELOW_SRAM_STAGES-2:0], issue_eye};
    end
  end

  assign pix_valid = below_valid[BELOW_SRAM_STAGES-1];
  assign pix_eye = below_eye[BELOW_SRAM_STAGES-1];

  // Count the occluded pixels of the item at the output
  always_comb begin
    occluded_count = '0;
    for (int j = 0; j < LANES; j++) begin
      occluded_count = occluded_count + 3'(occluded[j]);
    end
  end

endmodule
