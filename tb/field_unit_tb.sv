// SXE field unit testbench

`timescale 1ns / 1ps

module field_unit_tb;

  import sxe_pkg::LANES;
  import sxe_pkg::GROUP_BITS;

  localparam int GROUPS = (256 + LANES - 1) / LANES;
  localparam int ITEMS = 2 * 16 * GROUPS;
  localparam int BANDS = 4;
  localparam longint WATCHDOG_CYCLES = 100000;

  logic clk = 0;
  logic drive_clk = 0;
  logic reset = 1;
  longint cycle = 0;

  logic [63:0] s_tdata = '0;
  logic s_tvalid = 0;
  logic s_tuser = 0;
  logic ready_q;
  logic load_start = 0;
  logic loaded;
  logic resync;
  logic process_start = 0;
  logic [7:0] fraction = '0;
  logic stall = 0;
  logic sram_ce;
  logic sram_we;
  logic [7:0] sram_addr;
  logic [33:0] sram_wdata;
  logic [33:0] sram_rdata;
  logic item_valid;
  logic item_eye;
  logic item_last;
  logic [3:0] item_row;
  logic [GROUP_BITS-1:0] item_group;
  logic [LANES-1:0][9:0] item_disp;
  logic [LANES-1:0][11:0] item_motion_x;
  logic [LANES-1:0][11:0] item_motion_y;
  logic [63:0][9:0] disp_copy;

  logic [33:0] tiles [136];
  logic [33:0] memory [256];
  int unsigned random_state = 32'h1F2E_3D4C;
  int errors = 0;
  int reported = 0;
  bit finished = 0;
  event never;

  sxe_field_unit dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .s_tdata       (s_tdata),
    .s_tvalid      (s_tvalid),
    .s_tuser       (s_tuser),
    .ready_q       (ready_q),
    .load_start    (load_start),
    .loaded        (loaded),
    .resync        (resync),
    .frame_start   (),
    .start_hit     (1'b1),
    .start_hold    (1'b0),
    .start_release (1'b0),
    .process_start (process_start),
    .fraction      (fraction),
    .stall         (stall),
    .sram_ce       (sram_ce),
    .sram_we       (sram_we),
    .sram_addr     (sram_addr),
    .sram_wdata    (sram_wdata),
    .sram_rdata    (sram_rdata),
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

  // Model the field macro
  // A read word is valid only in the cycle after the read, and an edge with chip enable low
  // leaves random data on the output, where the kit's model drives X.
  always @(posedge clk) begin
    if (sram_ce) begin
      if (sram_we) begin
        memory[sram_addr] <= sram_wdata;
      end
      sram_rdata <= memory[sram_addr];
    end else begin
      sram_rdata <= {next_random(), next_random()};
    end
  end

  // Generate the clock and the drive strobe
  initial begin
    forever begin
      clk = 1;
      #0.25 drive_clk = 1;
      #0.25 clk = 0;
      #0.25 drive_clk = 0;
      #0.25;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void error(string message);
    errors++;
    if (!finished && reported < 20) begin
      reported++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish(string reason);
    finished = 1;
    if (reason != "" || errors > 0) begin
      $display("BENCH FAIL LANES %0d: %0d errors %s", LANES, errors, reason);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
    @(never);
  endtask

  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    finish($sformatf("watchdog after %0d cycles", cycle));
  end

  // Reference interpolation of one tile component
  function automatic int tile_value(int r, int c, int component);
    logic [33:0] tile;
    tile = tiles[r * 34 + c];
    case (component)
      0: return int'($signed(tile[11:0]));
      1: return int'($signed(tile[23:12]));
      default: return int'(tile[33:24]);
    endcase
  endfunction

  function automatic int interpolate(int x, int y, int component);
    int c0;
    int r0;
    int wx;
    int wy;
    int top;
    int bottom;
    c0 = (x + 4) >> 3;
    r0 = (y + 4) >> 3;
    wx = (2 * x + 9) & 15;
    wy = (2 * y + 9) & 15;
    top = (16 - wx) * tile_value(r0, c0, component) + wx * tile_value(r0, c0 + 1, component);
    bottom = (16 - wx) * tile_value(r0 + 1, c0, component) + wx * tile_value(r0 + 1, c0 + 1, component);
    return ((16 - wy) * top + wy * bottom + 128) >>> 8;
  endfunction

  function automatic int extrapolate(int motion, int scale);
    return (motion * scale + 128) >>> 8;
  endfunction

  // Make a band field with a mix of smooth areas, jumps and extreme values
  task automatic make_field(int band);
    int style;
    for (int k = 0; k < 136; k++) begin
      logic [11:0] motion_x;
      logic [11:0] motion_y;
      logic [9:0] disparity;
      style = int'(next_random() % 4);
      if (band == 0) begin
        motion_x = 12'(k * 29 - 1500);
        motion_y = 12'(700 - k * 11);
        disparity = 10'(k * 7);
      end else if (style == 0) begin
        motion_x = (next_random() % 2) ? 12'h800 : 12'h7FF;
        motion_y = (next_random() % 2) ? 12'h800 : 12'h7FF;
        disparity = (next_random() % 2) ? 10'h3FF : 10'h000;
      end else begin
        motion_x = 12'(next_random());
        motion_y = 12'(next_random());
        disparity = 10'(next_random());
      end
      tiles[k] = {disparity, motion_y, motion_x};
    end
  endtask

  // Load a band field through the stream port
  task automatic load_band(int band, bit frame_start, int junk_beats);
    int sent;
    int junk;
    longint start;
    @(posedge drive_clk);
    load_start = 1;
    @(posedge drive_clk);
    load_start = 0;
    sent = 0;
    junk = junk_beats;
    start = cycle;
    while (sent < 136) begin
      bit offer;
      offer = (band == 0) || (next_random() % 4 != 0);
      if (offer) begin
        s_tvalid = 1;
        if (junk > 0) begin
          s_tdata = {next_random(), next_random()};
          s_tuser = 0;
        end else begin
          s_tdata = {30'(next_random()), tiles[sent]};
          s_tuser = (sent == 0) && frame_start;
        end
        do begin
          @(negedge clk);
          if (cycle - start > 2000) begin
            finish($sformatf("band %0d: field beat %0d never taken", band, sent));
          end
        end while (!ready_q);
        if (junk > 0) begin
          junk--;
          if (!resync) begin
            error("resync low while discarding beats after reset");
          end
        end else begin
          sent++;
        end
        @(posedge drive_clk);
      end else begin
        s_tvalid = 0;
        @(posedge drive_clk);
      end
    end
    s_tvalid = 0;
    s_tuser = 0;
    while (!loaded) begin
      @(negedge clk);
      if (cycle - start > 3000) begin
        finish($sformatf("band %0d: loaded never set", band));
      end
    end
    if (resync) begin
      error("resync still high after the band loaded");
    end
  endtask

  // Check field writes against the tile address rule
  always @(negedge clk) begin
    if (sram_ce && sram_we && !reset) begin
      int r;
      int c;
      r = int'(sram_addr[7:6]);
      c = int'(sram_addr[5:0]);
      if (c > 33) begin
        error($sformatf("field write to address %02h outside the band field", sram_addr));
      end
    end
  end

  task automatic check_memory_and_copy(int band);
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 34; c++) begin
        if (memory[{r[1:0], c[5:0]}] !== tiles[r * 34 + c]) begin
          error($sformatf("band %0d: field SRAM tile (%0d, %0d) holds %09h, expected %09h",
                          band, r, c, memory[{r[1:0], c[5:0]}], tiles[r * 34 + c]));
        end
      end
    end
    for (int r = 1; r < 3; r++) begin
      for (int c = 1; c < 33; c++) begin
        if (disp_copy[(r - 1) * 32 + c - 1] !== tiles[r * 34 + c][33:24]) begin
          error($sformatf("band %0d: disparity copy entry %0d is %0d, expected %0d of tile (%0d, %0d)",
                          band, (r - 1) * 32 + c - 1, disp_copy[(r - 1) * 32 + c - 1], tiles[r * 34 + c][33:24], r, c));
        end
      end
    end
  endtask

  // Process a band with random stalls and check every item
  bit stall_after_read = 0;
  int stall_percent = 0;
  int stalls_after_reads = 0;
  bit read_issued = 0;

  always @(negedge clk) begin
    read_issued = sram_ce && !sram_we;
  end

  always @(posedge drive_clk) begin
    if (stall_after_read && read_issued && next_random() % 2 == 0) begin
      stall = 1;
      stalls_after_reads++;
    end else begin
      stall = int'(next_random() % 100) < stall_percent;
    end
  end

  task automatic process_band(int band);
    int item;
    int lane;
    int x;
    int y;
    int group;
    int eye;
    int want;
    longint start;
    logic held_valid;
    logic [LANES-1:0][9:0] held_disp;
    logic [LANES-1:0][11:0] held_motion_x;
    logic [LANES-1:0][11:0] held_motion_y;
    logic held_eye;
    logic [3:0] held_row;
    logic [GROUP_BITS-1:0] held_group;
    logic held_stall;
    fraction = 8'(next_random());
    if (band == 1) begin
      fraction = 8'hFF;
    end
    @(posedge drive_clk);
    process_start = 1;
    @(posedge drive_clk);
    process_start = 0;
    item = 0;
    start = cycle;
    held_valid = 0;
    held_stall = 0;
    while (item < ITEMS) begin
      @(negedge clk);
      if (cycle - start > 20 * ITEMS) begin
        finish($sformatf("band %0d: items stopped at %0d of %0d", band, item, ITEMS));
      end

      // Outputs hold while the stall is set
      if (held_stall && held_valid) begin
        if (!item_valid || item_eye !== held_eye || item_row !== held_row || item_group !== held_group ||
            item_disp !== held_disp || item_motion_x !== held_motion_x || item_motion_y !== held_motion_y) begin
          error($sformatf("band %0d item %0d: outputs changed while the stall was set", band, item));
        end
      end
      held_valid = item_valid;
      held_eye = item_eye;
      held_row = item_row;
      held_group = item_group;
      held_disp = item_disp;
      held_motion_x = item_motion_x;
      held_motion_y = item_motion_y;
      held_stall = stall;

      if (item_valid && !stall) begin
        y = item / (2 * GROUPS);
        group = (item / 2) % GROUPS;
        eye = item % 2;
        if (item_row !== 4'(y) || item_group !== GROUP_BITS'(group) || item_eye !== 1'(eye) ||
            item_last !== (item == ITEMS - 1)) begin
          error($sformatf("band %0d item %0d: row %0d group %0d eye %0d last %0b, expected row %0d group %0d eye %0d last %0b",
                          band, item, item_row, item_group, item_eye, item_last, y, group, eye, item == ITEMS - 1));
        end
        for (lane = 0; lane < LANES; lane++) begin
          x = group * LANES + lane;
          if (x > 255) begin
            continue;
          end
          want = interpolate(x, y, 2);
          if (item_disp[lane] !== 10'(want)) begin
            error($sformatf("band %0d row %0d x %0d eye %0d: disparity %0d, expected %0d",
                            band, y, x, eye, item_disp[lane], want));
          end
          want = extrapolate(interpolate(x, y, 0), int'(fraction));
          if (item_motion_x[lane] !== 12'(want)) begin
            error($sformatf("band %0d row %0d x %0d eye %0d: ex %0d, expected %0d (f %0d)",
                            band, y, x, eye, $signed(item_motion_x[lane]), want, fraction));
          end
          want = extrapolate(interpolate(x, y, 1), int'(fraction));
          if (item_motion_y[lane] !== 12'(want)) begin
            error($sformatf("band %0d row %0d x %0d eye %0d: ey %0d, expected %0d (f %0d)",
                            band, y, x, eye, $signed(item_motion_y[lane]), want, fraction));
          end
        end
        item++;
      end
    end
    $display("cycle %0d: LANES %0d band %0d, %0d items checked in %0d cycles, %0d stalls after field reads",
             cycle, LANES, band, item, cycle - start, stalls_after_reads);
  endtask

  // Watch for items outside a band
  bit processing = 0;

  always @(negedge clk) begin
    if (!processing && item_valid && !reset) begin
      error("item_valid outside the process phase");
    end
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9E37_79B9 ^ 32'(LANES);
    $display("field unit bench, LANES %0d, %0d groups a row", LANES, GROUPS);
    repeat (4) begin
      @(posedge drive_clk);
    end
    reset = 0;
    @(negedge clk);
    if (!resync) begin
      error("resync low after reset");
    end

    for (int band = 0; band < BANDS; band++) begin
      make_field(band);
      load_band(band, band == 0 || band == 3, band == 0 ? 5 : 0);
      check_memory_and_copy(band);
      stall_percent = band == 0 ? 0 : 20 * band;
      stall_after_read = band >= 2;
      processing = 1;
      process_band(band);
      repeat (40) begin
        @(posedge drive_clk);
      end
      processing = 0;
      stall_percent = 0;
      stall_after_read = 0;
      repeat (4) begin
        @(posedge drive_clk);
      end
    end
    if (stalls_after_reads == 0) begin
      error("no stall fell in the cycle after a field read");
    end
    finish("");
  end

endmodule
