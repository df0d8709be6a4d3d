// Event counters

module sxe_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        process_done,
  input  logic        stall_active,
  input  logic        conflict,
  input  logic [2:0]  occluded_pixels,
  output logic [31:0] band_count,
  output logic [31:0] stall_count,
  output logic [31:0] conflict_count,
  output logic [31:0] occluded_count
);

  logic band_clk;
  logic stall_clk;
  logic conflict_clk;
  logic occluded_clk;

  // Bands
  sxe_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (process_done | reset),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge band_clk) begin
    if (reset) begin
      band_count <= '0;
    end else begin
      band_count <= band_count + 32'd1;
    end
  end

  // Stall cycles
  sxe_clock_gate u_stall_gate (
    .clk         (clk),
    .enable      (stall_active | reset),
    .test_enable (scan_en),
    .gated_clk   (stall_clk)
  );

  always_ff @(posedge stall_clk) begin
    if (reset) begin
      stall_count <= '0;
    end else begin
      stall_count <= stall_count + 32'd1;
    end
  end

  // Conflicts
  sxe_clock_gate u_conflict_gate (
    .clk         (clk),
    .enable      (conflict | reset),
    .test_enable (scan_en),
    .gated_clk   (conflict_clk)
  );

  always_ff @(posedge conflict_clk) begin
    if (reset) begin
      conflict_count <= '0;
    end else begin
      conflict_count <= conflict_count + 32'd1;
    end
  end

  // Occluded pixels
  sxe_clock_gate u_occluded_gate (
    .clk         (clk),
    .enable      ((|occluded_pixels) | reset),
    .test_enable (scan_en),
    .gated_clk   (occluded_clk)
  );

  always_ff @(posedge occluded_clk) begin
    if (reset) begin
      occluded_count <= '0;
    end else begin
      occluded_count <= occluded_count + 32'(occluded_pixels);
    end
  end

endmodule
