// SXE testbench stream source

module sxe_tb_source #(
  parameter int WIDTH = 128,
  parameter int BAND_BEATS = 1024,
  parameter int MAX_BANDS = 8,
  parameter int LOG_BANDS = 64
) (
  input  logic             clk,
  input  logic             drive_clk,
  input  logic             rst_n,
  input  logic             quiet,
  input  longint           cycle,
  output logic [WIDTH-1:0] tdata,
  output logic             tvalid,
  output logic             tlast,
  output logic             tuser,
  input  logic             tready
);

  localparam int MODE_OFF = 0;
  localparam int MODE_CASE = 1;
  localparam int MODE_RANDOM = 2;

  string name = "source";

  logic [WIDTH-1:0] beats [MAX_BANDS * BAND_BEATS];
  int case_bands = 0;
  int frame_bands = 1;
  bit wrap = 0;

  int mode = MODE_OFF;
  longint next_beat = 0;
  longint band_limit = 0;
  longint release_start = 0;
  longint release_interval = 0;
  int valid_percent = 100;
  int pause_percent = 0;
  longint pause_until = -1;
  int unsigned random_state = 32'h1234_5678;

  bit restart_pending = 0;
  int restart_mode = MODE_OFF;
  longint restart_beat = 0;

  longint accepted = 0;
  longint first_accept_cycle [LOG_BANDS];
  longint last_accept_cycle [LOG_BANDS];
  longint last_tuser_beat = -1;
  longint frame_starts = 0;
  longint last_start_cycle = -1;
  int errors = 0;
  int reported = 0;

  bit taken;

  // Load one case file
  function automatic bit load(string path, int bands, int bands_per_frame);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("MISSING %s: %s", name, path);
      return 0;
    end
    $fclose(fd);
    for (int i = 0; i < MAX_BANDS * BAND_BEATS; i++) begin
      beats[i] = 'x;
    end
    $readmemh(path, beats);
    if ($isunknown(beats[bands * BAND_BEATS - 1])) begin
      $display("SHORT %s: %s holds fewer than %0d beats", name, path, bands * BAND_BEATS);
      return 0;
    end
    case_bands = bands;
    frame_bands = bands_per_frame;
    return 1;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Start a mode at the next drive slot, dropping any held beat
  function automatic void restart(int new_mode, longint beat);
    restart_pending = 1;
    restart_mode = new_mode;
    restart_beat = beat;
  endfunction

  // Absolute beat index of the next frame start at or after the next beat
  function automatic longint next_frame_beat();
    longint frame_beats;
    frame_beats = longint'(frame_bands) * BAND_BEATS;
    return ((next_beat + frame_beats - 1) / frame_beats) * frame_beats;
  endfunction

  function automatic bit band_released(longint band);
    if (band >= band_limit) begin
      return 0;
    end
    if (!wrap && band >= case_bands) begin
      return 0;
    end
    if (release_interval > 0 && cycle < release_start + band * release_interval) begin
      return 0;
    end
    return 1;
  endfunction

  task automatic offer_case_beat();
    longint band;
    longint beat_in_band;
    band = next_beat / BAND_BEATS;
    beat_in_band = next_beat % BAND_BEATS;
    if (beat_in_band == 0 && !band_released(band)) begin
      tvalid = 0;
      return;
    end
    if (cycle < pause_until || (pause_percent > 0 && next_random() % 100 < pause_percent)) begin
      tvalid = 0;
      return;
    end
    tvalid = 1;
    tdata = beats[int'((band % case_bands) * BAND_BEATS + beat_in_band)];
    tlast = (beat_in_band == BAND_BEATS - 1);
    tuser = (beat_in_band == 0) && (band % frame_bands == 0);
  endtask

  task automatic offer_random_beat();
    if ((next_random() % 100) >= valid_percent) begin
      tvalid = 0;
      return;
    end
    tvalid = 1;
    for (int i = 0; i < WIDTH; i += 32) begin
      tdata[i +: 32] = next_random();
    end
    tlast = next_random() % 64 == 0;
    tuser = next_random() % 256 == 0;
  endtask

  // Forget the last test's settings and log
  function automatic void clear();
    band_limit = 0;
    release_start = 0;
    release_interval = 0;
    valid_percent = 100;
    pause_percent = 0;
    pause_until = -1;
    wrap = 0;
    accepted = 0;
    last_tuser_beat = -1;
    frame_starts = 0;
    last_start_cycle = -1;
    for (int i = 0; i < LOG_BANDS; i++) begin
      first_accept_cycle[i] = -1;
      last_accept_cycle[i] = -1;
    end
  endfunction

  initial begin
    tdata = '0;
    tvalid = 0;
    tlast = 0;
    tuser = 0;
    for (int i = 0; i < LOG_BANDS; i++) begin
      first_accept_cycle[i] = -1;
      last_accept_cycle[i] = -1;
    end
    forever begin
      // Sample the handshake ahead of the next edge
      @(negedge clk);
      taken = tvalid && tready;
      if (!rst_n && tready) begin
        errors++;
        if (!quiet && reported < 12) begin
          reported++;
          $display("ERROR cycle %0d %s: tready high while rst_n is low", cycle, name);
        end
      end
      if (taken && tuser) begin
        frame_starts++;
        last_start_cycle = cycle;
      end
      if (taken && mode == MODE_CASE) begin
        longint band;
        band = next_beat / BAND_BEATS;
        if (band < LOG_BANDS) begin
          if (next_beat % BAND_BEATS == 0) begin
            first_accept_cycle[band] = cycle;
          end
          last_accept_cycle[band] = cycle;
        end
        if (tuser) begin
          last_tuser_beat = next_beat;
        end
        accepted++;
      end

      // Drive the next beat after the edge
      @(posedge drive_clk);
      if (taken) begin
        next_beat++;
      end
      if (restart_pending) begin
        restart_pending = 0;
        mode = restart_mode;
        next_beat = restart_beat;
        tvalid = 0;
      end
      if (tvalid && !taken) begin
        continue;
      end
      case (mode)
        MODE_CASE: offer_case_beat();
        MODE_RANDOM: offer_random_beat();
        default: tvalid = 0;
      endcase
    end
  end

endmodule
