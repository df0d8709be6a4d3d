// Register interface

module sxe_axil_regs
  import sxe_pkg::*;
(
  input  logic                     ctl_clk,
  input  logic                     ctl_reset,
  input  logic                     ctl_rst_n,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [11:0]              awaddr,
  input  logic                     awvalid,
  // Reserved bits and the top byte lane are never written
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              wdata,
  input  logic [3:0]               wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     wvalid,
  output logic                     write_ready,
  output logic [1:0]               bresp,
  output logic                     bvalid,
  input  logic                     bready,
  input  logic [11:0]              araddr,
  input  logic                     arvalid,
  output logic                     read_ready,
  output logic [31:0]              rdata,
  output logic [1:0]               rresp,
  output logic                     rvalid,
  input  logic                     rready,
  output logic                     enable,
  output logic [7:0]               width_bands,
  output logic [7:0]               height_bands,
  output logic [FRACTION_BITS-1:0] fraction,
  output logic [DISP_BITS-1:0]     threshold,
  input  logic [3:0]               status,
  input  logic [31:0]              band_count,
  input  logic [31:0]              stall_count,
  input  logic [31:0]              conflict_count,
  input  logic [31:0]              occluded_count
);

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_FRAME_SIZE = 12'h004;
  localparam logic [11:0] ADDRESS_FRACTION = 12'h008;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_BUILD = 12'h014;
  localparam logic [11:0] ADDRESS_BAND_COUNT = 12'h020;
  localparam logic [11:0] ADDRESS_STALL_COUNT = 12'h024;
  localparam logic [11:0] ADDRESS_CONFLICT_COUNT = 12'h028;
  localparam logic [11:0] ADDRESS_OCCLUDED_COUNT = 12'h02C;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic        aw_valid_q;
  logic        w_valid_q;
  logic        ar_valid_q;
  logic [11:0] aw_address_q;
  logic [9:0]  w_low_q;
  logic [7:0]  w_height_q;
  logic [2:0]  w_strobe_q;
  logic [11:0] ar_address_q;
  logic        write_taken;
  logic        read_taken;
  logic        write_ctrl;
  logic        write_frame_size;
  logic        write_fraction;
  logic        write_threshold;
  logic        write_error;
  logic [31:0] read_data;
  logic        read_error;
  logic [31:0] core_mask;
  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic        ctrl_clk;
  logic        frame_size_clk;
  logic        fraction_clk;
  logic        threshold_clk;
  logic        write_response_clk;
  logic        read_response_clk;

  // Capture request valids
  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
      ar_valid_q <= 1'b0;
    end else begin
      aw_valid_q <= awvalid;
      w_valid_q <= wvalid;
      ar_valid_q <= arvalid;
    end
  end

  // Capture write address
  sxe_clock_gate u_aw_gate (
    .clk         (ctl_clk),
    .enable      (awvalid | ctl_reset),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_address_q <= awaddr;
  end

  // Capture write data
  sxe_clock_gate u_w_gate (
    .clk         (ctl_clk),
    .enable      (wvalid | ctl_reset),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_low_q <= wdata[9:0];
    w_height_q <= wdata[23:16];
    w_strobe_q <= wstrb[2:0];
  end

  // Capture read address
  sxe_clock_gate u_ar_gate (
    .clk         (ctl_clk),
    .enable      (arvalid | ctl_reset),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_address_q <= araddr;
  end

  // Raise ready for one cycle once a request has been seen. A master keeps
  // VALID and the payload until the handshake, so the captured payload is
  // the one transferred, and the handshake is known without looking at the
  // pins again.
  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= aw_valid_q & w_valid_q & ~write_ready & ~bvalid;
      read_ready <= ar_valid_q & ~read_ready & ~rvalid;
    end
  end

  // The ready ports are forced low while ctl_rst_n is low, so mirror that here
  assign write_taken = write_ready & ctl_rst_n;
  assign read_taken = read_ready & ctl_rst_n;

  // Decode the write
  assign write_ctrl = write_taken & (aw_address_q == ADDRESS_CTRL) & w_strobe_q[0];
  assign write_frame_size = write_taken & (aw_address_q == ADDRESS_FRAME_SIZE) & (w_strobe_q[0] | w_strobe_q[2]);
  assign write_fraction = write_taken & (aw_address_q == ADDRESS_FRACTION) & w_strobe_q[0];
  assign write_threshold = write_taken & (aw_address_q == ADDRESS_THRESHOLD) & (w_strobe_q[0] | w_strobe_q[1]);
  assign write_error = (aw_address_q != ADDRESS_CTRL) & (aw_address_q != ADDRESS_FRAME_SIZE) & (aw_address_q != ADDRESS_FRACTION) & (aw_address_q != ADDRESS_THRESHOLD);

  // CTRL
  sxe_clock_gate u_ctrl_gate (
    .clk         (ctl_clk),
    .enable      (write_ctrl | ctl_reset),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (ctl_reset) begin
      enable <= 1'b0;
    end else begin
      enable <= w_low_q[0];
    end
  end

  // FRAME_SIZE
  sxe_clock_gate u_frame_size_gate (
    .clk         (ctl_clk),
    .enable      (write_frame_size | ctl_reset),
    .test_enable (scan_en),
    .gated_clk   (frame_size_clk)
  );

  always_ff @(posedge frame_size_clk) begin
    if (ctl_reset) begin
      width_bands <= 8'd10;
      height_bands <= 8'd160;
    end else begin
      width_bands <= w_strobe_q[0] ? w_low_q[7:0] : width_bands;
      height_bands <= w_strobe_q[2] ? w_height_q : height_bands;
    end
  end

  // FRACTION
  sxe_clock_gate u_fraction_gate (
    .clk         (ctl_clk),
    .enable      (write_fraction | ctl_reset),
    .test_enable (scan_en),
    .gated_clk   (fraction_clk)
  );

  always_ff @(posedge fraction_clk) begin
    if (ctl_reset) begin
      fraction <= '0;
    end else begin
      fraction <= w_low_q[7:0];
    end
  end

  // THRESHOLD
  sxe_clock_gate u_threshold_gate (
    .clk         (ctl_clk),
    .enable      (write_threshold | ctl_reset),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (ctl_reset) begin
      threshold <= 10'h040;
    end else begin
      threshold[7:0] <= w_strobe_q[0] ? w_low_q[7:0] : threshold[7:0];
      threshold[9:8] <= w_strobe_q[1] ? w_low_q[9:8] : threshold[9:8];
    end
  end

  // STATUS and the counters come straight from the clk domain, one 941 ps
  // path away, and read 0 while the core reset is held at the pin.
  assign core_mask = {32{rst_n}};

  // Select the read data
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (ar_address_q)
      ADDRESS_CTRL: begin
        read_data[0] = enable;
      end
      ADDRESS_FRAME_SIZE: begin
        read_data[7:0] = width_bands;
        read_data[23:16] = height_bands;
      end
      ADDRESS_FRACTION: begin
        read_data[FRACTION_BITS-1:0] = fraction;
      end
      ADDRESS_THRESHOLD: begin
        read_data[DISP_BITS-1:0] = threshold;
      end
      ADDRESS_STATUS: begin
        read_data[3:0] = status & core_mask[3:0];
      end
      ADDRESS_BUILD: begin
        read_data[3:0] = 4'(LANES);
      end
      ADDRESS_BAND_COUNT: begin
        read_data = band_count & core_mask;
      end
      ADDRESS_STALL_COUNT: begin
        read_data = stall_count & core_mask;
      end
      ADDRESS_CONFLICT_COUNT: begin
        read_data = conflict_count & core_mask;
      end
      ADDRESS_OCCLUDED_COUNT: begin
        read_data = occluded_count & core_mask;
      end
      default: begin
        read_error = 1'b1;
      end
    endcase
  end

  // Write response
  sxe_clock_gate u_write_response_gate (
    .clk         (ctl_clk),
    .enable      (write_taken | ctl_reset),
    .test_enable (scan_en),
    .gated_clk   (write_response_clk)
  );

  always_ff @(posedge write_response_clk) begin
    if (ctl_reset) begin
      bresp <= RESPONSE_OKAY;
    end else begin
      bresp <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  // Read response
  sxe_clock_gate u_read_response_gate (
    .clk         (ctl_clk),
    .enable      (read_taken | ctl_reset),
    .test_enable (scan_en),
    .gated_clk   (read_response_clk)
  );

  always_ff @(posedge read_response_clk) begin
    if (ctl_reset) begin
      rresp <= RESPONSE_OKAY;
    end else begin
      rresp <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  always_ff @(posedge read_response_clk) begin
    rdata <= read_data;
  end

  // Response valids, dropped on the edge after ctl_rst_n falls
  always_ff @(posedge ctl_clk) begin
    if (ctl_reset | ~ctl_rst_n) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      bvalid <= write_taken | (bvalid & ~bready);
      rvalid <= read_taken | (rvalid & ~rready);
    end
  end

endmodule
