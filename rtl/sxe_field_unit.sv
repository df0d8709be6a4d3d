// Field unit

module sxe_field_unit
  import sxe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                           s_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                  s_tvalid,
  input  logic                                  s_tuser,
  output logic                                  ready_q,
  input  logic                                  load_start,
  output logic                                  loaded,
  output logic                                  resync,
  output logic                                  frame_start,
  input  logic                                  start_hit,
  input  logic                                  start_hold,
  input  logic                                  start_release,
  input  logic                                  process_start,
  input  logic [FRACTION_BITS-1:0]              fraction,
  input  logic                                  stall,
  output logic                                  sram_ce,
  output logic                                  sram_we,
  output logic [ADDR_BITS-1:0]                  sram_addr,
  output logic [TILE_BITS-1:0]                  sram_wdata,
  input  logic [TILE_BITS-1:0]                  sram_rdata,
  output logic                                  item_valid,
  output logic                                  item_eye,
  output logic                                  item_last,
  output logic [3:0]                            item_row,
  output logic [GROUP_BITS-1:0]                 item_group,
  output logic [LANES-1:0][DISP_BITS-1:0]       item_disp,
  output logic [LANES-1:0][MOTION_BITS-1:0]     item_motion_x,
  output logic [LANES-1:0][MOTION_BITS-1:0]     item_motion_y,
  output logic [63:0][DISP_BITS-1:0]            disp_copy
);

  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);
  localparam logic [3:0]            LAST_ROW = 4'(BAND_ROWS - 1);
  localparam logic [2:0]            ROW_START_PHASE = 3'd4;
  localparam logic [3:0]            LANE_STEP = 4'(LANES);
  localparam logic                  ROW_START_ADVANCE = 4'(ROW_START_PHASE) + LANE_STEP > 4'd7;

  logic                             write_enable;
  logic [ADDR_BITS-1:0]             write_address;
  logic                             read_enable;
  logic [ADDR_BITS-1:0]             read_address;
  logic [1:0]                       window_ready;
  logic [2:0][TILE_BITS-1:0]        tiles;
  logic                             running;
  logic                             processing;
  logic [1:0]                       consume;
  logic                             phase;
  logic [2:0]                       window_phase;
  logic [GROUP_BITS-1:0]            group;
  logic [3:0]                       row;
  logic [2:0]                       column_phase;
  logic                             advance;
  logic                             row_end;
  logic [2:0]                       next_phase;
  logic                             next_advance;
  logic                             select_clk;
  logic                             group_clk;
  logic                             top_clk;
  logic                             bottom_clk;
  logic                             vertical_clk;
  logic                             output_clk;
  logic                             fraction_clk;
  logic                             select_upper;
  logic                             select_lower;
  logic [3:0]                       select_row;
  logic [GROUP_BITS-1:0]            select_group;
  logic [2:0]                       row_phase;
  logic                             horizontal_valid;
  logic [3:0]                       horizontal_row;
  logic [GROUP_BITS-1:0]            horizontal_group;
  logic                             vertical_valid;
  logic [3:0]                       vertical_row;
  logic [GROUP_BITS-1:0]            vertical_group;

  // Load the band field
  sxe_field_load u_load (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .s_tdata       (s_tdata[TILE_BITS-1:0]),
    .s_tvalid      (s_tvalid),
    .s_tuser       (s_tuser),
    .ready_q       (ready_q),
    .load_start    (load_start),
    .loaded        (loaded),
    .resync        (resync),
    .frame_start   (frame_start),
    .start_hit     (start_hit),
    .start_hold    (start_hold),
    .start_release (start_release),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (sram_wdata),
    .disp_copy     (disp_copy)
  );

  // Share the macro port. Reads wait for the end of the load, so the two
  // never meet.
  assign sram_we = write_enable;
  assign sram_ce = write_enable | read_enable;
  assign sram_addr = write_enable ? write_address : read_address;

  // Keep the window one group ahead
  sxe_field_window u_window (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .stall        (stall),
    .load_start   (load_start),
    .loaded       (loaded),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (sram_rdata),
    .consume      (consume),
    .advance      (advance),
    .row_end      (row_end),
    .phase        (window_phase),
    .ready        (window_ready),
    .tiles        (tiles)
  );

  // Consume the upper tile row, then the lower one, for every group. The
  // rows share one horizontal blend per lane, and the one-cycle stagger lets
  // a single buffer column per row keep up when every group advances.
  assign processing = running | process_start;
  assign consume[0] = ~stall & processing & ~phase & window_ready[0];
  assign consume[1] = ~stall & processing & phase & window_ready[1];

  // Toggle the phase with every consumed row. The lanes register the row's
  // tiles on the same clock, so that the blend starts from flops.
  sxe_clock_gate u_select_gate (
    .clk         (clk),
    .enable      ((consume != 2'b00) | reset),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Give each window column a phase copy of its own, so that no flop drives
  // the tile select of every bit. Synthesis would otherwise merge the copies.
  for (genvar column = 0; column < 3; column++) begin : g_phase
    (* keep *) always_ff @(posedge select_clk) begin
      if (reset) begin
        window_phase[column] <= 1'b0;
      end else begin
        window_phase[column] <= ~window_phase[column];
      end
    end
  end

  // Run from the start of the band to its last group
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else if (process_start) begin
      running <= 1'b1;
    end else if (consume[1] & row_end & (row == LAST_ROW)) begin
      running <= 1'b0;
    end
  end

  // Step to the next group. The column phase is (x + 4) & 7 of the group's
  // first pixel, and the window advances when the next group's first pixel
  // crosses into the next tile column.
  assign next_phase = column_phase + LANE_STEP[2:0];
  assign next_advance = {1'b0, next_phase} + LANE_STEP > 4'd7;

  sxe_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (consume[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (reset | row_end) begin
      group <= '0;
      column_phase <= ROW_START_PHASE;
      advance <= ROW_START_ADVANCE;
      row_end <= 1'b0;
    end else begin
      group <= group + 1'b1;
      column_phase <= next_phase;
      advance <= next_advance;
      row_end <= group == LAST_GROUP - 1'b1;
    end
  end

  always_ff @(posedge group_clk) begin
    if (reset) begin
      row <= '0;
    end else if (row_end) begin
      row <= row + 4'd1;
    end
  end

  // Gate the interpolation stages
  sxe_clock_gate u_top_gate (
    .clk         (clk),
    .enable      ((select_upper & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  sxe_clock_gate u_bottom_gate (
    .clk         (clk),
    .enable      ((select_lower & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (bottom_clk)
  );

  sxe_clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      ((horizontal_valid & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (vertical_clk)
  );

  sxe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((vertical_valid & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Copy the fraction at the start of each band
  sxe_clock_gate u_fraction_gate (
    .clk         (clk),
    .enable      (process_start | reset),
    .test_enable (scan_en),
    .gated_clk   (fraction_clk)
  );

  // Carry the group position along the stages
  always_ff @(posedge group_clk) begin
    select_row <= row;
    select_group <= group;
  end

  assign row_phase = 3'(select_row + 4'd4);

  always_ff @(posedge bottom_clk) begin
    horizontal_row <= select_row;
    horizontal_group <= select_group;
  end

  always_ff @(posedge vertical_clk) begin
    vertical_row <= horizontal_row;
    vertical_group <= horizontal_group;
  end

  always_ff @(posedge output_clk) begin
    item_row <= vertical_row;
    item_group <= vertical_group;
  end

  // Track the valid stages
  always_ff @(posedge clk) begin
    if (reset) begin
      select_upper <= 1'b0;
      select_lower <= 1'b0;
      horizontal_valid <= 1'b0;
      vertical_valid <= 1'b0;
    end else if (!stall) begin
      select_upper <= consume[0];
      select_lower <= consume[1];
      horizontal_valid <= select_lower;
      vertical_valid <= horizontal_valid;
    end
  end

  // Issue each group as a left item and then a right item
  always_ff @(posedge clk) begin
    if (reset) begin
      item_valid <= 1'b0;
      item_eye <= 1'b0;
      item_last <= 1'b0;
    end else if (!stall) begin
      if (vertical_valid) begin
        item_valid <= 1'b1;
        item_eye <= 1'b0;
        item_last <= 1'b0;
      end else if (item_valid & !item_eye) begin
        item_eye <= 1'b1;
        item_last <= (item_row == LAST_ROW) & (item_group == LAST_GROUP);
      end else begin
        item_valid <= 1'b0;
        item_eye <= 1'b0;
        item_last <= 1'b0;
      end
    end
  end

  // Interpolate and extrapolate in every lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sxe_field_lane #(
      .LANE (lane)
    ) u_lane (
      .select_clk   (select_clk),
      .top_clk      (top_clk),
      .bottom_clk   (bottom_clk),
      .vertical_clk (vertical_clk),
      .output_clk   (output_clk),
      .fraction_clk (fraction_clk),
      .tiles        (tiles),
      .column_phase (column_phase),
      .row_phase    (row_phase),
      .fraction     (fraction),
      .disp         (item_disp[lane]),
      .motion_x     (item_motion_x[lane]),
      .motion_y     (item_motion_y[lane])
    );
  end

endmodule
