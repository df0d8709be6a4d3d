// Output stream packer and FIFO

module sxe_stream_out
  import sxe_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             pix_valid,
  // Lane valids are not read when every item fills whole beats
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0]                 pix_lane_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0][PIXEL_BITS-1:0] pix_data,
  input  logic                             band_first,
  output logic                             almost_full,
  input  logic                             m_tready,
  output logic                             m_tvalid,
  output logic [WORD_BITS-1:0]             m_tdata,
  output logic                             m_tlast,
  output logic                             m_tuser
);

  localparam int BEAT_PIXELS = 4;
  localparam int BEAT_BITS = BEAT_PIXELS * PIXEL_BITS;
  localparam int ENTRY_BITS = BEAT_BITS + 2;
  localparam int INDEX_BITS = $clog2(FRAME_BEATS);

  // Size the FIFO. After the last cycle in which count plus writes is below
  // FULL_LIMIT, the flag register and the stall register let the pipe issue
  // for two more cycles, so items arrive for BELOW_SRAM_STAGES + 2 cycles, at
  // most every other one for this eye and each with at most ITEM_BEATS beats
  // because fewer than four pixels ever wait, and DEPTH holds them on top of
  // FULL_LIMIT - 1 beats. A ready sink leaves at most ITEM_BEATS - 1 beats
  // queued when an item arrives, so it never raises the flag.
  localparam int ITEM_BEATS = (LANES + BEAT_PIXELS - 1) / BEAT_PIXELS;
  localparam int FLIGHT_ITEMS = (BELOW_SRAM_STAGES + 3) / 2;
  localparam int FULL_LIMIT = 2 * ITEM_BEATS;
  localparam int DEPTH = FULL_LIMIT - 1 + FLIGHT_ITEMS * ITEM_BEATS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [ITEM_BEATS-1:0]                 beat_write;
  logic [ITEM_BEATS-1:0][BEAT_BITS-1:0]  beat_data;
  logic [ITEM_BEATS-1:0]                 beat_last;
  logic [COUNT_BITS-1:0]                 write_count;
  logic [INDEX_BITS-1:0]                 beat_index;
  logic [DEPTH-1:0]                      write_slot;
  logic [DEPTH-1:0]                      write_slot_next;
  logic [DEPTH-1:0]                      read_slot;
  logic [DEPTH-1:0][ENTRY_BITS-1:0]      stored;
  logic [ENTRY_BITS-1:0]                 head;
  logic [COUNT_BITS-1:0]                 count;
  logic                                  not_empty;
  logic                                  take;
  logic                                  pop;
  logic                                  write_clk;
  logic                                  output_clk;

  if (LANES % BEAT_PIXELS == 0 && BAND_WIDTH % LANES == 0) begin : gen_aligned

    // Pass whole items, since every lane is valid and no pixel waits
    for (genvar w = 0; w < ITEM_BEATS; w++) begin : gen_beat
      assign beat_write[w] = pix_valid;
      assign beat_data[w] = pix_data[w * BEAT_PIXELS +: BEAT_PIXELS];
    end

    assign write_count = pix_valid ? COUNT_BITS'(ITEM_BEATS) : '0;

  end else begin : gen_carry

    // Positions that the carry and one item can reach, with the next carry
    localparam int SPAN = ITEM_BEATS * BEAT_PIXELS + BEAT_PIXELS - 1;
    localparam int TOTAL_BITS = $clog2(LANES + BEAT_PIXELS);

    logic [BEAT_PIXELS-2:0][PIXEL_BITS-1:0] carry_pixels;
    logic [1:0]                             carry_count;
    logic [SPAN-1:0][PIXEL_BITS-1:0]        joined;
    logic [TOTAL_BITS-1:0]                  total;
    logic [TOTAL_BITS-3:0]                  beats;
    logic                                   carry_clk;

    // Count the lanes, which are valid from lane 0 up
    always_comb begin
      total = TOTAL_BITS'(carry_count);
      for (int j = 0; j < LANES; j++) begin
        total = total + TOTAL_BITS'(pix_lane_valid[j]);
      end
    end

    assign beats = total[TOTAL_BITS-1:2];

    // Append the item to the waiting pixels
    for (genvar p = 0; p < SPAN; p++) begin : gen_position
      logic [BEAT_PIXELS-1:0][PIXEL_BITS-1:0] candidate;
      for (genvar c = 0; c < BEAT_PIXELS; c++) begin : gen_shift
        if (p < c) begin : gen_waiting
          assign candidate[c] = carry_pixels[p];
        end else if (p - c < LANES) begin : gen_lane
          assign candidate[c] = pix_data[p - c];
        end else begin : gen_empty
          assign candidate[c] = '0;
        end
      end
      assign joined[p] = candidate[carry_count];
    end

    for (genvar w = 0; w < ITEM_BEATS; w++) begin : gen_beat
      assign beat_write[w] = pix_valid & (32'(beats) > w);
      assign beat_data[w] = joined[w * BEAT_PIXELS +: BEAT_PIXELS];
    end

    assign write_count = pix_valid ? COUNT_BITS'(beats) : '0;

    // Keep the remainder for the next item
    sxe_clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (pix_valid | reset),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      if (reset) begin
        carry_count <= '0;
      end else begin
        carry_count <= total[1:0];
      end
    end

    always_ff @(posedge carry_clk) begin
      for (int j = 0; j < BEAT_PIXELS - 1; j++) begin
        carry_pixels[j] <= joined[BEAT_PIXELS * 32'(beats) + j];
      end
    end

  end

  // Mark the last beat of the band
  for (genvar w = 0; w < ITEM_BEATS; w++) begin : gen_last
    assign beat_last[w] = beat_index == INDEX_BITS'(FRAME_BEATS - 1 - w);
  end

  // Advance the write slot by the beats written
  always_comb begin
    write_slot_next = write_slot;
    for (int w = 0; w < ITEM_BEATS; w++) begin
      if (beat_write[w]) begin
        write_slot_next = {write_slot_next[DEPTH-2:0], write_slot_next[DEPTH-1]};
      end
    end
  end

  // Write side state
  sxe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (pix_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset) begin
      write_slot <= DEPTH'(1);
      beat_index <= '0;
    end else begin
      write_slot <= write_slot_next;
      beat_index <= beat_index + INDEX_BITS'(write_count);
    end
  end

  // FIFO entries, each behind its own gate
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic                  entry_write;
    logic [ENTRY_BITS-1:0] entry_data;
    logic [ENTRY_BITS-1:0] entry;
    logic                  entry_clk;

    // Pick the beat that lands in this entry. A band starts on a row, so only
    // the first beat of an item can be beat 0 of a band.
    always_comb begin
      entry_write = 1'b0;
      entry_data = {1'b0, beat_last[0], beat_data[0]};
      for (int w = 0; w < ITEM_BEATS; w++) begin
        if (beat_write[w] && write_slot[(e - w + DEPTH) % DEPTH]) begin
          entry_write = 1'b1;
          entry_data = {(w == 0) && band_first && (beat_index == '0), beat_last[w], beat_data[w]};
        end
      end
    end

    sxe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_data;
    end

    assign stored[e] = entry;
  end

  // Read the head entry
  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (stored[e] & {ENTRY_BITS{read_slot[e]}});
    end
  end

  // Load the output register when it is empty or its beat is taken
  assign not_empty = count != '0;
  assign take = ~m_tvalid | m_tready;
  assign pop = not_empty & take;

  // Read side state
  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= DEPTH'(1);
      count <= '0;
      almost_full <= 1'b0;
    end else begin
      read_slot <= pop ? {read_slot[DEPTH-2:0], read_slot[DEPTH-1]} : read_slot;
      count <= count + write_count - COUNT_BITS'(pop);
      almost_full <= {1'b0, count} + {1'b0, write_count} >= (COUNT_BITS + 1)'(FULL_LIMIT);
    end
  end

  // The valid falls on the edge after rst_n does, and the beat is dropped
  always_ff @(posedge clk) begin
    if (reset | ~rst_n) begin
      m_tvalid <= 1'b0;
    end else if (take) begin
      m_tvalid <= not_empty;
    end
  end

  // Output register
  sxe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      m_tuser <= 1'b0;
      m_tlast <= 1'b0;
    end else begin
      m_tuser <= head[ENTRY_BITS-1];
      m_tlast <= head[ENTRY_BITS-2];
    end
  end

  always_ff @(posedge output_clk) begin
    m_tdata[BEAT_BITS-1:0] <= head[BEAT_BITS-1:0];
  end

  assign m_tdata[WORD_BITS-1:BEAT_BITS] = '0;

  // Check that the flag stops the pipe in time
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ({1'b0, count} + {1'b0, write_count} <= (COUNT_BITS + 1)'(DEPTH));
    end
  end

endmodule
