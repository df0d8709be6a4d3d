// SXE frame extrapolation engine

module sxe
  import sxe_pkg::*;
(
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,

  // Input tlast, the top byte of the frame beats and the scan inputs are not
  // read, because beat counts define a band and the chains are stitched later
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] s_axis_left_tdata,
  input  logic         s_axis_left_tvalid,
  output logic         s_axis_left_tready,
  input  logic         s_axis_left_tlast,
  input  logic         s_axis_left_tuser,

  input  logic [127:0] s_axis_hist_tdata,
  input  logic         s_axis_hist_tvalid,
  output logic         s_axis_hist_tready,
  input  logic         s_axis_hist_tlast,
  input  logic         s_axis_hist_tuser,

  input  logic [63:0]  s_axis_field_tdata,
  input  logic         s_axis_field_tvalid,
  output logic         s_axis_field_tready,
  input  logic         s_axis_field_tlast,
  input  logic         s_axis_field_tuser,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [127:0] m_axis_left_tdata,
  output logic         m_axis_left_tvalid,
  input  logic         m_axis_left_tready,
  output logic         m_axis_left_tlast,
  output logic         m_axis_left_tuser,

  output logic [127:0] m_axis_right_tdata,
  output logic         m_axis_right_tvalid,
  input  logic         m_axis_right_tready,
  output logic         m_axis_right_tlast,
  output logic         m_axis_right_tuser,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  localparam int BEAT_BITS = 4 * PIXEL_BITS;

  logic                                 reset;
  logic                                 ctl_reset;

  logic                                 left_ready;
  logic                                 left_loaded;
  logic                                 left_resync;
  logic                                 left_frame_start;
  logic                                 left_start_hit;
  logic                                 left_start_hold;
  logic                                 left_wr_en;
  logic [1:0]                           left_wr_bank;
  logic [ADDR_BITS-1:0]                 left_wr_addr;
  logic [WORD_BITS-1:0]                 left_wr_data;
  logic                                 hist_ready;
  logic                                 hist_loaded;
  logic                                 hist_resync;
  logic                                 hist_frame_start;
  logic                                 hist_start_hit;
  logic                                 hist_start_hold;
  logic                                 hist_wr_en;
  logic [1:0]                           hist_wr_bank;
  logic [ADDR_BITS-1:0]                 hist_wr_addr;
  logic [WORD_BITS-1:0]                 hist_wr_data;

  logic                                 field_ready;
  logic                                 field_loaded;
  logic                                 field_resync;
  logic                                 field_frame_start;
  logic                                 field_start_hit;
  logic                                 field_start_hold;
  logic                                 field_sram_ce;
  logic                                 field_sram_we;
  logic [ADDR_BITS-1:0]                 field_sram_addr;
  logic [TILE_BITS-1:0]                 field_sram_wdata;
  logic [TILE_BITS-1:0]                 field_sram_rdata;

  logic                                 item_valid;
  logic                                 item_eye;
  logic                                 item_last;
  logic [3:0]                           item_row;
  logic [GROUP_BITS-1:0]                item_group;
  logic [LANES-1:0][DISP_BITS-1:0]      item_disp;
  logic [LANES-1:0][MOTION_BITS-1:0]    item_motion_x;
  logic [LANES-1:0][MOTION_BITS-1:0]    item_motion_y;
  logic [63:0][DISP_BITS-1:0]           disp_copy;
  logic                                 stall_field;

  logic [BANKS-1:0]                     left_rd_ce;
  logic [BANKS-1:0][ADDR_BITS-1:0]      left_rd_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]      left_rd_data;
  logic [BANKS-1:0]                     hist_rd_ce;
  logic [BANKS-1:0][ADDR_BITS-1:0]      hist_rd_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]      hist_rd_data;

  logic                                 pix_valid;
  logic                                 pix_eye;
  logic [LANES-1:0]                     pix_lane_valid;
  logic [LANES-1:0][PIXEL_BITS-1:0]     pix_data;
  logic [1:0]                           almost_full;
  logic                                 process_done;
  logic                                 stall_active;
  logic                                 conflict;
  logic [2:0]                           occluded_count;

  logic                                 load_start;
  logic                                 start_release;
  logic                                 process_start;
  logic                                 band_first;
  logic [FRACTION_BITS-1:0]             fraction;
  logic [DISP_BITS-1:0]                 threshold;
  logic [3:0]                           status;

  logic                                 config_enable;
  logic [7:0]                           config_width_bands;
  logic [7:0]                           config_height_bands;
  logic [FRACTION_BITS-1:0]             config_fraction;
  logic [DISP_BITS-1:0]                 config_threshold;
  logic                                 write_ready;
  logic                                 read_ready;

  logic [31:0]                          band_count;
  logic [31:0]                          stall_count;
  logic [31:0]                          conflict_count;
  logic [31:0]                          occluded_total;

  // Register the resets
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge ctl_clk) begin
    ctl_reset <= ~ctl_rst_n;
  end

  // Hold every ready low while the reset of its domain is low at the pin
  assign s_axis_left_tready = left_ready & rst_n;
  assign s_axis_hist_tready = hist_ready & rst_n;
  assign s_axis_field_tready = field_ready & rst_n;
  assign s_axil_awready = write_ready & ctl_rst_n;
  assign s_axil_wready = write_ready & ctl_rst_n;
  assign s_axil_arready = read_ready & ctl_rst_n;

  assign scan_out = '0;

  // Frame inputs
  sxe_stream_in u_left_in (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .s_tdata    (s_axis_left_tdata[BEAT_BITS-1:0]),
    .s_tvalid   (s_axis_left_tvalid),
    .s_tuser    (s_axis_left_tuser),
    .ready_q    (left_ready),
    .load_start (load_start),
    .loaded     (left_loaded),
    .resync     (left_resync),
    .frame_start (left_frame_start),
    .start_hit  (left_start_hit),
    .start_hold (left_start_hold),
    .start_release (start_release),
    .wr_en      (left_wr_en),
    .wr_bank    (left_wr_bank),
    .wr_addr    (left_wr_addr),
    .wr_data    (left_wr_data)
  );

  sxe_stream_in u_hist_in (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .s_tdata    (s_axis_hist_tdata[BEAT_BITS-1:0]),
    .s_tvalid   (s_axis_hist_tvalid),
    .s_tuser    (s_axis_hist_tuser),
    .ready_q    (hist_ready),
    .load_start (load_start),
    .loaded     (hist_loaded),
    .resync     (hist_resync),
    .frame_start (hist_frame_start),
    .start_hit  (hist_start_hit),
    .start_hold (hist_start_hold),
    .start_release (start_release),
    .wr_en      (hist_wr_en),
    .wr_bank    (hist_wr_bank),
    .wr_addr    (hist_wr_addr),
    .wr_data    (hist_wr_data)
  );

  // Strip banks. The writers own them in the load phase and the lanes while
  // processing, so a write and a read never meet in one cycle.
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic left_we;
    logic hist_we;

    assign left_we = left_wr_en & (left_wr_bank == 2'(b));
    assign hist_we = hist_wr_en & (hist_wr_bank == 2'(b));

    sxe_sram_256x128 u_left_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (left_we | left_rd_ce[b]),
      .we      (left_we),
      .addr    (left_we ? left_wr_addr : left_rd_addr[b]),
      .wdata   (left_wr_data),
      .rdata   (left_rd_data[b])
    );

    sxe_sram_256x128 u_hist_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (hist_we | hist_rd_ce[b]),
      .we      (hist_we),
      .addr    (hist_we ? hist_wr_addr : hist_rd_addr[b]),
      .wdata   (hist_wr_data),
      .rdata   (hist_rd_data[b])
    );
  end

  // Field tiles
  sxe_field_unit u_field_unit (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .s_tdata       (s_axis_field_tdata),
    .s_tvalid      (s_axis_field_tvalid),
    .s_tuser       (s_axis_field_tuser),
    .ready_q       (field_ready),
    .load_start    (load_start),
    .loaded        (field_loaded),
    .resync        (field_resync),
    .frame_start   (field_frame_start),
    .start_hit     (field_start_hit),
    .start_hold    (field_start_hold),
    .start_release (start_release),
    .process_start (process_start),
    .fraction      (fraction),
    .stall         (stall_field),
    .sram_ce       (field_sram_ce),
    .sram_we       (field_sram_we),
    .sram_addr     (field_sram_addr),
    .sram_wdata    (field_sram_wdata),
    .sram_rdata    (field_sram_rdata),
    .item_valid    (item_valid),
    .item_eye      (item_eye),
    .item_last     (item_last),
    .item_row      (item_row),
    .item_group    (item_group),
    .item_disp     (item_disp),
    .item_motion_x (item_motion_x),
    .item_motion_y (item_motion_y),
    .disp_copy     (disp_copy)
  );

  sxe_sram_256x34 u_field_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (field_sram_ce),
    .we      (field_sram_we),
    .addr    (field_sram_addr),
    .wdata   (field_sram_wdata),
    .rdata   (field_sram_rdata)
  );

  // Pixel lanes
  sxe_lanes u_lanes (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .item_valid     (item_valid),
    .item_eye       (item_eye),
    .item_last      (item_last),
    .item_row       (item_row),
    .item_group     (item_group),
    .item_disp      (item_disp),
    .item_motion_x  (item_motion_x),
    .item_motion_y  (item_motion_y),
    .disp_copy      (disp_copy),
    .threshold      (threshold),
    .stall_field    (stall_field),
    .almost_full    (almost_full),
    .left_rd_ce     (left_rd_ce),
    .left_rd_addr   (left_rd_addr),
    .left_rd_data   (left_rd_data),
    .hist_rd_ce     (hist_rd_ce),
    .hist_rd_addr   (hist_rd_addr),
    .hist_rd_data   (hist_rd_data),
    .pix_valid      (pix_valid),
    .pix_eye        (pix_eye),
    .pix_lane_valid (pix_lane_valid),
    .pix_data       (pix_data),
    .process_done   (process_done),
    .stall_active   (stall_active),
    .conflict       (conflict),
    .occluded_count (occluded_count)
  );

  // Output streams
  sxe_stream_out u_left_out (
    .clk            (clk),
    .reset          (reset),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pix_valid      (pix_valid & ~pix_eye),
    .pix_lane_valid (pix_lane_valid),
    .pix_data       (pix_data),
    .band_first     (band_first),
    .almost_full    (almost_full[0]),
    .m_tready       (m_axis_left_tready),
    .m_tvalid       (m_axis_left_tvalid),
    .m_tdata        (m_axis_left_tdata),
    .m_tlast        (m_axis_left_tlast),
    .m_tuser        (m_axis_left_tuser)
  );

  sxe_stream_out u_right_out (
    .clk            (clk),
    .reset          (reset),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pix_valid      (pix_valid & pix_eye),
    .pix_lane_valid (pix_lane_valid),
    .pix_data       (pix_data),
    .band_first     (band_first),
    .almost_full    (almost_full[1]),
    .m_tready       (m_axis_right_tready),
    .m_tvalid       (m_axis_right_tvalid),
    .m_tdata        (m_axis_right_tdata),
    .m_tlast        (m_axis_right_tlast),
    .m_tuser        (m_axis_right_tuser)
  );

  // Band sequencing
  sxe_band_control u_band_control (
    .clk                 (clk),
    .reset               (reset),
    .ctl_reset           (ctl_reset),
    .scan_en             (scan_en),
    .config_enable       (config_enable),
    .config_width_bands  (config_width_bands),
    .config_height_bands (config_height_bands),
    .config_fraction     (config_fraction),
    .config_threshold    (config_threshold),
    .left_loaded         (left_loaded),
    .hist_loaded         (hist_loaded),
    .field_loaded        (field_loaded),
    .left_resync         (left_resync),
    .hist_resync         (hist_resync),
    .field_resync        (field_resync),
    .left_frame_start    (left_frame_start),
    .hist_frame_start    (hist_frame_start),
    .field_frame_start   (field_frame_start),
    .left_start_hit      (left_start_hit),
    .hist_start_hit      (hist_start_hit),
    .field_start_hit     (field_start_hit),
    .left_start_hold     (left_start_hold),
    .hist_start_hold     (hist_start_hold),
    .field_start_hold    (field_start_hold),
    .start_release       (start_release),
    .process_done        (process_done),
    .load_start          (load_start),
    .process_start       (process_start),
    .band_first          (band_first),
    .fraction            (fraction),
    .threshold           (threshold),
    .status              (status)
  );

  sxe_counters u_counters (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .process_done    (process_done),
    .stall_active    (stall_active),
    .conflict        (conflict),
    .occluded_pixels (occluded_count),
    .band_count      (band_count),
    .stall_count     (stall_count),
    .conflict_count  (conflict_count),
    .occluded_count  (occluded_total)
  );

  // Register interface
  sxe_axil_regs u_axil_regs (
    .ctl_clk        (ctl_clk),
    .ctl_reset      (ctl_reset),
    .ctl_rst_n      (ctl_rst_n),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .awaddr         (s_axil_awaddr),
    .awvalid        (s_axil_awvalid),
    .wdata          (s_axil_wdata),
    .wstrb          (s_axil_wstrb),
    .wvalid         (s_axil_wvalid),
    .write_ready    (write_ready),
    .bresp          (s_axil_bresp),
    .bvalid         (s_axil_bvalid),
    .bready         (s_axil_bready),
    .araddr         (s_axil_araddr),
    .arvalid        (s_axil_arvalid),
    .read_ready     (read_ready),
    .rdata          (s_axil_rdata),
    .rresp          (s_axil_rresp),
    .rvalid         (s_axil_rvalid),
    .rready         (s_axil_rready),
    .enable         (config_enable),
    .width_bands    (config_width_bands),
    .height_bands   (config_height_bands),
    .fraction       (config_fraction),
    .threshold      (config_threshold),
    .status         (status),
    .band_count     (band_count),
    .stall_count    (stall_count),
    .conflict_count (conflict_count),
    .occluded_count (occluded_total)
  );

endmodule
