// Field tile window

module sxe_field_window
  import sxe_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       stall,
  input  logic                       load_start,
  input  logic                       loaded,
  output logic                       read_enable,
  output logic [ADDR_BITS-1:0]       read_address,
  input  logic [TILE_BITS-1:0]       read_data,
  input  logic [1:0]                 consume,
  input  logic                       advance,
  input  logic                       row_end,
  input  logic [2:0]                 phase,
  output logic [1:0]                 ready,
  output logic [2:0][TILE_BITS-1:0]  tiles
);

  localparam logic [5:0] FETCH_END = 6'(FIELD_COLUMNS);
  localparam logic [3:0] LAST_ROW = 4'(BAND_ROWS - 1);

  logic                            fetch_half;
  logic [5:0]                      fetch_column;
  logic [3:0]                      fetch_row;
  logic                            fetch_done;
  logic                            fetch_clk;
  logic [1:0]                      buffer_free;
  logic [1:0][2:0][TILE_BITS-1:0]  window;
  logic [1:0]                      tile_row;
  logic [5:0]                      tile_column;
  logic                            final_read;

  // Each half is one tile row of the window (0 upper, 1 lower) with three
  // columns and a one-column buffer that takes the read data.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic                      capture;
    logic                      buffer_valid;
    logic [TILE_BITS-1:0]      buffer;
    logic                      buffer_clk;
    logic [1:0]                deficit;
    logic                      shift;
    logic                      window_clk;
    logic [2:0][TILE_BITS-1:0] columns;

    // Shift a column in for priming or for the next group
    assign shift = ~stall & buffer_valid & (consume[half] ? row_end | advance : deficit != 2'd0);
    assign buffer_free[half] = ~buffer_valid | shift;
    assign ready[half] = deficit == 2'd0;

    // Count columns still missing for the half's next group
    always_ff @(posedge clk) begin
      if (reset) begin
        deficit <= 2'd3;
      end else if (consume[half]) begin
        deficit <= (row_end ? 2'd3 : {1'b0, advance}) - {1'b0, shift};
      end else begin
        deficit <= deficit - {1'b0, shift};
      end
    end

    // Capture every read on the next edge, stall or not, because the macro
    // output is only valid for one cycle. Reads are issued only into a free
    // buffer, so nothing still needs the old word.
    always_ff @(posedge clk) begin
      if (reset) begin
        capture <= 1'b0;
      end else begin
        capture <= read_enable & (fetch_half == 1'(half));
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        buffer_valid <= 1'b0;
      end else if (capture) begin
        buffer_valid <= 1'b1;
      end else if (shift) begin
        buffer_valid <= 1'b0;
      end
    end

    sxe_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (capture | reset),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer <= read_data;
    end

    // Shift the window left by one column
    sxe_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (shift | reset),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      columns <= {buffer, columns[2:1]};
    end

    assign window[half] = columns;
  end

  // Present the tile row of the current phase, one phase copy a column
  for (genvar column = 0; column < 3; column++) begin : g_column
    assign tiles[column] = phase[column] ? window[1][column] : window[0][column];
  end

  // Fetch columns 0 to 34 of each pixel row, upper tile first. Column 34
  // only fills the window slot past the last column that a lane reads, and
  // it rereads column 33 to keep unwritten words out of the window.
  assign read_enable = ~stall & loaded & ~fetch_done & buffer_free[fetch_half];
  assign tile_row = 2'(({1'b0, fetch_row} + 5'd4) >> 3) + {1'b0, fetch_half};
  assign tile_column = (fetch_column == FETCH_END) ? FETCH_END - 6'd1 : fetch_column;
  assign read_address = {tile_row, tile_column};
  assign final_read = fetch_half & (fetch_column == FETCH_END) & (fetch_row == LAST_ROW);

  sxe_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (read_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (reset) begin
      fetch_half <= 1'b0;
      fetch_column <= '0;
      fetch_row <= '0;
    end else if (!fetch_half) begin
      fetch_half <= 1'b1;
    end else if (fetch_column == FETCH_END) begin
      fetch_half <= 1'b0;
      fetch_column <= '0;
      fetch_row <= fetch_row + 4'd1;
    end else begin
      fetch_half <= 1'b0;
      fetch_column <= fetch_column + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | load_start) begin
      fetch_done <= 1'b0;
    end else if (read_enable & final_read) begin
      fetch_done <= 1'b1;
    end
  end

endmodule
