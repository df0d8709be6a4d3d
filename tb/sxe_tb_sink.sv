// SXE testbench stream sink and checker

module sxe_tb_sink #(
  parameter int MAX_BANDS = 8,
  parameter int LOG_BANDS = 64
) (
  input  logic         clk,
  input  logic         drive_clk,
  input  logic         rst_n,
  input  logic         armed,
  input  logic         quiet,
  input  longint       cycle,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  input  logic         tuser,
  output logic         tready
);

  localparam int BAND_BEATS = 1024;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER = 2;

  string name = "sink";

  logic [127:0] expected [MAX_BANDS * BAND_BEATS];
  int case_bands = 0;
  int frame_bands = 1;

  int ready_mode = READY_ALWAYS;
  int unsigned random_state = 32'h8765_4321;
  int episode = 0;
  bit episode_ready = 1;

  bit checking = 1;
  bit aligned = 0;
  bit mismatch_named = 0;
  longint next_beat = 0;
  longint beat_limit = -1;

  longint checked = 0;
  longint ignored = 0;
  int errors = 0;
  int reported = 0;
  longint first_valid_cycle [LOG_BANDS];
  longint last_transfer_cycle = -1;

  bit pending = 0;
  longint valid_since = 0;
  logic         rst_n_before = 1;
  logic         held_valid = 0;
  logic [127:0] held_data;
  logic         held_last;
  logic         held_user;
  logic         held_ready = 0;

  function automatic bit load(string path, int bands, int bands_per_frame);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("MISSING %s: %s", name, path);
      return 0;
    end
    $fclose(fd);
    for (int i = 0; i < MAX_BANDS * BAND_BEATS; i++) begin
      expected[i] = 'x;
    end
    $readmemh(path, expected);
    if ($isunknown(expected[bands * BAND_BEATS - 1])) begin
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

  // Expect the next beat at an absolute beat index
  function automatic void align(longint beat);
    aligned = 1;
    mismatch_named = 0;
    next_beat = beat;
  endfunction

  function automatic void error(string message);
    errors++;
    if (!quiet && reported < 12) begin
      reported++;
      $display("ERROR cycle %0d %s: %s", cycle, name, message);
    end
  endfunction

  function automatic void report_pixels(longint beat, logic [127:0] want, logic [127:0] got);
    int band;
    int offset;
    int row;
    int x;
    band = int'(beat / BAND_BEATS);
    offset = int'(beat % BAND_BEATS);
    row = offset >> 6;
    x = 4 * (offset & 63);
    for (int p = 0; p < 4; p++) begin
      if (want[30 * p +: 30] != got[30 * p +: 30]) begin
        error($sformatf("band %0d row %0d x %0d: expected B %0d G %0d R %0d, got B %0d G %0d R %0d",
                        band, row, x + p,
                        want[30 * p + 20 +: 10], want[30 * p + 10 +: 10], want[30 * p +: 10],
                        got[30 * p + 20 +: 10], got[30 * p + 10 +: 10], got[30 * p +: 10]));
      end
    end
  endfunction

  // Name the case bands whose expected beat matches a wrong one
  function automatic void name_band(longint beat, logic [127:0] got);
    string found;
    longint offset;
    offset = beat % BAND_BEATS;
    found = "matches no case band";
    for (int band = 0; band < case_bands; band++) begin
      if (expected[band * BAND_BEATS + int'(offset)][119:0] == got[119:0]) begin
        found = $sformatf("matches case band %0d", band);
      end
    end
    if (!quiet) begin
      $display("cycle %0d %s: beat %0d of band %0d (case band %0d) is wrong, and %s",
               cycle, name, beat, beat / BAND_BEATS, (beat / BAND_BEATS) % case_bands, found);
    end
  endfunction

  // Compare one transferred beat with the model
  function automatic void check_beat();
    longint index;
    longint offset;
    bit frame_start;
    logic [127:0] want;
    if (!aligned) begin
      error("beat before the engine realigned after a core reset");
      return;
    end
    if (beat_limit >= 0 && next_beat >= beat_limit) begin
      error($sformatf("extra beat %0d beyond the %0d expected", next_beat, beat_limit));
      next_beat++;
      return;
    end
    index = next_beat % (longint'(case_bands) * BAND_BEATS);
    offset = next_beat % BAND_BEATS;
    frame_start = (offset == 0) && ((next_beat / BAND_BEATS) % frame_bands == 0);
    want = expected[int'(index)];
    if (tdata[127:120] != 0) begin
      error($sformatf("beat %0d: bits 127:120 are %02h", next_beat, tdata[127:120]));
    end
    if (tlast != (offset == BAND_BEATS - 1)) begin
      error($sformatf("beat %0d: tlast %0b", next_beat, tlast));
    end
    if (tuser != frame_start) begin
      error($sformatf("beat %0d: tuser %0b", next_beat, tuser));
    end
    if (tdata[119:0] != want[119:0]) begin
      if (!mismatch_named) begin
        mismatch_named = 1;
        name_band(next_beat, tdata);
      end
      report_pixels(next_beat, want, tdata);
    end
    if (offset == 0 && next_beat / BAND_BEATS < LOG_BANDS) begin
      first_valid_cycle[next_beat / BAND_BEATS] = valid_since;
    end
    checked++;
    last_transfer_cycle = cycle;
    if (offset == BAND_BEATS - 1) begin
      $display("cycle %0d %s: band %0d checked, %0d beats so far", cycle, name, next_beat / BAND_BEATS, checked);
    end
    next_beat++;
  endfunction

  function automatic bit next_ready();
    if (ready_mode == READY_ALWAYS) begin
      return 1;
    end
    if (ready_mode == READY_NEVER) begin
      return 0;
    end
    if (episode == 0) begin
      int unsigned pick;
      pick = next_random() % 16;
      episode_ready = pick < 8;
      if (episode_ready) begin
        episode = 1 + int'(next_random() % 24);
      end else if (pick < 15) begin
        episode = 1 + int'(pick % 3);
      end else begin
        episode = 20 + int'(next_random() % 180);
      end
    end
    episode--;
    return episode_ready;
  endfunction

  // Forget the last test's settings and log
  function automatic void clear();
    ready_mode = READY_ALWAYS;
    episode = 0;
    checking = 1;
    beat_limit = -1;
    checked = 0;
    ignored = 0;
    last_transfer_cycle = -1;
    for (int i = 0; i < LOG_BANDS; i++) begin
      first_valid_cycle[i] = -1;
    end
  endfunction

  initial begin
    tready = 0;
    for (int i = 0; i < LOG_BANDS; i++) begin
      first_valid_cycle[i] = -1;
    end
    forever begin
      @(negedge clk);

      // Check the beat held from the last cycle
      if (!armed) begin
        pending = 0;
      end else if (!rst_n_before) begin
        if (tvalid) begin
          error("tvalid high in the cycle after rst_n was low");
        end
        aligned = 0;
        pending = 0;
      end else if (held_valid && !held_ready) begin
        if (!tvalid || tdata !== held_data || tlast !== held_last || tuser !== held_user) begin
          error("beat changed or withdrawn before it was taken");
        end
      end

      if (armed && tdata[127:120] != 0) begin
        error($sformatf("tdata bits 127:120 are %02h", tdata[127:120]));
      end

      if (tvalid && !pending) begin
        pending = 1;
        valid_since = cycle;
      end
      if (tvalid && tready && armed) begin
        pending = 0;
        if (checking) begin
          check_beat();
        end else begin
          ignored++;
        end
      end
      rst_n_before = rst_n;
      held_valid = tvalid;
      held_data = tdata;
      held_last = tlast;
      held_user = tuser;
      held_ready = tready;

      @(posedge drive_clk);
      tready = next_ready();
    end
  end

endmodule
