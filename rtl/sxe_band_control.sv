// Band and frame sequencer

module sxe_band_control
  import sxe_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     ctl_reset,
  input  logic                     scan_en,
  input  logic                     config_enable,
  input  logic [7:0]               config_width_bands,
  input  logic [7:0]               config_height_bands,
  input  logic [FRACTION_BITS-1:0] config_fraction,
  input  logic [DISP_BITS-1:0]     config_threshold,
  input  logic                     left_loaded,
  input  logic                     hist_loaded,
  input  logic                     field_loaded,
  input  logic                     left_resync,
  input  logic                     hist_resync,
  input  logic                     field_resync,
  input  logic                     left_frame_start,
  input  logic                     hist_frame_start,
  input  logic                     field_frame_start,
  output logic                     left_start_hit,
  output logic                     hist_start_hit,
  output logic                     field_start_hit,
  output logic                     left_start_hold,
  output logic                     hist_start_hold,
  output logic                     field_start_hold,
  output logic                     start_release,
  input  logic                     process_done,
  output logic                     load_start,
  output logic                     process_start,
  output logic                     band_first,
  output logic [FRACTION_BITS-1:0] fraction,
  output logic [DISP_BITS-1:0]     threshold,
  output logic [3:0]               status
);

  logic       loading;
  logic       processing;
  logic       at_boundary;
  logic       start_load;
  logic       start_process;
  logic       running;
  logic [7:0] width_bands;
  logic [7:0] height_bands;
  logic [7:0] column;
  logic [7:0] row;
  logic       last_column;
  logic       last_row;
  logic       all_loaded;
  logic       band_done;
  logic       copy_clk;
  logic       position_clk;

  assign at_boundary = ~loading & ~processing;
  assign band_done = processing & process_done;

  // Ignore the loaded levels while load_start is still reaching the writers
  assign all_loaded = left_loaded & hist_loaded & field_loaded & ~load_start;

  // A count of 0 means 256, which the 8-bit wrap of count - 1 already handles
  assign last_column = column == width_bands - 8'd1;
  assign last_row = row == height_bands - 8'd1;

  // Leave the boundary once ENABLE is copied, and load after every band but the last
  assign start_load = (at_boundary & config_enable) | (band_done & ~(last_column & last_row));
  assign start_process = loading & all_loaded;

  // Phases and start pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
      processing <= 1'b0;
      load_start <= 1'b0;
      process_start <= 1'b0;
    end else begin
      loading <= start_load | (loading & ~all_loaded);
      processing <= start_process | (processing & ~process_done);
      load_start <= start_load;
      process_start <= start_process;
    end
  end

  // Copy the configuration while waiting at the frame boundary. The copy
  // taken on the edge that leaves the boundary is the one that starts the
  // frame, so a write answered at the boundary always reaches the next frame.
  sxe_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (at_boundary | reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (reset) begin
      running <= 1'b0;
      width_bands <= '0;
      height_bands <= '0;
      fraction <= '0;
      threshold <= '0;
    end else begin
      running <= config_enable;
      width_bands <= config_width_bands;
      height_bands <= config_height_bands;
      fraction <= config_fraction;
      threshold <= config_threshold;
    end
  end

  // Step to the next band in raster order
  sxe_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (band_done | reset),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (reset) begin
      column <= '0;
      row <= '0;
    end else if (last_column) begin
      column <= '0;
      row <= last_row ? '0 : row + 8'd1;
    end else begin
      column <= column + 8'd1;
    end
  end

  assign band_first = (column == '0) & (row == '0);

  // Frame-start record. Each stream counts the beats with tuser that it has
  // taken or discarded, modulo 16, and the counts survive a core reset alone.
  // In running order the three counts differ by at most one: the load phase
  // of a frame's first band starts only when every stream holds the previous
  // band. While rst_n is low the target becomes the frame after the latest
  // frame start that any stream has taken, so that streams that were ahead
  // or behind all start on one frame whose first beat none of them has
  // passed. A stream that reaches the target's first beat takes it and waits
  // until the other two have taken theirs. A reset while some but not all of
  // them wait keeps the target, so a stream with short bands cannot run
  // frames ahead of the others when resets come faster than their frames.
  // The counts therefore never lie more than two apart. Both resets together
  // clear the counts, and each stream then starts on its next frame start.
  localparam int START_BITS = 4;

  logic                  clear_starts;
  logic                  left_start_q;
  logic                  hist_start_q;
  logic                  left_start_taken;
  logic                  hist_start_taken;
  logic                  field_start_taken;
  logic [START_BITS-1:0] left_starts;
  logic [START_BITS-1:0] hist_starts;
  logic [START_BITS-1:0] field_starts;
  logic [START_BITS-1:0] latest_lh;
  logic [START_BITS-1:0] latest;
  logic [START_BITS-1:0] target;
  logic                  left_start_clk;
  logic                  hist_start_clk;
  logic                  field_start_clk;
  logic                  target_clk;
  logic                  aligned;
  logic                  any_hold;
  logic                  all_hold;
  logic                  keep_target;

  // a is at or after b when b lies less than half the count range behind it
  function automatic logic at_or_after(logic [START_BITS-1:0] a, logic [START_BITS-1:0] b);
    logic [START_BITS-1:0] ahead;
    ahead = a - b;
    return ~ahead[START_BITS-1];
  endfunction

  assign clear_starts = reset & ctl_reset;

  // Count only beats that the port took. A frame stream sees a beat in the
  // cycle that rst_n falls, and in the next, while its tready at the pin is
  // already low. The internal reset that follows a real transfer is still
  // low, so each frame start is counted one cycle late, when the reset flop
  // shows whether rst_n was high. The field stream's start comes from its
  // capture register and is a cycle late already.
  always_ff @(posedge clk) begin
    if (reset) begin
      left_start_q <= 1'b0;
      hist_start_q <= 1'b0;
    end else begin
      left_start_q <= left_frame_start;
      hist_start_q <= hist_frame_start;
    end
  end

  assign left_start_taken = left_start_q & ~reset;
  assign hist_start_taken = hist_start_q & ~reset;
  assign field_start_taken = field_frame_start & ~reset;
  assign latest_lh = at_or_after(left_starts, hist_starts) ? left_starts : hist_starts;
  assign latest = at_or_after(latest_lh, field_starts) ? latest_lh : field_starts;

  sxe_clock_gate u_left_start_gate (
    .clk         (clk),
    .enable      (left_start_taken | reset),
    .test_enable (scan_en),
    .gated_clk   (left_start_clk)
  );

  sxe_clock_gate u_hist_start_gate (
    .clk         (clk),
    .enable      (hist_start_taken | reset),
    .test_enable (scan_en),
    .gated_clk   (hist_start_clk)
  );

  sxe_clock_gate u_field_start_gate (
    .clk         (clk),
    .enable      (field_start_taken | reset),
    .test_enable (scan_en),
    .gated_clk   (field_start_clk)
  );

  sxe_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (reset),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge left_start_clk) begin
    if (clear_starts) begin
      left_starts <= '0;
    end else if (left_start_taken) begin
      left_starts <= left_starts + START_BITS'(1);
    end
  end

  always_ff @(posedge hist_start_clk) begin
    if (clear_starts) begin
      hist_starts <= '0;
    end else if (hist_start_taken) begin
      hist_starts <= hist_starts + START_BITS'(1);
    end
  end

  always_ff @(posedge field_start_clk) begin
    if (clear_starts) begin
      field_starts <= '0;
    end else if (field_start_taken) begin
      field_starts <= field_starts + START_BITS'(1);
    end
  end

  always_ff @(posedge target_clk) begin
    if (clear_starts) begin
      target <= START_BITS'(1);
    end else if (~keep_target) begin
      target <= latest + START_BITS'(1);
    end
  end

  // Streams waiting at the target's first beat
  assign any_hold = left_start_hold | hist_start_hold | field_start_hold;
  assign all_hold = left_start_hold & hist_start_hold & field_start_hold;
  assign keep_target = any_hold & ~all_hold;
  assign start_release = all_hold & loading & ~reset;

  always_ff @(posedge clk) begin
    if (clear_starts | (reset & ~keep_target) | start_release) begin
      left_start_hold <= 1'b0;
      hist_start_hold <= 1'b0;
      field_start_hold <= 1'b0;
    end else if (~aligned) begin
      left_start_hold <= left_start_hold | (left_start_taken & left_start_hit);
      hist_start_hold <= hist_start_hold | (hist_start_taken & hist_start_hit);
      field_start_hold <= field_start_hold | (field_start_taken & field_start_hit);
    end
  end

  // Streams running together since the last core reset
  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
    end else if (start_release) begin
      aligned <= 1'b1;
    end
  end

  // The next beat with tuser on a stream is the agreed frame start
  assign left_start_hit = left_starts + START_BITS'(1) == target;
  assign hist_start_hit = hist_starts + START_BITS'(1) == target;
  assign field_start_hit = field_starts + START_BITS'(1) == target;

  // Status bits
  assign status = {running, left_resync | hist_resync | field_resync, processing, loading};

endmodule
