// Field tile load

module sxe_field_load
  import sxe_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic [TILE_BITS-1:0]          s_tdata,
  input  logic                          s_tvalid,
  input  logic                          s_tuser,
  output logic                          ready_q,
  input  logic                          load_start,
  output logic                          loaded,
  output logic                          resync,
  output logic                          frame_start,
  input  logic                          start_hit,
  input  logic                          start_hold,
  input  logic                          start_release,
  output logic                          write_enable,
  output logic [ADDR_BITS-1:0]          write_address,
  output logic [TILE_BITS-1:0]          write_data,
  output logic [63:0][DISP_BITS-1:0]    disp_copy
);

  localparam logic [5:0] LAST_COLUMN = 6'(FIELD_COLUMNS - 1);

  logic                 beat_valid;
  logic                 beat_user;
  logic [TILE_BITS-1:0] beat_data;
  logic                 beat_clk;
  logic                 keep;
  logic [1:0]           tile_row;
  logic [5:0]           tile_column;
  logic                 position_clk;
  logic                 final_tile;
  logic                 final_due;
  logic                 last_taken;
  logic                 hold_now;
  logic                 hold_due;
  logic                 phase;
  logic                 phase_next;

  // Capture the port
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_tvalid & ready_q;
    end
  end

  sxe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (ready_q | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_user <= s_tuser;
    beat_data <= s_tdata;
  end

  // Discard beats after reset until the first beat of the frame that the
  // three streams agree on
  assign frame_start = beat_valid & beat_user;
  assign keep = beat_valid & (~resync | (beat_user & start_hit));

  always_ff @(posedge clk) begin
    if (reset) begin
      resync <= 1'b1;
    end else if ((frame_start & start_hit) | start_release) begin
      resync <= 1'b0;
    end
  end

  // Count tiles in raster order. A stream that waits at the agreed frame
  // keeps tile 0 in memory through a core reset and goes on at tile 1.
  sxe_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (keep | reset),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (reset) begin
      tile_row <= '0;
      tile_column <= 6'(start_hold);
    end else if (tile_column == LAST_COLUMN) begin
      tile_row <= tile_row + 2'd1;
      tile_column <= '0;
    end else begin
      tile_column <= tile_column + 6'd1;
    end
  end

  assign final_tile = (tile_row == 2'd3) & (tile_column == LAST_COLUMN);

  always_ff @(posedge clk) begin
    if (reset | load_start) begin
      loaded <= 1'b0;
    end else if (keep & final_tile) begin
      loaded <= 1'b1;
    end
  end

  // Drop ready right after the last beat of the band. The tile count lags
  // the pins by two cycles, so the check looks at the beat in the capture
  // flops and at tvalid on the pin.
  assign final_due = keep ? (tile_row == 2'd3) & (tile_column == LAST_COLUMN - 6'd1) : final_tile;

  // Wait after the agreed frame's first beat until every stream has taken
  // its own. The beat on the pins is checked before capture, and the
  // captured one until band control sets start_hold a cycle later.
  assign last_taken = ready_q & s_tvalid & final_due;
  assign hold_now = ready_q & s_tvalid & s_tuser & start_hit & resync;
  assign hold_due = frame_start & start_hit & resync;
  assign phase_next = (phase | load_start) & ~last_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      phase <= phase_next;
      ready_q <= phase_next & ~hold_now & ~hold_due & (~start_hold | start_release);
    end
  end

  // Write the tile
  assign write_enable = keep;
  assign write_address = {tile_row, tile_column};
  assign write_data = beat_data;

  // Copy the disparity of the band's own tiles
  for (genvar entry = 0; entry < 64; entry++) begin : g_copy
    logic                 copy_select;
    logic                 copy_clk;
    logic [DISP_BITS-1:0] copy_value;

    assign copy_select = keep & (tile_row == 2'(entry / 32 + 1)) & (tile_column == 6'(entry % 32 + 1));

    sxe_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (copy_select | reset),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_value <= beat_data[TILE_BITS-1:TILE_BITS-DISP_BITS];
    end

    assign disp_copy[entry] = copy_value;
  end

endmodule
