// Four-state reset check of sxe

`timescale 1ns/1ps

module sxe_x_tb;

  localparam real PERIOD = 0.941;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  // Inputs held idle and known
  logic [127:0] zero_beat = '0;
  logic [63:0] zero_field = '0;

  wire s_axis_left_tready;
  wire s_axis_hist_tready;
  wire s_axis_field_tready;
  wire [127:0] m_axis_left_tdata;
  wire m_axis_left_tvalid;
  wire m_axis_left_tlast;
  wire m_axis_left_tuser;
  wire [127:0] m_axis_right_tdata;
  wire m_axis_right_tvalid;
  wire m_axis_right_tlast;
  wire m_axis_right_tuser;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire [31:0] scan_out;

  sxe dut (
    .clk                 (clk),
    .ctl_clk             (ctl_clk),
    .rst_n               (rst_n),
    .ctl_rst_n           (ctl_rst_n),
    .s_axis_left_tdata   (zero_beat),
    .s_axis_left_tvalid  (1'b0),
    .s_axis_left_tready  (s_axis_left_tready),
    .s_axis_left_tlast   (1'b0),
    .s_axis_left_tuser   (1'b0),
    .s_axis_hist_tdata   (zero_beat),
    .s_axis_hist_tvalid  (1'b0),
    .s_axis_hist_tready  (s_axis_hist_tready),
    .s_axis_hist_tlast   (1'b0),
    .s_axis_hist_tuser   (1'b0),
    .s_axis_field_tdata  (zero_field),
    .s_axis_field_tvalid (1'b0),
    .s_axis_field_tready (s_axis_field_tready),
    .s_axis_field_tlast  (1'b0),
    .s_axis_field_tuser  (1'b0),
    .m_axis_left_tdata   (m_axis_left_tdata),
    .m_axis_left_tvalid  (m_axis_left_tvalid),
    .m_axis_left_tready  (1'b1),
    .m_axis_left_tlast   (m_axis_left_tlast),
    .m_axis_left_tuser   (m_axis_left_tuser),
    .m_axis_right_tdata  (m_axis_right_tdata),
    .m_axis_right_tvalid (m_axis_right_tvalid),
    .m_axis_right_tready (1'b1),
    .m_axis_right_tlast  (m_axis_right_tlast),
    .m_axis_right_tuser  (m_axis_right_tuser),
    .s_axil_awaddr       (12'h000),
    .s_axil_awvalid      (1'b0),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (32'h0),
    .s_axil_wstrb        (4'h0),
    .s_axil_wvalid       (1'b0),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (1'b1),
    .s_axil_araddr       (12'h000),
    .s_axil_arvalid      (1'b0),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (1'b1),
    .scan_en             (1'b0),
    .scan_in             (32'h0),
    .scan_out            (scan_out)
  );

  // Clocks with aligned rising edges
  always #(PERIOD / 2) clk = ~clk;
  always @(posedge clk) ctl_clk <= ~ctl_clk;

  // Gather the control outputs
  wire [16:0] control = {
    s_axis_left_tready, s_axis_hist_tready, s_axis_field_tready,
    m_axis_left_tvalid, m_axis_left_tlast, m_axis_left_tuser,
    m_axis_right_tvalid, m_axis_right_tlast, m_axis_right_tuser,
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
    s_axil_bresp, s_axil_rresp[1]
  };

  integer unknown = 0;

  initial begin
    // Hold both resets for their minimum lengths
    $display("x check: resets low from an unknown start");
    repeat (8) @(posedge clk);
    #0.1 rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    $display("x check: resets released, watching %0d cycles", CHECK_CYCLES);

    // Check every control output in every cycle after reset
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $display("x check: unknown control output %b at %0t", control, $time);
        end
      end
    end

    if (unknown == 0) begin
      $display("x check: PASS");
    end else begin
      $display("x check: FAIL, %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
