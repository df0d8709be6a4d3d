// Scan shift testbench

`timescale 1ns / 1ps

module sxe_scan_tb;

  localparam int CHAINS = 32;
  localparam int SEARCH = 1000;
  localparam int SHIFTS = 2 * SEARCH + 64;
  localparam real PERIOD_NS = 10.0;

  logic clk = 0;
  logic scan_en = 1;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  logic stimulus [CHAINS][SHIFTS];
  logic observed [CHAINS][SHIFTS];

  // Functional inputs stay low, since scan_en selects SI in every flop
  sxe dut (
    .clk                 (clk),
    .ctl_clk             (clk),
    .rst_n               (1'b0),
    .ctl_rst_n           (1'b0),
    .s_axis_left_tdata   ('0),
    .s_axis_left_tvalid  (1'b0),
    .s_axis_left_tready  (),
    .s_axis_left_tlast   (1'b0),
    .s_axis_left_tuser   (1'b0),
    .s_axis_hist_tdata   ('0),
    .s_axis_hist_tvalid  (1'b0),
    .s_axis_hist_tready  (),
    .s_axis_hist_tlast   (1'b0),
    .s_axis_hist_tuser   (1'b0),
    .s_axis_field_tdata  ('0),
    .s_axis_field_tvalid (1'b0),
    .s_axis_field_tready (),
    .s_axis_field_tlast  (1'b0),
    .s_axis_field_tuser  (1'b0),
    .m_axis_left_tdata   (),
    .m_axis_left_tvalid  (),
    .m_axis_left_tready  (1'b0),
    .m_axis_left_tlast   (),
    .m_axis_left_tuser   (),
    .m_axis_right_tdata  (),
    .m_axis_right_tvalid (),
    .m_axis_right_tready (1'b0),
    .m_axis_right_tlast  (),
    .m_axis_right_tuser  (),
    .s_axil_awaddr       ('0),
    .s_axil_awvalid      (1'b0),
    .s_axil_awready      (),
    .s_axil_wdata        ('0),
    .s_axil_wstrb        ('0),
    .s_axil_wvalid       (1'b0),
    .s_axil_wready       (),
    .s_axil_bresp        (),
    .s_axil_bvalid       (),
    .s_axil_bready       (1'b0),
    .s_axil_araddr       ('0),
    .s_axil_arvalid      (1'b0),
    .s_axil_arready      (),
    .s_axil_rdata        (),
    .s_axil_rresp        (),
    .s_axil_rvalid       (),
    .s_axil_rready       (1'b0),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Drive both clock ports from one shift clock
  always #(PERIOD_NS / 2) clk = !clk;

  // Fill each chain's stimulus from its own 32-bit Galois LFSR
  function automatic void make_stimulus();
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] state;
      state = 32'h1 + 32'h9E37_79B9 * (c + 1);
      for (int t = 0; t < SHIFTS; t++) begin
        stimulus[c][t] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'hA300_0000 : 32'h0);
      end
    end
  endfunction

  // Find the one length and inversion that explain every observed bit
  function automatic bit explains(int c, int count, logic invert);
    for (int t = count; t < SHIFTS; t++) begin
      if (observed[c][t] !== (stimulus[c][t - count] ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int failures;
    int found;
    logic invert;
    string kind;
    failures = 0;
    make_stimulus();
    $display("scan shift: %0d chains, %0d shifts at %0.1f ns, lengths searched up to %0d", CHAINS, SHIFTS,
             PERIOD_NS, SEARCH);

    // Sample each scan_out before driving the next scan_in bit
    for (int t = 0; t < SHIFTS; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][t] = scan_out[c];
        scan_in[c] = stimulus[c][t];
      end
      if (t % 500 == 0) begin
        $display("scan shift: shift %0d of %0d", t, SHIFTS);
      end
    end

    // Report each chain's measured length and inversion
    for (int c = 0; c < CHAINS; c++) begin
      found = -1;
      invert = 0;
      for (int count = 1; count <= SEARCH && found < 0; count++) begin
        if (explains(c, count, 1'b0)) begin
          found = count;
          invert = 0;
        end else if (explains(c, count, 1'b1)) begin
          found = count;
          invert = 1;
        end
      end
      if (found < 0) begin
        failures++;
        $display("scan shift: chain %2d FAIL, no length up to %0d gives scan_out from scan_in", c, SEARCH);
      end else begin
        kind = invert ? "inverting" : "non-inverting";
        $display("scan shift: chain %2d length %4d %s, %0d bits checked", c, found, kind, SHIFTS - found);
      end
    end

    if (failures) begin
      $display("scan shift: FAIL, %0d chains", failures);
    end else begin
      $display("scan shift: PASS");
    end
    $finish;
  end

endmodule
