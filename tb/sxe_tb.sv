// SXE top-level testbench

`timescale 1ns / 1ps

module sxe_tb;

  import sxe_pkg::LANES;

  localparam int MAX_BANDS = 8;
  localparam int BAND_BEATS = 1024;
  localparam int FIELD_BEATS = 136;
  localparam int GROUPS = (256 + LANES - 1) / LANES;
  localparam longint WATCHDOG_CYCLES = 150000;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] FRAME_SIZE = 12'h004;
  localparam logic [11:0] FRACTION = 12'h008;
  localparam logic [11:0] THRESHOLD = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] BUILD = 12'h014;
  localparam logic [11:0] BAND_COUNT = 12'h020;
  localparam logic [11:0] STALL_COUNT = 12'h024;
  localparam logic [11:0] CONFLICT_COUNT = 12'h028;
  localparam logic [11:0] OCCLUDED_COUNT = 12'h02C;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DROPPED = -1;

  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER = 2;

  localparam logic [31:0] LOADING = 32'h1;
  localparam logic [31:0] PROCESSING = 32'h2;
  localparam logic [31:0] RESYNC = 32'h4;
  localparam logic [31:0] RUNNING = 32'h8;

  // Run options
  string test = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  real period_ns = 0.941;

  // Clocks and resets
  logic clk = 0;
  logic ctl_clk = 0;
  logic drive_clk = 0;
  logic rst_n = 0;
  logic ctl_rst_n = 0;
  longint cycle = 0;

  // Stream ports
  logic [127:0] s_axis_left_tdata;
  logic s_axis_left_tvalid;
  logic s_axis_left_tready;
  logic s_axis_left_tlast;
  logic s_axis_left_tuser;
  logic [127:0] s_axis_hist_tdata;
  logic s_axis_hist_tvalid;
  logic s_axis_hist_tready;
  logic s_axis_hist_tlast;
  logic s_axis_hist_tuser;
  logic [63:0] s_axis_field_tdata;
  logic s_axis_field_tvalid;
  logic s_axis_field_tready;
  logic s_axis_field_tlast;
  logic s_axis_field_tuser;
  logic [127:0] m_axis_left_tdata;
  logic m_axis_left_tvalid;
  logic m_axis_left_tready;
  logic m_axis_left_tlast;
  logic m_axis_left_tuser;
  logic [127:0] m_axis_right_tdata;
  logic m_axis_right_tvalid;
  logic m_axis_right_tready;
  logic m_axis_right_tlast;
  logic m_axis_right_tuser;

  // Register port
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 0;

  // Scan port
  logic scan_en = 0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  // Case contents
  logic [31:0] case_config [3 + 2 * MAX_BANDS];
  logic [31:0] case_counts [16];
  int case_bands;
  int frame_bands;
  int case_frames;

  int errors = 0;
  bit finished = 0;
  bit armed = 0;
  event never;

  sxe dut (
    .clk                 (clk),
    .ctl_clk             (ctl_clk),
    .rst_n               (rst_n),
    .ctl_rst_n           (ctl_rst_n),
    .s_axis_left_tdata   (s_axis_left_tdata),
    .s_axis_left_tvalid  (s_axis_left_tvalid),
    .s_axis_left_tready  (s_axis_left_tready),
    .s_axis_left_tlast   (s_axis_left_tlast),
    .s_axis_left_tuser   (s_axis_left_tuser),
    .s_axis_hist_tdata   (s_axis_hist_tdata),
    .s_axis_hist_tvalid  (s_axis_hist_tvalid),
    .s_axis_hist_tready  (s_axis_hist_tready),
    .s_axis_hist_tlast   (s_axis_hist_tlast),
    .s_axis_hist_tuser   (s_axis_hist_tuser),
    .s_axis_field_tdata  (s_axis_field_tdata),
    .s_axis_field_tvalid (s_axis_field_tvalid),
    .s_axis_field_tready (s_axis_field_tready),
    .s_axis_field_tlast  (s_axis_field_tlast),
    .s_axis_field_tuser  (s_axis_field_tuser),
    .m_axis_left_tdata   (m_axis_left_tdata),
    .m_axis_left_tvalid  (m_axis_left_tvalid),
    .m_axis_left_tready  (m_axis_left_tready),
    .m_axis_left_tlast   (m_axis_left_tlast),
    .m_axis_left_tuser   (m_axis_left_tuser),
    .m_axis_right_tdata  (m_axis_right_tdata),
    .m_axis_right_tvalid (m_axis_right_tvalid),
    .m_axis_right_tready (m_axis_right_tready),
    .m_axis_right_tlast  (m_axis_right_tlast),
    .m_axis_right_tuser  (m_axis_right_tuser),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  sxe_tb_source #(.WIDTH(128), .BAND_BEATS(BAND_BEATS), .MAX_BANDS(MAX_BANDS)) u_left_source (
    .clk       (clk),
    .drive_clk (drive_clk),
    .rst_n     (rst_n),
    .quiet     (finished),
    .cycle     (cycle),
    .tdata     (s_axis_left_tdata),
    .tvalid    (s_axis_left_tvalid),
    .tlast     (s_axis_left_tlast),
    .tuser     (s_axis_left_tuser),
    .tready    (s_axis_left_tready)
  );

  sxe_tb_source #(.WIDTH(128), .BAND_BEATS(BAND_BEATS), .MAX_BANDS(MAX_BANDS)) u_hist_source (
    .clk       (clk),
    .drive_clk (drive_clk),
    .rst_n     (rst_n),
    .quiet     (finished),
    .cycle     (cycle),
    .tdata     (s_axis_hist_tdata),
    .tvalid    (s_axis_hist_tvalid),
    .tlast     (s_axis_hist_tlast),
    .tuser     (s_axis_hist_tuser),
    .tready    (s_axis_hist_tready)
  );

  sxe_tb_source #(.WIDTH(64), .BAND_BEATS(FIELD_BEATS), .MAX_BANDS(MAX_BANDS)) u_field_source (
    .clk       (clk),
    .drive_clk (drive_clk),
    .rst_n     (rst_n),
    .quiet     (finished),
    .cycle     (cycle),
    .tdata     (s_axis_field_tdata),
    .tvalid    (s_axis_field_tvalid),
    .tlast     (s_axis_field_tlast),
    .tuser     (s_axis_field_tuser),
    .tready    (s_axis_field_tready)
  );

  sxe_tb_sink #(.MAX_BANDS(MAX_BANDS)) u_left_sink (
    .clk       (clk),
    .drive_clk (drive_clk),
    .rst_n     (rst_n),
    .armed     (armed),
    .quiet     (finished),
    .cycle     (cycle),
    .tdata     (m_axis_left_tdata),
    .tvalid    (m_axis_left_tvalid),
    .tlast     (m_axis_left_tlast),
    .tuser     (m_axis_left_tuser),
    .tready    (m_axis_left_tready)
  );

  sxe_tb_sink #(.MAX_BANDS(MAX_BANDS)) u_right_sink (
    .clk       (clk),
    .drive_clk (drive_clk),
    .rst_n     (rst_n),
    .armed     (armed),
    .quiet     (finished),
    .cycle     (cycle),
    .tdata     (m_axis_right_tdata),
    .tvalid    (m_axis_right_tvalid),
    .tlast     (m_axis_right_tlast),
    .tuser     (m_axis_right_tuser),
    .tready    (m_axis_right_tready)
  );

  // Generate clk, ctl_clk and the drive strobe
  // Inputs change a quarter period after the clk edge and outputs are sampled on the falling edge,
  // so no bench process races the design on an active edge.
  initial begin
    int period_ps;
    real step [4];
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clk period %0.3f ns", period_ns);
    end

    // Round each quarter to whole picoseconds so that the four add up to the period
    period_ps = int'(period_ns * 1000.0);
    for (int k = 0; k < 4; k++) begin
      step[k] = real'((period_ps * (k + 1) + 2) / 4 - (period_ps * k + 2) / 4) / 1000.0;
    end
    #(1.0);
    forever begin
      clk = 1;
      ctl_clk = !ctl_clk;
      #(step[0]);
      drive_clk = 1;
      #(step[1]);
      clk = 0;
      #(step[2]);
      drive_clk = 0;
      #(step[3]);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Wait for clk or ctl_clk slots
  task automatic next_drive();
    @(posedge drive_clk);
  endtask

  task automatic next_sample();
    @(negedge clk);
  endtask

  task automatic ctl_drive();
    do begin
      @(posedge drive_clk);
    end while (ctl_clk !== 1'b1);
  endtask

  task automatic ctl_sample();
    do begin
      @(negedge clk);
    end while (ctl_clk !== 1'b0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      next_drive();
    end
  endtask

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void error(string message);
    errors++;
    if (!finished) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int total_errors();
    return errors + u_left_source.errors + u_hist_source.errors + u_field_source.errors
           + u_left_sink.errors + u_right_sink.errors;
  endfunction

  task automatic finish_fail(string reason);
    if (finished) begin
      @(never);
    end
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH FAIL %s", reason);
    $finish;
    @(never);
  endtask

  task automatic finish_run();
    int count;
    count = total_errors();
    if (count > 0) begin
      finish_fail($sformatf("%0d errors in test %s", count, test));
    end
    if (finished) begin
      @(never);
    end
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Stop early on a long list of errors
  always @(negedge clk) begin
    if (!finished && total_errors() >= 40) begin
      finish_fail($sformatf("stopped after %0d errors in test %s", total_errors(), test));
    end
  end

  // Stop a hung test
  longint test_start = 0;
  longint watchdog_cycles = WATCHDOG_CYCLES;

  initial begin
    wait (cycle - test_start >= watchdog_cycles);
    finish_fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle - test_start));
  end

  // Check the register port's ready and response rules
  logic ctl_rst_n_before = 1;
  logic held_bvalid = 0;
  logic held_bready = 0;
  logic [1:0] held_bresp;
  logic held_rvalid = 0;
  logic held_rready = 0;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;

  initial begin
    forever begin
      ctl_sample();
      if (!armed) begin
        continue;
      end
      if (!ctl_rst_n && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        error("AXI4-Lite ready high while ctl_rst_n is low");
      end
      if (!ctl_rst_n_before) begin
        if (s_axil_bvalid || s_axil_rvalid) begin
          error("AXI4-Lite response valid after ctl_rst_n was low");
        end
      end else begin
        if (held_bvalid && !held_bready && (!s_axil_bvalid || s_axil_bresp !== held_bresp)) begin
          error("BVALID or BRESP changed before BREADY");
        end
        if (held_rvalid && !held_rready && (!s_axil_rvalid || s_axil_rresp !== held_rresp || s_axil_rdata !== held_rdata)) begin
          error("RVALID, RRESP or RDATA changed before RREADY");
        end
        if (s_axil_arvalid && s_axil_arready && s_axil_rvalid && !s_axil_rready) begin
          error("read accepted while a read response was waiting");
        end
        if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready && s_axil_bvalid && !s_axil_bready) begin
          error("write accepted while a write response was waiting");
        end
      end
      ctl_rst_n_before = ctl_rst_n;
      held_bvalid = s_axil_bvalid;
      held_bready = s_axil_bready;
      held_bresp = s_axil_bresp;
      held_rvalid = s_axil_rvalid;
      held_rready = s_axil_rready;
      held_rresp = s_axil_rresp;
      held_rdata = s_axil_rdata;
    end
  end

  // Register write with channel delays in ctl_clk cycles
  task automatic axil_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input int address_delay, input int data_delay, input int response_delay,
                                  output int response, input bit immediate = 0);
    bit address_done;
    bit data_done;
    int elapsed;
    address_done = 0;
    data_done = 0;
    response = DROPPED;
    elapsed = 0;
    if (!immediate) begin
      ctl_drive();
    end
    forever begin
      s_axil_awaddr = address;
      s_axil_awvalid = !address_done && elapsed >= address_delay;
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_wvalid = !data_done && elapsed >= data_delay;
      s_axil_bready = elapsed >= response_delay;
      ctl_sample();
      if (!ctl_rst_n) begin
        break;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        response = int'(s_axil_bresp);
        if (!address_done || !data_done) begin
          error($sformatf("write response for %03h before its address and data were taken", address));
        end
        break;
      end
      if (elapsed > 200) begin
        error($sformatf("register write to %03h got no response", address));
        break;
      end
      elapsed++;
      ctl_drive();
    end
    ctl_drive();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
  endtask

  task automatic axil_read_timed(input logic [11:0] address, input int response_delay,
                                 output logic [31:0] data, output int response, input bit immediate = 0);
    bit address_done;
    int elapsed;
    address_done = 0;
    response = DROPPED;
    data = '0;
    elapsed = 0;
    if (!immediate) begin
      ctl_drive();
    end
    forever begin
      s_axil_araddr = address;
      s_axil_arvalid = !address_done;
      s_axil_rready = elapsed >= response_delay;
      ctl_sample();
      if (!ctl_rst_n) begin
        break;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        address_done = 1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        response = int'(s_axil_rresp);
        if (!address_done) begin
          error($sformatf("read response for %03h before its address was taken", address));
        end
        break;
      end
      if (elapsed > 200) begin
        error($sformatf("register read of %03h got no response", address));
        break;
      end
      elapsed++;
      ctl_drive();
    end
    ctl_drive();
    s_axil_arvalid = 0;
    s_axil_rready = 0;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    int response;
    axil_write_timed(address, data, 4'hF, 0, 0, 0, response);
    if (response != OKAY) begin
      error($sformatf("write of %08h to %03h returned response %0d", data, address, response));
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int response;
    axil_read_timed(address, 0, data, response);
    if (response != OKAY) begin
      error($sformatf("read of %03h returned response %0d", address, response));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== want) begin
      error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, want));
    end
  endtask

  // Load a case into the sources and sinks
  task automatic load_case(string name);
    string folder;
    int fd;
    bit ok;
    folder = {case_root, "/", name};
    fd = $fopen({folder, "/config.hex"}, "r");
    if (fd == 0) begin
      finish_fail($sformatf("case file %s/config.hex is missing", folder));
    end
    $fclose(fd);
    fd = $fopen({folder, "/counts.hex"}, "r");
    if (fd == 0) begin
      finish_fail($sformatf("case file %s/counts.hex is missing", folder));
    end
    $fclose(fd);
    for (int i = 0; i < $size(case_config); i++) begin
      case_config[i] = 'x;
    end
    for (int i = 0; i < 16; i++) begin
      case_counts[i] = 'x;
    end
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/counts.hex"}, case_counts);
    if ($isunknown(case_config[2]) || $isunknown(case_counts[15])) begin
      finish_fail($sformatf("case %s: config.hex or counts.hex is short", name));
    end
    frame_bands = (case_config[0] == 0 ? 256 : int'(case_config[0])) * (case_config[1] == 0 ? 256 : int'(case_config[1]));
    case_frames = int'(case_config[2]);
    case_bands = frame_bands * case_frames;
    if (case_bands < 1 || case_bands > MAX_BANDS || $isunknown(case_config[2 + 2 * case_frames])) begin
      finish_fail($sformatf("case %s: %0d bands do not fit the bench", name, case_bands));
    end
    ok = 1;
    ok &= u_left_source.load({folder, "/left.hex"}, case_bands, frame_bands);
    ok &= u_hist_source.load({folder, "/hist.hex"}, case_bands, frame_bands);
    ok &= u_field_source.load({folder, "/field.hex"}, case_bands, frame_bands);
    ok &= u_left_sink.load({folder, "/out_left.hex"}, case_bands, frame_bands);
    ok &= u_right_sink.load({folder, "/out_right.hex"}, case_bands, frame_bands);
    if (!ok) begin
      finish_fail($sformatf("case %s is incomplete", name));
    end
    $display("case %s: %0d frames of %0d by %0d bands, LANES %0d", name, case_frames,
             int'(case_config[0]), int'(case_config[1]), LANES);
  endtask

  function automatic logic [31:0] frame_size_word();
    return {8'h00, case_config[1][7:0], 8'h00, case_config[0][7:0]};
  endfunction

  function automatic logic [31:0] expected_count(int index);
    return case_counts[(LANES - 3) * 4 + index];
  endfunction

  // Write the case's frame size and one frame's configuration, then ENABLE
  task automatic configure_frame(int frame, bit enable);
    axil_write(FRAME_SIZE, frame_size_word());
    axil_write(FRACTION, case_config[3 + 2 * frame]);
    axil_write(THRESHOLD, case_config[4 + 2 * frame]);
    if (enable) begin
      axil_write(CTRL, 32'h1);
    end
  endtask

  // Start the sources on the case from band 0
  task automatic start_sources(longint band_limit, bit wrap);
    u_left_source.band_limit = band_limit;
    u_hist_source.band_limit = band_limit;
    u_field_source.band_limit = band_limit;
    u_left_source.wrap = wrap;
    u_hist_source.wrap = wrap;
    u_field_source.wrap = wrap;
    restart_sources(SOURCE_CASE);
  endtask

  task automatic restart_sources(int mode);
    u_left_source.restart(mode, 0);
    u_hist_source.restart(mode, 0);
    u_field_source.restart(mode, 0);
  endtask

  function automatic longint inputs_taken();
    return u_left_source.accepted + u_hist_source.accepted + u_field_source.accepted;
  endfunction

  // Expect every beat up to an absolute beat count on both outputs
  task automatic expect_beats(longint beat_limit);
    u_left_sink.beat_limit = beat_limit;
    u_right_sink.beat_limit = beat_limit;
  endtask

  task automatic wait_outputs(longint beats, int timeout, string what);
    longint start;
    start = cycle;
    while (u_left_sink.next_beat < beats || u_right_sink.next_beat < beats) begin
      if (cycle - start > timeout) begin
        finish_fail($sformatf("%s: outputs stopped at left beat %0d, right beat %0d of %0d",
                              what, u_left_sink.next_beat, u_right_sink.next_beat, beats));
      end
      next_sample();
    end
  endtask

  task automatic wait_input_beats(longint left_beats, int timeout, string what);
    longint start;
    start = cycle;
    while (u_left_source.accepted < left_beats) begin
      if (cycle - start > timeout) begin
        finish_fail($sformatf("%s: left input stopped at beat %0d of %0d", what, u_left_source.accepted, left_beats));
      end
      next_sample();
    end
  endtask

  // Let the outputs settle and catch any extra beat
  task automatic drain(int cycles);
    wait_cycles(cycles);
  endtask

  task automatic check_counters(longint scale, bit exact_stalls, string what);
    logic [31:0] data;
    axil_read(BAND_COUNT, data);
    if (data !== scale * expected_count(0)) begin
      error($sformatf("%s: BAND_COUNT %0d, expected %0d", what, data, scale * expected_count(0)));
    end
    axil_read(STALL_COUNT, data);
    if (exact_stalls ? data !== scale * expected_count(1) : data < scale * expected_count(1)) begin
      error($sformatf("%s: STALL_COUNT %0d, expected %s%0d", what, data, exact_stalls ? "" : "at least ",
                      scale * expected_count(1)));
    end
    axil_read(CONFLICT_COUNT, data);
    if (data !== scale * expected_count(2)) begin
      error($sformatf("%s: CONFLICT_COUNT %0d, expected %0d", what, data, scale * expected_count(2)));
    end
    axil_read(OCCLUDED_COUNT, data);
    if (data !== scale * expected_count(3)) begin
      error($sformatf("%s: OCCLUDED_COUNT %0d, expected %0d", what, data, scale * expected_count(3)));
    end
    $display("cycle %0d: %s counters checked (bands %0d, stalls %0d, conflicts %0d, occluded %0d)", cycle, what,
             scale * expected_count(0), scale * expected_count(1), scale * expected_count(2), scale * expected_count(3));
  endtask

  task automatic check_counters_zero(string what);
    expect_register(BAND_COUNT, 0, what);
    expect_register(STALL_COUNT, 0, what);
    expect_register(CONFLICT_COUNT, 0, what);
    expect_register(OCCLUDED_COUNT, 0, what);
  endtask

  task automatic check_defaults(string what);
    expect_register(CTRL, 32'h0000_0000, what);
    expect_register(FRAME_SIZE, 32'h00A0_000A, what);
    expect_register(FRACTION, 32'h0000_0000, what);
    expect_register(THRESHOLD, 32'h0000_0040, what);
    expect_register(BUILD, LANES, what);
  endtask

  // Frame that the inputs realign on
  longint realign_frame = 0;

  // Choose the frame again at a core reset
  // The frame stays while some inputs, but not all three, have taken its first beat, because
  // those inputs hold that beat until the others take theirs.
  function automatic void choose_realign_frame();
    bit some_taken;
    bit all_taken;
    some_taken = latest_starts() > realign_frame;
    all_taken = earliest_starts() > realign_frame;
    if (!some_taken || all_taken) begin
      realign_frame = latest_starts();
    end
  endfunction

  // Hold rst_n low for a number of clk cycles
  task automatic core_reset(int cycles);
    next_drive();
    rst_n = 0;
    wait_cycles(cycles);
    rst_n = 1;
    choose_realign_frame();
  endtask

  // Hold ctl_rst_n low for a number of ctl_clk cycles
  task automatic ctl_reset(int cycles);
    ctl_drive();
    ctl_rst_n = 0;
    repeat (cycles) begin
      ctl_drive();
    end
    ctl_rst_n = 1;
  endtask

  // Power-on reset at the minimum lengths
  task automatic reset_all();
    rst_n = 0;
    ctl_rst_n = 0;
    repeat (4) begin
      ctl_drive();
    end
    while (cycle < 8) begin
      next_drive();
    end
    armed = 1;
    ctl_drive();
    rst_n = 1;
    ctl_rst_n = 1;
    wait_cycles(2);
    u_left_sink.align(0);
    u_right_sink.align(0);
    $display("cycle %0d: resets released", cycle);
  endtask

  // Stop the sources and reset the block and the bench for the next test of a run
  task automatic restart_bench();
    ctl_drive();
    rst_n = 0;
    ctl_rst_n = 0;
    restart_sources(SOURCE_OFF);
    repeat (4) begin
      ctl_drive();
    end
    rst_n = 1;
    ctl_rst_n = 1;
    u_left_source.clear();
    u_hist_source.clear();
    u_field_source.clear();
    u_left_sink.clear();
    u_right_sink.clear();
    realign_frame = 0;
    wait_cycles(2);
    u_left_sink.align(0);
    u_right_sink.align(0);
    $display("cycle %0d: resets released", cycle);
  endtask

  // Run one case at full load and check outputs and counters
  task automatic run_case(string name, bit exact_stalls, int timeout);
    load_case(name);
    configure_frame(0, 1);
    expect_beats(longint'(case_bands) * BAND_BEATS);
    start_sources(case_bands, 0);
    wait_outputs(longint'(case_bands) * BAND_BEATS, timeout, name);
    drain(200);
    check_counters(1, exact_stalls, name);
  endtask

  // Workload at full load, with throughput and latency
  task automatic test_workload();
    longint first_input;
    longint last_output;
    real pixels_per_cycle;
    load_case("workload");
    configure_frame(0, 1);
    expect_beats(longint'(case_bands) * BAND_BEATS);
    start_sources(case_bands, 0);
    wait_outputs(longint'(case_bands) * BAND_BEATS, 20000, "workload");

    // Measure throughput from the first input beat to the last output beat
    first_input = u_left_source.first_accept_cycle[0];
    if (u_hist_source.first_accept_cycle[0] < first_input) begin
      first_input = u_hist_source.first_accept_cycle[0];
    end
    if (u_field_source.first_accept_cycle[0] < first_input) begin
      first_input = u_field_source.first_accept_cycle[0];
    end
    last_output = u_left_sink.last_transfer_cycle;
    if (u_right_sink.last_transfer_cycle > last_output) begin
      last_output = u_right_sink.last_transfer_cycle;
    end
    pixels_per_cycle = real'(2 * case_bands * 4096) / real'(last_output - first_input + 1);
    $display("workload: %0d output pixels in %0d cycles", 2 * case_bands * 4096, last_output - first_input + 1);
    $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle);
    if (pixels_per_cycle < 1.6) begin
      error($sformatf("throughput %0.4f pixels a cycle is below 1.6", pixels_per_cycle));
    end

    // Check the latency of every band's first output beat
    for (int band = 0; band < case_bands; band++) begin
      longint last_input;
      longint field_done;
      longint first_output;
      last_input = u_left_source.last_accept_cycle[band];
      if (u_hist_source.last_accept_cycle[band] > last_input) begin
        last_input = u_hist_source.last_accept_cycle[band];
      end
      field_done = u_field_source.last_accept_cycle[band];
      first_output = u_left_sink.first_valid_cycle[band];
      if (u_right_sink.first_valid_cycle[band] < first_output) begin
        first_output = u_right_sink.first_valid_cycle[band];
      end
      $display("band %0d: last input beat cycle %0d, field done %0d, first output valid %0d (left %0d, right %0d), latency %0d",
               band, last_input, field_done, first_output, u_left_sink.first_valid_cycle[band],
               u_right_sink.first_valid_cycle[band], first_output - last_input);
      if (field_done + 8 > last_input) begin
        $display("band %0d: field tiles finished late, latency not checked", band);
      end else if (first_output - last_input > 22) begin
        error($sformatf("band %0d: first output beat %0d cycles after the last input beat, limit 22",
                        band, first_output - last_input));
      end
    end

    drain(200);
    check_counters(1, 1, "workload");
  endtask

  // Configured engine with no input
  task automatic test_idle();
    logic [31:0] data;
    load_case("workload");
    configure_frame(0, 1);
    expect_beats(0);
    for (int step = 0; step < 6; step++) begin
      wait_cycles(500);
      axil_read(STATUS, data);
      if (data !== (LOADING | RESYNC | RUNNING)) begin
        error($sformatf("idle: STATUS %08h, expected %08h", data, LOADING | RESYNC | RUNNING));
      end
      check_counters_zero("idle");
      $display("cycle %0d: idle, STATUS %08h", cycle, data);
    end
    if (u_left_sink.checked + u_right_sink.checked != 0) begin
      error("idle: output beats appeared with no input");
    end
  endtask

  // Workload with bands offered at half the full-load rate
  task automatic test_partial();
    longint interval;
    load_case("workload");
    configure_frame(0, 1);
    expect_beats(longint'(case_bands) * BAND_BEATS);
    interval = 2 * (BAND_BEATS + 32 * GROUPS);
    u_left_source.release_interval = interval;
    u_hist_source.release_interval = interval;
    u_field_source.release_interval = interval;
    u_left_source.release_start = cycle + 4;
    u_hist_source.release_start = cycle + 4;
    u_field_source.release_start = cycle + 4;
    $display("partial: one band offered every %0d cycles", interval);
    start_sources(case_bands, 0);
    wait_outputs(longint'(case_bands) * BAND_BEATS, case_bands * interval + 10000, "partial");
    drain(200);
    check_counters(1, 1, "partial");
  endtask

  // Random output backpressure
  task automatic test_backpressure();
    u_left_sink.random_state = 32'h9E37_79B9 ^ seed;
    u_right_sink.random_state = 32'h7F4A_7C15 ^ (seed * 3);
    set_sink_ready(READY_RANDOM);
    run_case("conflicts", 0, 40000);
  endtask

  // Register access
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] mask [4];
    logic [11:0] rw_address [4];
    logic [11:0] read_only [6];
    logic [11:0] unmapped [6];
    logic [31:0] counters_before [4];
    logic [31:0] last_seen [4];
    logic [31:0] status_seen;
    int response;

    rw_address = '{CTRL, FRAME_SIZE, FRACTION, THRESHOLD};
    mask = '{32'h0000_0001, 32'h00FF_00FF, 32'h0000_00FF, 32'h0000_03FF};
    read_only = '{STATUS, BUILD, BAND_COUNT, STALL_COUNT, CONFLICT_COUNT, OCCLUDED_COUNT};
    unmapped = '{12'h018, 12'h01C, 12'h030, 12'h040, 12'h400, 12'hFFC};

    // Check reset values
    check_defaults("reset value");
    expect_register(STATUS, RESYNC, "STATUS after reset");
    check_counters_zero("counter reset value");
    $display("cycle %0d: reset values checked", cycle);

    // Write every RW register byte by byte
    for (int r = 1; r < 4; r++) begin
      for (int strobe = 0; strobe < 16; strobe++) begin
        logic [31:0] old_value;
        logic [31:0] pattern;
        logic [31:0] merged;
        axil_read(rw_address[r], old_value);
        pattern = next_random();
        axil_write_timed(rw_address[r], pattern, strobe[3:0], strobe % 3, (strobe / 3) % 3, strobe % 2, response);
        if (response != OKAY) begin
          error($sformatf("write to %03h with WSTRB %0h returned %0d", rw_address[r], strobe, response));
        end
        merged = old_value;
        for (int b = 0; b < 4; b++) begin
          if (strobe[b]) begin
            merged[8 * b +: 8] = pattern[8 * b +: 8];
          end
        end
        merged &= mask[r];
        axil_read_timed(rw_address[r], strobe % 4, data, response);
        if (response != OKAY || data !== merged) begin
          error($sformatf("register %03h after WSTRB %0h write of %08h: read %08h response %0d, expected %08h",
                          rw_address[r], strobe, pattern, data, response, merged));
        end
      end
    end

    // Toggle ENABLE with and without its byte
    axil_write(FRAME_SIZE, 32'h00A0_000A);
    axil_write_timed(CTRL, 32'hFFFF_FFFE, 4'hF, 0, 0, 0, response);
    expect_register(CTRL, 32'h0, "CTRL after writing zero to ENABLE");
    axil_write_timed(CTRL, 32'hFFFF_FFFF, 4'hE, 0, 0, 0, response);
    expect_register(CTRL, 32'h0, "CTRL after a write without byte 0");
    $display("cycle %0d: byte strobes checked", cycle);

    // Check SLVERR on unmapped addresses
    for (int a = 0; a < 6; a++) begin
      axil_read_timed(unmapped[a], 0, data, response);
      if (response != SLVERR || data !== 0) begin
        error($sformatf("read of unmapped %03h: response %0d data %08h, expected SLVERR and 0", unmapped[a], response, data));
      end
      axil_write_timed(unmapped[a], 32'hFFFF_FFFF, 4'hF, 0, 0, 0, response);
      if (response != SLVERR) begin
        error($sformatf("write to unmapped %03h: response %0d, expected SLVERR", unmapped[a], response));
      end
    end
    $display("cycle %0d: unmapped accesses checked", cycle);

    // Write and read one register in the same cycle
    begin
      bit same_cycle;
      same_cycle = 0;
      for (int attempt = 0; attempt < 4 && !same_cycle; attempt++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] read_value;
        bit write_taken;
        bit read_taken;
        longint write_cycle;
        longint read_cycle;
        axil_read(FRACTION, old_value);
        new_value = old_value ^ 32'h0000_005A;
        write_taken = 0;
        read_taken = 0;
        ctl_drive();
        s_axil_awaddr = FRACTION;
        s_axil_awvalid = 1;
        s_axil_wdata = new_value;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1;
        s_axil_araddr = FRACTION;
        s_axil_arvalid = 1;
        s_axil_bready = 1;
        s_axil_rready = 1;
        for (int wait_count = 0; wait_count < 100 && !(write_taken && read_taken); wait_count++) begin
          ctl_sample();
          if (!write_taken && s_axil_awready && s_axil_wready) begin
            write_taken = 1;
            write_cycle = cycle;
          end
          if (!read_taken && s_axil_arready) begin
            read_taken = 1;
            read_cycle = cycle;
          end
          ctl_drive();
          if (write_taken) begin
            s_axil_awvalid = 0;
            s_axil_wvalid = 0;
          end
          if (read_taken) begin
            s_axil_arvalid = 0;
          end
        end
        for (int wait_count = 0; wait_count < 100 && (s_axil_bready || s_axil_rready); wait_count++) begin
          bit write_done;
          bit read_done;
          ctl_sample();
          write_done = s_axil_bvalid && s_axil_bready;
          read_done = s_axil_rvalid && s_axil_rready;
          if (write_done && s_axil_bresp != OKAY) begin
            error("same-cycle write returned an error");
          end
          if (read_done) begin
            read_value = s_axil_rdata;
          end
          ctl_drive();
          if (write_done) begin
            s_axil_bready = 0;
          end
          if (read_done) begin
            s_axil_rready = 0;
          end
        end
        if (s_axil_bready || s_axil_rready) begin
          error("same-cycle write and read did not complete");
          s_axil_bready = 0;
          s_axil_rready = 0;
        end
        if (write_taken && read_taken && write_cycle == read_cycle) begin
          same_cycle = 1;
          if (read_value !== (old_value & 32'hFF)) begin
            error($sformatf("read accepted with a write returned %08h, expected the old value %08h", read_value, old_value));
          end
          expect_register(FRACTION, new_value & 32'hFF, "FRACTION after the same-cycle write");
          $display("cycle %0d: write and read accepted together, read returned the old value", cycle);
        end
      end
      if (!same_cycle) begin
        error("a write and a read were never accepted in the same cycle");
      end
    end

    // Offer a second read and a second write while the first responses wait
    begin
      logic [31:0] read_values [2];
      logic [31:0] frame_size_value;
      logic [31:0] threshold_value;
      int reads_done;
      int writes_done;
      bit first_taken;
      axil_read(FRAME_SIZE, frame_size_value);
      axil_read(THRESHOLD, threshold_value);
      reads_done = 0;
      first_taken = 0;
      ctl_drive();
      s_axil_araddr = FRAME_SIZE;
      s_axil_arvalid = 1;
      s_axil_rready = 0;
      for (int step = 0; step < 60 && reads_done < 2; step++) begin
        bit address_taken;
        bit response_taken;
        ctl_sample();
        address_taken = s_axil_arvalid && s_axil_arready;
        response_taken = s_axil_rvalid && s_axil_rready;
        if (response_taken) begin
          read_values[reads_done] = s_axil_rdata;
          reads_done++;
        end
        ctl_drive();
        if (address_taken) begin
          if (!first_taken) begin
            first_taken = 1;
            s_axil_araddr = THRESHOLD;
          end else begin
            s_axil_arvalid = 0;
          end
        end
        s_axil_rready = step >= 8;
      end
      s_axil_arvalid = 0;
      s_axil_rready = 0;
      if (reads_done != 2 || read_values[0] !== frame_size_value || read_values[1] !== threshold_value) begin
        error($sformatf("two reads behind a held response returned %0d values %08h %08h, expected %08h %08h",
                        reads_done, read_values[0], read_values[1], frame_size_value, threshold_value));
      end
      writes_done = 0;
      first_taken = 0;
      ctl_drive();
      s_axil_awaddr = FRACTION;
      s_axil_wdata = 32'h0000_0033;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1;
      s_axil_wvalid = 1;
      s_axil_bready = 0;
      for (int step = 0; step < 60 && writes_done < 2; step++) begin
        bit write_taken;
        bit response_taken;
        ctl_sample();
        write_taken = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
        response_taken = s_axil_bvalid && s_axil_bready;
        if (response_taken) begin
          writes_done++;
        end
        ctl_drive();
        if (write_taken) begin
          if (!first_taken) begin
            first_taken = 1;
            s_axil_awaddr = THRESHOLD;
            s_axil_wdata = 32'h0000_0155;
          end else begin
            s_axil_awvalid = 0;
            s_axil_wvalid = 0;
          end
        end
        s_axil_bready = step >= 8;
      end
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
      s_axil_bready = 0;
      if (writes_done != 2) begin
        error($sformatf("two writes behind a held response got %0d responses", writes_done));
      end
      expect_register(FRACTION, 32'h33, "FRACTION after the first of two writes");
      expect_register(THRESHOLD, 32'h155, "THRESHOLD after the second of two writes");
      $display("cycle %0d: second read and write held behind waiting responses", cycle);
    end

    // Check BUILD
    expect_register(BUILD, LANES, "BUILD");

    // Run the directed case and read the counters while they change
    load_case("directed");
    configure_frame(0, 1);
    expect_beats(longint'(case_bands) * BAND_BEATS);
    start_sources(case_bands, 0);
    for (int k = 0; k < 4; k++) begin
      last_seen[k] = 0;
    end
    status_seen = 0;
    while (u_left_sink.next_beat < case_bands * BAND_BEATS || u_right_sink.next_beat < case_bands * BAND_BEATS) begin
      axil_read(STATUS, data);
      status_seen |= data;
      if ((data & RUNNING) == 0 || (data & (LOADING | PROCESSING)) == (LOADING | PROCESSING) || data > 15) begin
        error($sformatf("STATUS %08h while the case runs", data));
      end
      for (int k = 0; k < 4; k++) begin
        axil_read(BAND_COUNT + 12'(4 * k), data);
        if (data < last_seen[k] || data > expected_count(k)) begin
          error($sformatf("counter %03h read %0d while running, after %0d, final %0d",
                          BAND_COUNT + 12'(4 * k), data, last_seen[k], expected_count(k)));
        end
        last_seen[k] = data;
      end
      if (cycle > 60000) begin
        finish_fail("registers: directed case did not finish");
      end
    end
    if ((status_seen & (LOADING | PROCESSING)) != (LOADING | PROCESSING)) begin
      error($sformatf("STATUS never showed both LOADING and PROCESSING (bits seen %08h)", status_seen));
    end
    $display("cycle %0d: counters read while running, last stall count %0d", cycle, last_seen[1]);
    drain(200);
    check_counters(1, 1, "directed case");

    // Check SLVERR on writes to read-only registers
    for (int k = 0; k < 4; k++) begin
      axil_read(BAND_COUNT + 12'(4 * k), counters_before[k]);
    end
    for (int a = 0; a < 6; a++) begin
      axil_write_timed(read_only[a], 32'hFFFF_FFFF, 4'hF, 0, 0, 0, response);
      if (response != SLVERR) begin
        error($sformatf("write to read-only %03h: response %0d, expected SLVERR", read_only[a], response));
      end
    end
    for (int k = 0; k < 4; k++) begin
      expect_register(BAND_COUNT + 12'(4 * k), counters_before[k], "counter after a write to it");
    end
    expect_register(BUILD, LANES, "BUILD after a write to it");
    expect_register(CTRL, 32'h1, "CTRL after read-only writes");
    expect_register(FRAME_SIZE, frame_size_word(), "FRAME_SIZE after read-only writes");
    $display("cycle %0d: read-only writes checked", cycle);
  endtask

  task automatic test_edges();
    run_case("edges", 1, 30000);
  endtask

  task automatic test_directed();
    run_case("directed", 1, 20000);
  endtask

  task automatic test_conflicts();
    run_case("conflicts", 1, 30000);
  endtask

  // Write one frame's FRACTION and THRESHOLD
  task automatic write_frame_values(int frame);
    axil_write(FRACTION, case_config[3 + 2 * frame]);
    axil_write(THRESHOLD, case_config[4 + 2 * frame]);
  endtask

  // Wait until the left input takes the first beat of an absolute frame
  task automatic wait_frame_start(longint frame, int timeout);
    longint start;
    start = cycle;
    while (u_left_source.last_tuser_beat < frame * frame_bands * BAND_BEATS) begin
      if (cycle - start > timeout) begin
        finish_fail($sformatf("frame %0d never started", frame));
      end
      next_sample();
    end
  endtask

  // Point both outputs at the frame where the sources realign
  task automatic realign_outputs();
    longint beat;
    beat = realign_frame * frame_bands * BAND_BEATS;
    wait_cycles(2);
    u_left_sink.align(beat);
    u_right_sink.align(beat);
    $display("cycle %0d: outputs expected from beat %0d (frame %0d)", cycle, beat, beat / (frame_bands * BAND_BEATS));
  endtask

  task automatic set_sink_ready(int ready_mode);
    u_left_sink.ready_mode = ready_mode;
    u_right_sink.ready_mode = ready_mode;
  endtask

  // Core reset alone, during load and during processing
  task automatic test_reset_core();
    logic [31:0] data;
    load_case("frames");
    configure_frame(0, 1);
    expect_beats(5 * BAND_BEATS);
    start_sources(1000, 1);
    wait_frame_start(0, 2000);
    write_frame_values(1);

    // Reset in the middle of frame 0's load
    wait_input_beats(500, 4000, "reset_core load");
    $display("cycle %0d: rst_n asserted during the load, left beat %0d", cycle, u_left_source.next_beat);
    core_reset(8);
    realign_outputs();
    axil_read(STATUS, data);
    if ((data & RESYNC) == 0) begin
      error($sformatf("STATUS %08h without RESYNC while the left input discards the rest of frame 0", data));
    end
    expect_register(CTRL, 32'h1, "CTRL after the core reset");
    expect_register(FRAME_SIZE, frame_size_word(), "FRAME_SIZE after the core reset");
    expect_register(FRACTION, case_config[5], "FRACTION after the core reset");
    expect_register(THRESHOLD, case_config[6], "THRESHOLD after the core reset");
    check_counters_zero("counters after the core reset");

    // Frame 1 runs from the realigned sources
    wait_frame_start(1, 4000);
    write_frame_values(2);
    wait_outputs(2 * BAND_BEATS, 8000, "reset_core frame 1");
    expect_register(BAND_COUNT, 1, "BAND_COUNT after frame 1");

    // Reset while frame 2 is processed, with an output beat held
    wait_frame_start(2, 4000);
    write_frame_values(0);
    while (u_left_sink.next_beat < 2 * BAND_BEATS + 200) begin
      next_sample();
    end
    set_sink_ready(READY_NEVER);
    wait_cycles(20);
    $display("cycle %0d: rst_n asserted during processing, output beat %0d", cycle, u_left_sink.next_beat);
    core_reset(8);
    set_sink_ready(READY_ALWAYS);
    realign_outputs();
    check_counters_zero("counters after the second core reset");

    // Frames 0 and 1 again
    wait_frame_start(3, 4000);
    write_frame_values(1);
    wait_outputs(5 * BAND_BEATS, 12000, "reset_core frames after the reset");
    expect_register(BAND_COUNT, 2, "BAND_COUNT after two frames");

    // Read STATUS and the counters while rst_n is low
    next_drive();
    rst_n = 0;
    expect_register(STATUS, 0, "STATUS while rst_n is low");
    check_counters_zero("counters while rst_n is low");
    next_drive();
    rst_n = 1;
  endtask

  // Register reset alone while a frame is in flight
  task automatic test_reset_ctl();
    logic [31:0] data;
    int response;
    load_case("conflicts");
    configure_frame(0, 1);
    expect_beats(2 * case_bands * BAND_BEATS);
    start_sources(1000, 1);
    wait_input_beats(BAND_BEATS + 300, 8000, "reset_ctl");
    $display("cycle %0d: ctl_rst_n asserted while band 1 loads", cycle);
    ctl_reset(4);

    // Read in the first ctl_clk cycle after the reset
    axil_read_timed(CTRL, 0, data, response, 1);
    if (response != OKAY || data !== 0) begin
      error($sformatf("first read after ctl_rst_n: response %0d data %08h", response, data));
    end
    check_defaults("register after ctl_rst_n");
    axil_read(STATUS, data);
    if ((data & RUNNING) == 0) begin
      error($sformatf("STATUS %08h: RUNNING clear while the frame is in flight", data));
    end

    // The frame in flight completes with its working copy
    wait_outputs(case_bands * BAND_BEATS, 20000, "reset_ctl frame in flight");
    wait_cycles(1000);
    if (u_left_source.accepted != case_bands * BAND_BEATS || u_hist_source.accepted != case_bands * BAND_BEATS ||
        u_field_source.accepted != case_bands * FIELD_BEATS) begin
      error($sformatf("engine took input with ENABLE clear: left %0d, history %0d, field %0d beats",
                      u_left_source.accepted, u_hist_source.accepted, u_field_source.accepted));
    end
    expect_register(STATUS, 0, "STATUS while waiting with ENABLE clear");
    if (u_left_sink.next_beat != case_bands * BAND_BEATS) begin
      error("output beats appeared while waiting with ENABLE clear");
    end
    $display("cycle %0d: engine waits at the frame boundary", cycle);

    // Enable again and run the frame once more
    configure_frame(0, 1);
    wait_outputs(2 * case_bands * BAND_BEATS, 20000, "reset_ctl second frame");
    drain(200);
    check_counters(2, 1, "after two frames");
  endtask

  // Both resets from a random state, at every phase of a register transfer
  task automatic both_resets(int rst_offset);
    // Assert ctl_rst_n after a ctl_clk edge and rst_n one clk cycle before, with or after it
    if (rst_offset < 0) begin
      do begin
        next_drive();
      end while (ctl_clk !== 1'b0);
      rst_n = 0;
      ctl_drive();
      ctl_rst_n = 0;
    end else begin
      ctl_drive();
      ctl_rst_n = 0;
      if (rst_offset > 0) begin
        next_drive();
      end
      rst_n = 0;
    end
    fork
      begin
        wait_cycles(3);
        armed = 1;
        wait_cycles(rst_offset < 0 ? 4 : 5);
        rst_n = 1;
      end
      begin
        repeat (4) begin
          ctl_drive();
        end
        ctl_rst_n = 1;
      end
    join
  endtask

  task automatic random_traffic(int cycles);
    u_left_sink.checking = 0;
    u_right_sink.checking = 0;
    set_sink_ready(READY_RANDOM);
    u_left_source.valid_percent = 50 + int'(next_random() % 50);
    u_hist_source.valid_percent = 50 + int'(next_random() % 50);
    u_field_source.valid_percent = 50 + int'(next_random() % 50);
    restart_sources(SOURCE_RANDOM);
    axil_write(FRAME_SIZE, {8'h00, 8'(1 + next_random() % 2), 8'h00, 8'(1 + next_random() % 2)});
    axil_write(FRACTION, next_random());
    axil_write(THRESHOLD, next_random());
    axil_write(CTRL, 32'h1);
    wait_cycles(cycles);
  endtask

  task automatic check_after_reset(string what);
    u_left_sink.checking = 1;
    u_right_sink.checking = 1;
    check_defaults(what);
    expect_register(STATUS, RESYNC, what);
    check_counters_zero(what);
  endtask

  task automatic test_reset_both();
    int response;
    logic [31:0] data;
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    u_left_source.random_state ^= 32'(seed);
    u_hist_source.random_state ^= 32'(seed) << 8;
    u_field_source.random_state ^= 32'(seed) << 16;
    u_left_sink.random_state ^= 32'(seed) << 4;
    u_right_sink.random_state ^= 32'(seed) << 12;

    // Random inputs before the first reset
    u_left_sink.checking = 0;
    u_right_sink.checking = 0;
    set_sink_ready(READY_RANDOM);
    restart_sources(SOURCE_RANDOM);
    s_axil_awvalid = 1;
    s_axil_awaddr = 12'(next_random());
    s_axil_wvalid = 1;
    s_axil_wdata = next_random();
    s_axil_wstrb = 4'(next_random());
    s_axil_arvalid = 1;
    s_axil_araddr = 12'(next_random());
    s_axil_bready = 1;
    s_axil_rready = 1;
    wait_cycles(16);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    both_resets(0);
    check_after_reset("after the first reset");

    // Reset at each phase of a register write or read, in both clk phases
    // Stages: no access, write offered in the reset cycle, write taken on the edge before the reset,
    // write response waiting, read response waiting.
    for (int variant = 0; variant < 15; variant++) begin
      int rst_offset;
      int stage;
      rst_offset = variant % 3 - 1;
      stage = variant / 3;
      random_traffic(100 + int'(next_random() % 400));
      $display("cycle %0d: both resets, rst_n offset %0d, register access stage %0d", cycle, rst_offset, stage);
      fork
        begin
          if (stage >= 1 && stage <= 3) begin
            axil_write_timed(THRESHOLD, next_random(), 4'hF, 0, 0, 1000, response);
          end else if (stage == 4) begin
            axil_read_timed(BAND_COUNT, 1000, data, response);
          end
        end
        begin
          repeat (stage >= 3 ? 2 : stage == 2 ? 1 : 0) begin
            ctl_drive();
          end
          restart_sources(SOURCE_OFF);
          both_resets(rst_offset);
        end
      join
      if (stage > 0 && response != DROPPED) begin
        error($sformatf("register access answered across ctl_rst_n (response %0d)", response));
      end
      wait_cycles(2);
      check_after_reset($sformatf("after reset variant %0d", variant));
    end

    // A normal frame after the last reset
    load_case("frames");
    u_left_sink.align(0);
    u_right_sink.align(0);
    set_sink_ready(READY_ALWAYS);
    configure_frame(0, 1);
    expect_beats(BAND_BEATS);
    start_sources(1, 0);
    wait_outputs(BAND_BEATS, 8000, "reset_both frame");
    drain(200);
    expect_register(BAND_COUNT, 1, "BAND_COUNT after the frame");
  endtask

  // Run the loaded case's bands in frames of another size
  task automatic set_frame_bands(int bands);
    frame_bands = bands;
    u_left_source.frame_bands = bands;
    u_hist_source.frame_bands = bands;
    u_field_source.frame_bands = bands;
    u_left_sink.frame_bands = bands;
    u_right_sink.frame_bands = bands;
  endtask

  // Point both outputs at the first beat of an absolute band
  task automatic expect_outputs_from(longint band);
    if (band != realign_frame * frame_bands) begin
      error($sformatf("outputs expected from band %0d, but frame starts taken %s give frame %0d (band %0d)", band,
                      starts_text(), realign_frame, realign_frame * frame_bands));
    end
    wait_cycles(2);
    u_left_sink.align(band * BAND_BEATS);
    u_right_sink.align(band * BAND_BEATS);
    $display("cycle %0d: outputs expected from band %0d", cycle, band);
  endtask

  task automatic wait_field_beats(longint field_beats, int timeout, string what);
    longint start;
    start = cycle;
    while (u_field_source.accepted < field_beats) begin
      if (cycle - start > timeout) begin
        finish_fail($sformatf("%s: field input stopped at beat %0d of %0d", what, u_field_source.accepted, field_beats));
      end
      next_sample();
    end
  endtask

  // Assert rst_n and ctl_rst_n on one edge, each for its minimum length
  task automatic reset_together();
    ctl_drive();
    rst_n = 0;
    ctl_rst_n = 0;
    repeat (4) begin
      ctl_drive();
    end
    rst_n = 1;
    ctl_rst_n = 1;

    // Both resets clear the counts, so every input starts on its next frame start. That is one frame
    // only while the inputs are in one frame, as reset_hold arranges.
    realign_frame = latest_starts();
  endtask

  // Watch the inputs while ENABLE is clear after a reset
  task automatic wait_disabled(int cycles, string what);
    longint left_taken;
    longint hist_taken;
    longint field_taken;
    logic [31:0] data;
    logic [31:0] first_status;
    bit offered [3];
    bit ready_seen;
    bit watching;
    int reads;
    int wrong_reads;
    int errors_before;
    errors_before = errors;
    left_taken = u_left_source.accepted;
    hist_taken = u_hist_source.accepted;
    field_taken = u_field_source.accepted;
    ready_seen = 0;
    offered = '{0, 0, 0};
    watching = 1;
    reads = 0;
    wrong_reads = 0;
    $display("cycle %0d: %s: ENABLE clear, inputs watched for %0d cycles", cycle, what, cycles);

    // Sample the handshakes every cycle and read STATUS meanwhile
    fork
      begin
        repeat (cycles) begin
          next_sample();
          if (!ready_seen && (s_axis_left_tready || s_axis_hist_tready || s_axis_field_tready)) begin
            ready_seen = 1;
            error($sformatf("%s: input ready with ENABLE clear (left %0b, history %0b, field %0b)", what,
                            s_axis_left_tready, s_axis_hist_tready, s_axis_field_tready));
          end
          offered[0] |= s_axis_left_tvalid;
          offered[1] |= s_axis_hist_tvalid;
          offered[2] |= s_axis_field_tvalid;
        end
        watching = 0;
      end
      begin
        while (watching) begin
          axil_read(STATUS, data);
          reads++;
          if (data !== RESYNC) begin
            if (wrong_reads == 0) begin
              first_status = data;
            end
            wrong_reads++;
          end
        end
      end
    join

    // Check what the window saw
    if (wrong_reads > 0) begin
      error($sformatf("%s: STATUS read %08h in %0d of %0d reads with ENABLE clear, expected RESYNC alone (%08h)", what,
                      first_status, wrong_reads, reads, RESYNC));
    end
    for (int k = 0; k < 3; k++) begin
      if (!offered[k]) begin
        error($sformatf("%s: the %s source offered no beat, so the window shows nothing", what, source_name(k)));
      end
    end
    if (u_left_source.accepted != left_taken || u_hist_source.accepted != hist_taken
        || u_field_source.accepted != field_taken) begin
      error($sformatf("%s: inputs took beats with ENABLE clear (left %0d to %0d, history %0d to %0d, field %0d to %0d)", what,
                      left_taken, u_left_source.accepted, hist_taken, u_hist_source.accepted,
                      field_taken, u_field_source.accepted));
    end
    if (errors == errors_before) begin
      $display("cycle %0d: %s: no input ready or taken in %0d cycles while all three sources offered, STATUS RESYNC in %0d reads (left %0d, history %0d, field %0d beats taken)",
               cycle, what, cycles, reads, left_taken, hist_taken, field_taken);
    end
  endtask

  // Core reset while the field input is one band behind the frame inputs, then
  // while the left input alone is one band ahead
  task automatic test_reset_behind();
    longint band_two;
    longint band_six;
    load_case("frames");
    configure_frame(0, 1);
    expect_beats(9 * BAND_BEATS);
    start_sources(6, 1);
    u_field_source.band_limit = 2;
    wait_frame_start(0, 2000);
    write_frame_values(1);

    // Band 2 is lost in the reset, so give it the values of band 3, the case's frame 0
    wait_frame_start(1, 8000);
    write_frame_values(0);

    // Reset once left and history have taken beats 0 to 3 of band 2
    band_two = 2 * BAND_BEATS;
    wait_input_beats(band_two + 4, 8000, "reset_behind band 2");
    if (u_hist_source.accepted != band_two + 4 || u_left_source.last_tuser_beat != band_two
        || u_hist_source.last_tuser_beat != band_two) begin
      error($sformatf("history input at beat %0d, tuser beats %0d and %0d, when left took beat 3 of band 2",
                      u_hist_source.accepted, u_left_source.last_tuser_beat, u_hist_source.last_tuser_beat));
    end
    if (u_field_source.accepted != 2 * FIELD_BEATS || s_axis_field_tvalid) begin
      error($sformatf("field input at beat %0d, tvalid %0b, before the reset", u_field_source.accepted, s_axis_field_tvalid));
    end
    $display("cycle %0d: left and history took beats 0 to 3 of band 2, field stopped after band 1 (%0d beats); rst_n asserted",
             cycle, u_field_source.accepted);
    core_reset(8);

    // Release the field input at band 2's first beat
    u_field_source.band_limit = 6;
    $display("cycle %0d: rst_n released, field input offers band 2 from beat 0", cycle);
    expect_outputs_from(3);

    // Bands 3 to 5, each with its own values
    wait_frame_start(3, 4000);
    $display("cycle %0d: left input took band 3's first beat, field input at beat %0d", cycle, u_field_source.accepted);
    write_frame_values(1);
    wait_frame_start(4, 8000);
    write_frame_values(2);

    // Band 6 is lost in the next reset, so give it the values of band 7, the case's frame 1
    wait_frame_start(5, 8000);
    write_frame_values(1);
    wait_outputs(6 * BAND_BEATS, 12000, "reset_behind bands 3 to 5");
    drain(200);
    if (u_left_source.accepted != 6 * BAND_BEATS || u_hist_source.accepted != 6 * BAND_BEATS
        || u_field_source.accepted != 6 * FIELD_BEATS) begin
      error($sformatf("inputs took left %0d, history %0d, field %0d beats, expected up to the end of band 5",
                      u_left_source.accepted, u_hist_source.accepted, u_field_source.accepted));
    end
    expect_register(BAND_COUNT, 3, "BAND_COUNT after bands 3 to 5");
    $display("cycle %0d: bands 3 to 5 checked on both outputs", cycle);

    // Release the left input alone into band 6 and reset after four beats
    band_six = 6 * BAND_BEATS;
    u_left_source.band_limit = 9;
    wait_input_beats(band_six + 4, 4000, "reset_behind band 6");
    if (u_hist_source.accepted != band_six || u_field_source.accepted != 6 * FIELD_BEATS) begin
      error($sformatf("history at beat %0d, field at beat %0d when left took beat 3 of band 6",
                      u_hist_source.accepted, u_field_source.accepted));
    end
    $display("cycle %0d: left took beats 0 to 3 of band 6, history and field stopped after band 5; rst_n asserted", cycle);
    core_reset(8);
    u_hist_source.band_limit = 9;
    u_field_source.band_limit = 9;
    $display("cycle %0d: rst_n released, history and field inputs offer band 6 from beat 0", cycle);
    expect_outputs_from(7);

    // Bands 7 and 8
    wait_frame_start(7, 4000);
    write_frame_values(2);
    wait_outputs(9 * BAND_BEATS, 12000, "reset_behind bands 7 and 8");
    drain(200);
    expect_register(BAND_COUNT, 2, "BAND_COUNT after bands 7 and 8");
    $display("cycle %0d: bands 7 and 8 checked on both outputs", cycle);
  endtask

  // Two core resets, the second while the field input alone holds the next frame's first beat
  task automatic test_reset_twice();
    // The workload case runs in frames of three bands. A band's output depends only on its
    // own inputs, fraction and threshold, so the case's expected beats hold in any frame.
    load_case("workload");
    set_frame_bands(3);
    axil_write(FRAME_SIZE, 32'h0001_0003);
    write_frame_values(0);
    axil_write(CTRL, 32'h1);
    $display("cycle %0d: frames of 3 bands, source band b repeats case band b mod %0d", cycle, case_bands);
    expect_beats(9 * BAND_BEATS);
    start_sources(9, 1);

    // First reset in the middle of band 1's load
    wait_input_beats(BAND_BEATS + 400, 8000, "reset_twice band 1");
    if (u_field_source.accepted != 2 * FIELD_BEATS) begin
      error($sformatf("field input at beat %0d, expected the end of band 1", u_field_source.accepted));
    end
    $display("cycle %0d: first rst_n while band 1 loads, left beat %0d, field beat %0d",
             cycle, u_left_source.next_beat, u_field_source.next_beat);
    core_reset(8);

    // Let the field input take frame 1's first beat after band 2's 136 beats, and hold it
    wait_field_beats(3 * FIELD_BEATS + 1, 4000, "reset_twice field");
    wait_cycles(20);
    if (u_field_source.accepted != 3 * FIELD_BEATS + 1 || u_field_source.last_tuser_beat != 3 * FIELD_BEATS
        || u_left_source.next_beat >= 3 * BAND_BEATS || u_hist_source.next_beat >= 3 * BAND_BEATS) begin
      error($sformatf("field at beat %0d (tuser beat %0d), left beat %0d, history beat %0d at the second reset, expected the field to hold after beat 0 of band 3",
                      u_field_source.accepted, u_field_source.last_tuser_beat, u_left_source.next_beat,
                      u_hist_source.next_beat));
    end
    $display("cycle %0d: field took beat 0 of band 3 (frame 1) and holds while left (beat %0d) and history (beat %0d) discard frame 0; second rst_n",
             cycle, u_left_source.next_beat, u_hist_source.next_beat);

    // Keep frame 1, whose first beat only the field input has taken
    core_reset(8);
    expect_outputs_from(3);

    // Frames 1 and 2
    wait_frame_start(1, 8000);
    $display("cycle %0d: left input took frame 1's first beat, field input at beat %0d", cycle, u_field_source.accepted);
    wait_outputs(9 * BAND_BEATS, 40000, "reset_twice frames 1 and 2");
    drain(200);
    expect_register(BAND_COUNT, 6, "BAND_COUNT after frames 1 and 2");
    $display("cycle %0d: frames 1 and 2 checked on both outputs", cycle);
  endtask

  // Resets in mid-load with ENABLE clear after them, so no input is ready until ENABLE is set
  task automatic test_reset_hold();
    load_case("frames");
    configure_frame(0, 1);
    expect_beats(7 * BAND_BEATS);
    start_sources(7, 1);
    wait_frame_start(0, 2000);
    write_frame_values(1);

    // Both resets in the middle of band 1's load
    wait_input_beats(BAND_BEATS + 500, 8000, "reset_hold band 1");
    $display("cycle %0d: rst_n and ctl_rst_n asserted together while band 1 loads, left beat %0d",
             cycle, u_left_source.next_beat);
    reset_together();
    wait_disabled(400, "after both resets");
    check_defaults("registers after both resets");
    check_counters_zero("counters after both resets");

    // Program band 2 and enable
    expect_outputs_from(2);
    axil_write(FRAME_SIZE, frame_size_word());
    write_frame_values(2);
    axil_write(CTRL, 32'h1);
    $display("cycle %0d: ENABLE set", cycle);
    wait_input_beats(2 * BAND_BEATS + 16, 4000, "reset_hold band 2");
    write_frame_values(0);
    wait_frame_start(3, 8000);
    write_frame_values(1);
    wait_outputs(4 * BAND_BEATS, 12000, "reset_hold bands 2 and 3");
    $display("cycle %0d: bands 2 and 3 checked after both resets", cycle);

    // Clear ENABLE once band 4 loads, then rst_n alone in the middle of that load
    wait_input_beats(4 * BAND_BEATS + 64, 4000, "reset_hold band 4");
    axil_write(CTRL, 32'h0);
    wait_input_beats(4 * BAND_BEATS + 500, 4000, "reset_hold band 4");
    $display("cycle %0d: rst_n asserted alone with ENABLE clear while band 4 loads, left beat %0d",
             cycle, u_left_source.next_beat);
    core_reset(8);
    wait_disabled(400, "after the core reset");
    expect_register(FRAME_SIZE, frame_size_word(), "FRAME_SIZE after the core reset");
    check_counters_zero("counters after the core reset");

    // Program band 5 and enable
    expect_outputs_from(5);
    write_frame_values(2);
    axil_write(CTRL, 32'h1);
    $display("cycle %0d: ENABLE set", cycle);
    wait_input_beats(5 * BAND_BEATS + 16, 4000, "reset_hold band 5");
    write_frame_values(0);
    wait_outputs(7 * BAND_BEATS, 12000, "reset_hold bands 5 and 6");
    drain(200);
    expect_register(BAND_COUNT, 2, "BAND_COUNT after bands 5 and 6");
    $display("cycle %0d: bands 5 and 6 checked after the core reset", cycle);
  endtask

  // Configuration changes during frames
  // Second rst_n in the cycle that the left source first offers frame 2's first beat
  task automatic test_reset_edge();
    load_case("frames");
    configure_frame(0, 1);
    expect_beats(5 * BAND_BEATS);
    start_sources(5, 1);
    wait_frame_start(0, 2000);
    write_frame_values(1);
    wait_input_beats(BAND_BEATS + 500, 8000, "reset_edge band 1");
    $display("cycle %0d: first rst_n while band 1 loads", cycle);
    core_reset(8);
    write_frame_values(2);
    while (!(u_left_source.next_beat == 2 * BAND_BEATS - 1 && s_axis_left_tvalid && s_axis_left_tready)) begin
      next_sample();
    end
    next_drive();
    rst_n = 0;
    next_sample();
    $display("cycle %0d: rst_n low, left offers beat %0d tuser %0b tvalid %0b tready %0b, field at beat %0d (last tuser beat %0d)", cycle,
             u_left_source.next_beat, s_axis_left_tuser, s_axis_left_tvalid, s_axis_left_tready, u_field_source.accepted, u_field_source.last_tuser_beat);
    if (u_field_source.accepted != 2 * FIELD_BEATS + 1 || u_field_source.last_tuser_beat != 2 * FIELD_BEATS) begin
      error($sformatf("field at beat %0d (tuser beat %0d) at the second reset, expected it to hold after beat 0 of band 2",
                      u_field_source.accepted, u_field_source.last_tuser_beat));
    end
    wait_cycles(7);
    rst_n = 1;
    choose_realign_frame();

    // Keep frame 2, whose first beat only the field input has taken
    expect_outputs_from(2);
    wait_frame_start(2, 4000);
    write_frame_values(0);
    wait_frame_start(3, 8000);
    write_frame_values(1);
    wait_outputs(5 * BAND_BEATS, 16000, "reset_edge bands 2 to 4");
    drain(200);
    expect_register(BAND_COUNT, 3, "BAND_COUNT after bands 2 to 4");
    $display("cycle %0d: bands 2 to 4 checked on both outputs", cycle);
  endtask

  // Random core resets
  localparam int AT_RANDOM = 0;
  localparam int IN_REALIGNMENT = 1;
  localparam int AT_START_OFFER = 2;
  localparam int IN_LOAD = 3;
  localparam int IN_PROCESS = 4;
  localparam int RESET_POINTS = 5;

  int reset_pulses = 24;
  bit varying = 0;
  bit enabled = 0;
  logic [31:0] status_seen = '0;

  function automatic string point_name(int point);
    string text;
    case (point)
      AT_RANDOM: text = "at a random time";
      IN_REALIGNMENT: text = "soon after the last reset";
      AT_START_OFFER: text = "as a frame start is first offered";
      IN_LOAD: text = "in the load phase";
      default: text = "in the process phase";
    endcase
    return text;
  endfunction

  function automatic string source_name(int which);
    string text;
    case (which)
      0: text = "left";
      1: text = "history";
      default: text = "field";
    endcase
    return text;
  endfunction

  function automatic longint latest_starts();
    longint latest;
    latest = u_left_source.frame_starts;
    if (u_hist_source.frame_starts > latest) begin
      latest = u_hist_source.frame_starts;
    end
    if (u_field_source.frame_starts > latest) begin
      latest = u_field_source.frame_starts;
    end
    return latest;
  endfunction

  function automatic longint earliest_starts();
    longint earliest;
    earliest = u_left_source.frame_starts;
    if (u_hist_source.frame_starts < earliest) begin
      earliest = u_hist_source.frame_starts;
    end
    if (u_field_source.frame_starts < earliest) begin
      earliest = u_field_source.frame_starts;
    end
    return earliest;
  endfunction

  function automatic string starts_text();
    return $sformatf("left %0d, history %0d, field %0d", u_left_source.frame_starts, u_hist_source.frame_starts,
                     u_field_source.frame_starts);
  endfunction

  function automatic string realign_text(longint frame_before);
    if (realign_frame == frame_before) begin
      return $sformatf("frame %0d kept", frame_before);
    end
    return $sformatf("moved on from frame %0d", frame_before);
  endfunction

  function automatic longint latest_start_cycle();
    longint latest;
    latest = u_left_source.last_start_cycle;
    if (u_hist_source.last_start_cycle > latest) begin
      latest = u_hist_source.last_start_cycle;
    end
    if (u_field_source.last_start_cycle > latest) begin
      latest = u_field_source.last_start_cycle;
    end
    return latest;
  endfunction

  function automatic int pick_pause_percent();
    int choices [8] = '{0, 0, 0, 5, 20, 40, 60, 85};
    return choices[next_random() % 8];
  endfunction

  // Vary the valid patterns of the sources and the ready of the sinks
  task automatic vary_traffic();
    while (varying) begin
      wait_cycles(64 + int'(next_random() % 1500));
      if (!varying) begin
        continue;
      end
      u_left_source.pause_percent = pick_pause_percent();
      u_hist_source.pause_percent = pick_pause_percent();
      u_field_source.pause_percent = pick_pause_percent();
      set_sink_ready(next_random() % 4 == 0 ? READY_RANDOM : READY_ALWAYS);

      // Stop one source for about a band or longer
      if (next_random() % 4 == 0) begin
        longint length;
        int which;
        length = BAND_BEATS / 2 + longint'(next_random() % (next_random() % 4 == 0 ? 20000 : 4 * BAND_BEATS));
        which = int'(next_random() % 3);
        case (which)
          0: u_left_source.pause_until = cycle + length;
          1: u_hist_source.pause_until = cycle + length;
          default: u_field_source.pause_until = cycle + length;
        endcase
        $display("cycle %0d: %s source holds tvalid low for %0d cycles", cycle, source_name(which), length);
      end
    end
  endtask

  task automatic release_pauses();
    u_left_source.pause_until = -1;
    u_hist_source.pause_until = -1;
    u_field_source.pause_until = -1;
    u_left_source.pause_percent = 0;
    u_hist_source.pause_percent = 0;
    u_field_source.pause_percent = 0;
  endtask

  task automatic set_enable(bit value);
    axil_write(CTRL, 32'(value));
    enabled = value;
    if (value) begin
      $display("cycle %0d: ENABLE set", cycle);
    end else begin
      $display("cycle %0d: ENABLE cleared", cycle);
    end
  endtask

  // Read STATUS and check RESYNC wherever the sources' counts decide it
  task automatic check_resync(string what);
    bit realigned_before;
    bit behind_after;
    logic [31:0] data;
    realigned_before = earliest_starts() > realign_frame && latest_start_cycle() + 4 <= cycle;
    axil_read(STATUS, data);
    status_seen = data;
    behind_after = earliest_starts() <= realign_frame;
    if (realigned_before && (data & RESYNC) != 0) begin
      error($sformatf("%s: STATUS %08h shows RESYNC after every input took frame %0d's first beat (frame starts %s)",
                      what, data, realign_frame, starts_text()));
    end
    if (behind_after && (data & RESYNC) == 0) begin
      error($sformatf("%s: STATUS %08h without RESYNC while an input has not reached frame %0d (frame starts %s)",
                      what, data, realign_frame, starts_text()));
    end
  endtask

  // Poll STATUS until some of its bits are set and others clear
  task automatic wait_status(logic [31:0] set_bits, logic [31:0] clear_bits, int timeout, output bit found);
    logic [31:0] data;
    longint start;
    start = cycle;
    found = 0;
    while (!found && cycle - start < timeout) begin
      axil_read(STATUS, data);
      status_seen = data;
      found = (data & set_bits) == set_bits && (data & clear_bits) == 0;
    end
  endtask

  // Wait for a cycle in which some source first offers a beat with tuser
  // The check runs just after the drive slot, once every source has driven its beat, so rst_n
  // can still fall in that cycle.
  task automatic wait_start_offer(int timeout, output string which);
    bit offered [3];
    longint start;
    start = cycle;
    which = "";
    while (which == "" && cycle - start < timeout) begin
      next_sample();
      offered[0] = s_axis_left_tvalid && s_axis_left_tuser && !s_axis_left_tready;
      offered[1] = s_axis_hist_tvalid && s_axis_hist_tuser && !s_axis_hist_tready;
      offered[2] = s_axis_field_tvalid && s_axis_field_tuser && !s_axis_field_tready;
      next_drive();
      #(0.010);
      if (s_axis_left_tvalid && s_axis_left_tuser && !offered[0]) begin
        which = source_name(0);
      end else if (s_axis_hist_tvalid && s_axis_hist_tuser && !offered[1]) begin
        which = source_name(1);
      end else if (s_axis_field_tvalid && s_axis_field_tuser && !offered[2]) begin
        which = source_name(2);
      end
    end
  endtask

  // Hold rst_n low from this drive slot, and write ENABLE meanwhile on request
  task automatic hold_core_reset(int length, bit toggle_enable);
    longint low_cycle;
    string starts_before;
    rst_n = 0;
    low_cycle = cycle;
    starts_before = starts_text();
    if (toggle_enable) begin
      set_enable(!enabled);
    end
    while (cycle - low_cycle < length) begin
      next_drive();
    end
    rst_n = 1;
    choose_realign_frame();
    if (starts_text() != starts_before) begin
      error($sformatf("an input took a frame start while rst_n was low (frame starts %s before, %s after)",
                      starts_before, starts_text()));
    end
  endtask

  // Pulse rst_n, now or at the next drive slot, and expect the outputs from the predicted frame
  task automatic random_core_reset(int pulse, int point, int length, bit now, int gap, bit toggle_enable);
    longint spread;
    longint low_cycle;
    longint frame_before;
    bit realigning;
    string state;
    if (!now) begin
      next_drive();
    end
    low_cycle = cycle;
    frame_before = realign_frame;
    realigning = earliest_starts() <= realign_frame;
    spread = latest_starts() - earliest_starts();
    hold_core_reset(length, toggle_enable);
    if (realigning) begin
      state = "inputs still realigning";
    end else begin
      state = "inputs realigned";
    end
    $display("cycle %0d: rst_n pulse %0d of %0d low from cycle %0d for %0d cycles, %s, %s, ENABLE %0d, last STATUS %08h; frame starts taken %s (%0d apart)",
             cycle, pulse, reset_pulses, low_cycle, length, point_name(point), state, enabled, status_seen, starts_text(), spread);

    // Pulse again after a few cycles, before any input is ready
    if (gap > 0) begin
      int again;
      wait_cycles(gap);
      again = 8 + int'(next_random() % 5);
      $display("cycle %0d: rst_n low again after %0d cycles high, for %0d cycles", cycle, gap, again);
      hold_core_reset(again, 0);
    end

    wait_cycles(2);
    u_left_sink.align(realign_frame * frame_bands * BAND_BEATS);
    u_right_sink.align(realign_frame * frame_bands * BAND_BEATS);
    $display("cycle %0d: outputs expected from frame %0d (band %0d), %s", cycle, realign_frame,
             realign_frame * frame_bands, realign_text(frame_before));
  endtask

  // Many core resets at random points, with sources that run on through them
  task automatic test_reset_random();
    string case_name;
    string cases [3] = '{"workload", "conflicts", "edges"};
    int point_count [RESET_POINTS];
    int spread_max;
    int width;
    int height;
    longint checked_before;
    longint last_band;
    longint bands_needed;

    random_state ^= 32'(seed) * 32'h9E37_79B9;
    u_left_source.random_state ^= 32'(seed) * 32'h85EB_CA6B;
    u_hist_source.random_state ^= 32'(seed) * 32'hC2B2_AE35;
    u_field_source.random_state ^= 32'(seed) * 32'h27D4_EB2F;
    u_left_sink.random_state ^= 32'(seed) * 32'h1656_67B1;
    u_right_sink.random_state ^= 32'(seed) * 32'hD3A2_646C;
    watchdog_cycles = WATCHDOG_CYCLES + longint'(reset_pulses) * 10000;

    // Pick a case and a frame of 1 to 3 bands
    case_name = cases[next_random() % 3];
    load_case(case_name);
    set_frame_bands(1 + int'(next_random() % 3));
    if (frame_bands > 1 && next_random() % 2 == 0) begin
      width = 1;
      height = frame_bands;
    end else begin
      width = frame_bands;
      height = 1;
    end
    axil_write(FRAME_SIZE, {8'h00, 8'(height), 8'h00, 8'(width)});
    write_frame_values(0);
    set_enable(1);
    $display("cycle %0d: frames of %0d by %0d bands, source band b repeats case band b mod %0d, %0d core resets",
             cycle, width, height, case_bands, reset_pulses);
    realign_frame = 0;
    start_sources(longint'(1) << 30, 1);
    varying = 1;
    fork
      vary_traffic();
    join_none

    for (int k = 0; k < RESET_POINTS; k++) begin
      point_count[k] = 0;
    end
    spread_max = 0;
    checked_before = 0;

    for (int pulse = 1; pulse <= reset_pulses; pulse++) begin
      int point;
      int length;
      int gap;
      int offset;
      bit toggle_enable;
      bit found;
      bit now;
      string which;

      // Sometimes clear ENABLE ahead of the reset
      if (enabled && next_random() % 6 == 0) begin
        wait_cycles(int'(next_random() % 3000));
        set_enable(0);
      end

      // Wait for the chosen point
      point = int'(next_random() % RESET_POINTS);
      now = 0;
      case (point)
        AT_RANDOM: begin
          wait_cycles(int'(next_random() % (next_random() % 2 == 0 ? 4000 : 16000)));
        end
        IN_REALIGNMENT: begin
          wait_cycles(int'(next_random() % 600));
        end
        AT_START_OFFER: begin
          wait_start_offer(6 * frame_bands * BAND_BEATS, which);
          if (which == "") begin
            point = AT_RANDOM;
          end else begin
            offset = next_random() % 4 == 0 ? 1 + int'(next_random() % 2) : 0;
            $display("cycle %0d: %s source first offers a frame start, rst_n falls %0d cycles later", cycle, which, offset);
            wait_cycles(offset);
            now = offset == 0;
          end
        end
        IN_LOAD: begin
          wait_status(LOADING, RESYNC, 20000, found);
          if (!found) begin
            point = AT_RANDOM;
          end
          wait_cycles(int'(next_random() % 900));
        end
        default: begin
          wait_status(PROCESSING, 0, 20000, found);
          if (!found) begin
            point = AT_RANDOM;
          end
          wait_cycles(int'(next_random() % 2500));
        end
      endcase
      if (latest_starts() - earliest_starts() > 2) begin
        error($sformatf("frame starts taken %s are more than two apart before rst_n pulse %0d", starts_text(), pulse));
      end
      point_count[point]++;
      if (latest_starts() - earliest_starts() > spread_max) begin
        spread_max = int'(latest_starts() - earliest_starts());
      end

      // Pulse rst_n for its minimum length or longer
      case (next_random() % 8)
        0, 1, 2, 3: length = 8;
        4, 5, 6: length = 9 + int'(next_random() % 16);
        default: length = 25 + int'(next_random() % 376);
      endcase
      gap = next_random() % 10 == 0 ? 1 + int'(next_random() % 4) : 0;
      toggle_enable = length >= 40 && next_random() % 3 == 0;
      random_core_reset(pulse, point, length, now, gap, toggle_enable);
      check_resync($sformatf("after rst_n pulse %0d", pulse));

      // Set ENABLE again, now or after the next reset
      if (!enabled && next_random() % 3 != 0) begin
        wait_cycles(int'(next_random() % 2000));
        set_enable(1);
      end
    end

    // Check whole bands after the last reset
    varying = 0;
    release_pauses();
    u_left_source.pause_percent = 10 * int'(next_random() % 4);
    u_hist_source.pause_percent = 10 * int'(next_random() % 4);
    u_field_source.pause_percent = 10 * int'(next_random() % 4);
    if (!enabled) begin
      set_enable(1);
    end
    checked_before = u_left_sink.checked + u_right_sink.checked;
    bands_needed = frame_bands == 1 ? 2 : frame_bands;
    last_band = realign_frame * frame_bands + bands_needed;
    $display("cycle %0d: after the last reset, bands %0d to %0d are checked (source pauses %0d%%, %0d%%, %0d%%)", cycle,
             realign_frame * frame_bands, last_band - 1, u_left_source.pause_percent, u_hist_source.pause_percent,
             u_field_source.pause_percent);
    wait_outputs(last_band * BAND_BEATS, 80000, "reset_random after the last reset");
    check_resync("after the last reset");
    drain(200);
    $display("cycle %0d: %0d resets: %0d at random, %0d soon after the last reset, %0d at a first frame-start offer, %0d in load, %0d in process",
             cycle, reset_pulses, point_count[AT_RANDOM], point_count[IN_REALIGNMENT], point_count[AT_START_OFFER],
             point_count[IN_LOAD], point_count[IN_PROCESS]);
    $display("cycle %0d: %0d output beats checked, %0d of them after the last reset; frame starts at most %0d apart at a reset",
             cycle, u_left_sink.checked + u_right_sink.checked,
             u_left_sink.checked + u_right_sink.checked - checked_before, spread_max);
  endtask

  // Core resets with ENABLE clear and every source valid from power-up
  localparam int DISABLED_PULSES = 9;

  // Frame of a source's last frame start, in frames of one band
  function automatic longint start_frame(longint tuser_beat, int band_beats);
    if (tuser_beat < 0) begin
      return -1;
    end
    return tuser_beat / band_beats;
  endfunction

  task automatic test_reset_disabled();
    longint target_frame;
    longint low_cycle;
    longint start;
    longint left_frame;
    longint hist_frame;
    longint field_frame;
    logic [31:0] data;

    // The workload's bands in frames of one band, so that every band starts with tuser
    load_case("workload");
    set_frame_bands(1);

    // Both resets at their minimum lengths, with the sources valid from the first reset cycle
    ctl_drive();
    rst_n = 0;
    ctl_rst_n = 0;
    start_sources(longint'(1) << 30, 1);
    repeat (4) begin
      ctl_drive();
    end
    rst_n = 1;
    ctl_rst_n = 1;
    realign_frame = 0;
    $display("cycle %0d: rst_n and ctl_rst_n released together, every source valid, ENABLE clear", cycle);
    axil_write(FRAME_SIZE, 32'h0001_0001);
    write_frame_values(0);
    target_frame = 0;

    // Let each input take what it will with ENABLE clear
    wait_cycles(2000);
    $display("cycle %0d: frame starts taken with ENABLE clear: %s", cycle, starts_text());

    // Pulse rst_n at its minimum length, each time long after the last
    for (int pulse = 1; pulse <= DISABLED_PULSES; pulse++) begin
      next_drive();
      low_cycle = cycle;
      hold_core_reset(8, 0);
      target_frame = realign_frame;
      $display("cycle %0d: rst_n pulse %0d of %0d low from cycle %0d for 8 cycles; frame starts taken %s, so the inputs realign on frame %0d",
               cycle, pulse, DISABLED_PULSES, low_cycle, starts_text(), target_frame);
      wait_cycles(2000);
    end
    $display("cycle %0d: frame starts taken after %0d resets with ENABLE clear: %s", cycle, DISABLED_PULSES, starts_text());

    // Enable and expect three bands from the agreed frame
    expect_outputs_from(target_frame);
    expect_beats((target_frame + 3) * BAND_BEATS);
    axil_write(CTRL, 32'h1);
    $display("cycle %0d: ENABLE set", cycle);

    // Each input's last frame start before the first output is the one it started on
    start = cycle;
    while (!m_axis_left_tvalid && !m_axis_right_tvalid) begin
      if (cycle - start > 40000) begin
        finish_fail($sformatf("no output %0d cycles after ENABLE, last frame starts taken on frames left %0d, history %0d, field %0d (frame starts %s)",
                              cycle - start, start_frame(u_left_source.last_tuser_beat, BAND_BEATS),
                              start_frame(u_hist_source.last_tuser_beat, BAND_BEATS),
                              start_frame(u_field_source.last_tuser_beat, FIELD_BEATS), starts_text()));
      end
      next_sample();
    end
    left_frame = start_frame(u_left_source.last_tuser_beat, BAND_BEATS);
    hist_frame = start_frame(u_hist_source.last_tuser_beat, BAND_BEATS);
    field_frame = start_frame(u_field_source.last_tuser_beat, FIELD_BEATS);
    $display("cycle %0d: first output band valid, inputs started on frames left %0d, history %0d, field %0d, expected frame %0d",
             cycle, left_frame, hist_frame, field_frame, target_frame);
    if (left_frame != hist_frame || left_frame != field_frame) begin
      error($sformatf("inputs started on different frames: left %0d, history %0d, field %0d, expected frame %0d (frame starts %s)",
                      left_frame, hist_frame, field_frame, target_frame, starts_text()));
    end else if (left_frame != target_frame) begin
      error($sformatf("inputs started on frame %0d, expected frame %0d, the frame agreed at the last reset (frame starts %s)",
                      left_frame, target_frame, starts_text()));
    end

    // Stop each source after its own third band
    u_left_source.band_limit = left_frame + 3;
    u_hist_source.band_limit = hist_frame + 3;
    u_field_source.band_limit = field_frame + 3;
    wait_outputs((target_frame + 3) * BAND_BEATS, 16000, "reset_disabled three bands after ENABLE");
    drain(200);
    axil_read(BAND_COUNT, data);
    if (data !== 3) begin
      error($sformatf("BAND_COUNT %0d after three bands, expected 3", data));
    end
    $display("cycle %0d: bands %0d to %0d checked on both outputs", cycle, target_frame, target_frame + 2);
  endtask

  // Core resets faster than a frame, with every source valid from power-up
  localparam int STORM_PULSES = 20;

  task automatic test_reset_storm();
    longint low_cycle;
    longint frame_before;
    longint spread;
    longint start;
    longint left_frame;
    longint hist_frame;
    longint field_frame;
    int low_length;
    int high_length;
    int moves;
    int spread_max;
    bit drifted;
    logic [31:0] data;

    // Seed from +seed alone, so that the pulses are the same whether the test runs alone or in a list
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);

    // The workload's bands in frames of one band, so that beat 0 of every band carries tuser
    load_case("workload");
    set_frame_bands(1);

    // Both resets at their minimum lengths, with the sources valid from the first reset cycle
    ctl_drive();
    rst_n = 0;
    ctl_rst_n = 0;
    start_sources(longint'(1) << 30, 1);
    repeat (4) begin
      ctl_drive();
    end
    rst_n = 1;
    ctl_rst_n = 1;
    realign_frame = 0;
    $display("cycle %0d: rst_n and ctl_rst_n released together, every source valid", cycle);

    // Enable frames of one band and check band 0
    expect_outputs_from(0);
    axil_write(FRAME_SIZE, 32'h0001_0001);
    write_frame_values(0);
    axil_write(CTRL, 32'h1);
    $display("cycle %0d: ENABLE set", cycle);
    wait_outputs(BAND_BEATS, 8000, "reset_storm band 0");
    $display("cycle %0d: band 0 checked on both outputs; frame starts taken %s", cycle, starts_text());

    // Pulse rst_n more often than the left and history inputs pass a frame start
    moves = 0;
    spread_max = 0;
    drifted = 0;
    next_drive();
    for (int pulse = 1; pulse <= STORM_PULSES; pulse++) begin
      low_length = 8 + int'(next_random() % 8);
      high_length = 250 + int'(next_random() % 351);
      low_cycle = cycle;
      frame_before = realign_frame;
      hold_core_reset(low_length, 0);
      if (realign_frame != frame_before) begin
        moves++;
      end
      spread = latest_starts() - earliest_starts();
      if (spread > spread_max) begin
        spread_max = int'(spread);
      end
      $display("cycle %0d: rst_n pulse %0d of %0d low from cycle %0d for %0d cycles, then high for %0d; frame starts taken %s, %s",
               cycle, pulse, STORM_PULSES, low_cycle, low_length, high_length, starts_text(), realign_text(frame_before));

      // Check that the counts stay together
      // No pulse comes late enough for a band to load and process, so an input can be at most the
      // agreed frame's first beat ahead of another.
      if (spread > 1 && !drifted) begin
        drifted = 1;
        error($sformatf("frame starts taken %s are %0d apart after rst_n pulse %0d, expected at most one apart",
                        starts_text(), spread, pulse));
      end

      // Expect any output from the agreed frame
      wait_cycles(2);
      u_left_sink.align(realign_frame * BAND_BEATS);
      u_right_sink.align(realign_frame * BAND_BEATS);
      wait_cycles(high_length - 2);
    end
    expect_beats((realign_frame + 2) * BAND_BEATS);
    $display("cycle %0d: %0d rst_n pulses, the agreed frame moved on %0d times; inputs expected to start on frame %0d",
             cycle, STORM_PULSES, moves, realign_frame);

    // Each input's last frame start before the first output is the one it started on
    start = cycle;
    while (!m_axis_left_tvalid && !m_axis_right_tvalid) begin
      if (cycle - start > 40000) begin
        finish_fail($sformatf("no output %0d cycles after the last rst_n pulse, last frame starts taken on frames left %0d, history %0d, field %0d (frame starts %s)",
                              cycle - start, start_frame(u_left_source.last_tuser_beat, BAND_BEATS),
                              start_frame(u_hist_source.last_tuser_beat, BAND_BEATS),
                              start_frame(u_field_source.last_tuser_beat, FIELD_BEATS), starts_text()));
      end
      next_sample();
    end
    left_frame = start_frame(u_left_source.last_tuser_beat, BAND_BEATS);
    hist_frame = start_frame(u_hist_source.last_tuser_beat, BAND_BEATS);
    field_frame = start_frame(u_field_source.last_tuser_beat, FIELD_BEATS);
    $display("cycle %0d: first output band valid, inputs started on frames left %0d, history %0d, field %0d, expected frame %0d",
             cycle, left_frame, hist_frame, field_frame, realign_frame);
    if (left_frame != hist_frame || left_frame != field_frame) begin
      error($sformatf("inputs started on different frames: left %0d, history %0d, field %0d, expected frame %0d (frame starts %s)",
                      left_frame, hist_frame, field_frame, realign_frame, starts_text()));
    end else if (left_frame != realign_frame) begin
      error($sformatf("inputs started on frame %0d, expected frame %0d, the frame agreed at the last reset (frame starts %s)",
                      left_frame, realign_frame, starts_text()));
    end

    // Stop each source after its own second band
    u_left_source.band_limit = left_frame + 2;
    u_hist_source.band_limit = hist_frame + 2;
    u_field_source.band_limit = field_frame + 2;
    wait_outputs((realign_frame + 2) * BAND_BEATS, 16000, "reset_storm two bands after the last reset");
    drain(200);
    axil_read(BAND_COUNT, data);
    if (data !== 2) begin
      error($sformatf("BAND_COUNT %0d after two bands, expected 2", data));
    end
    $display("cycle %0d: bands %0d and %0d checked on both outputs; frame starts at most %0d apart after a pulse",
             cycle, realign_frame, realign_frame + 1, spread_max);
  endtask

  // Inputs that wait at the agreed frame's first beat
  bit wait_started [3];
  longint wait_start_cycle [3];
  longint wait_accepted [3];
  bit wait_offer_held [3];
  logic [127:0] wait_offer [3];
  bit wait_reported [3];

  function automatic longint source_accepted(int which);
    case (which)
      0: return u_left_source.accepted;
      1: return u_hist_source.accepted;
      default: return u_field_source.accepted;
    endcase
  endfunction

  function automatic longint source_tuser_beat(int which);
    case (which)
      0: return u_left_source.last_tuser_beat;
      1: return u_hist_source.last_tuser_beat;
      default: return u_field_source.last_tuser_beat;
    endcase
  endfunction

  function automatic longint source_next_beat(int which);
    case (which)
      0: return u_left_source.next_beat;
      1: return u_hist_source.next_beat;
      default: return u_field_source.next_beat;
    endcase
  endfunction

  // Absolute beat of the agreed frame's first beat on one input
  function automatic longint agreed_beat(int which);
    return realign_frame * frame_bands * (which == 2 ? FIELD_BEATS : BAND_BEATS);
  endfunction

  // Hold a source's tvalid low from its next beat, or let it go on
  // A beat already offered stays offered until it is taken, as AXI4-Stream requires.
  task automatic hold_source(int which, bit hold);
    longint pause_end;
    pause_end = hold ? longint'(1) << 40 : -1;
    case (which)
      0: u_left_source.pause_until = pause_end;
      1: u_hist_source.pause_until = pause_end;
      default: u_field_source.pause_until = pause_end;
    endcase
  endtask

  function automatic string input_names(bit chosen [3]);
    string text;
    text = "";
    for (int k = 0; k < 3; k++) begin
      if (chosen[k]) begin
        text = {text, text == "" ? "" : " and ", source_name(k)};
      end
    end
    return text;
  endfunction

  // Watch the input pins until each waiting input has taken the agreed frame's first beat, then for a number of cycles
  task automatic watch_wait(bit waiting [3], int cycles, int timeout, string what);
    bit valid [3];
    bit ready [3];
    bit user [3];
    logic [127:0] data [3];
    bit all_started;
    longint start;
    int watched;
    start = cycle;
    watched = 0;
    while (watched < cycles) begin
      next_sample();
      valid = '{s_axis_left_tvalid, s_axis_hist_tvalid, s_axis_field_tvalid};
      ready = '{s_axis_left_tready, s_axis_hist_tready, s_axis_field_tready};
      user = '{s_axis_left_tuser, s_axis_hist_tuser, s_axis_field_tuser};
      data = '{s_axis_left_tdata, s_axis_hist_tdata, 128'(s_axis_field_tdata)};
      all_started = 1;
      for (int k = 0; k < 3; k++) begin
        if (!waiting[k]) begin
          continue;
        end

        // Note the frame start that ends the discard
        if (!wait_started[k]) begin
          if (valid[k] && ready[k] && user[k]) begin
            wait_started[k] = 1;
            wait_start_cycle[k] = cycle;
            $display("cycle %0d: %s: %s input took the frame start at beat %0d", cycle, what, source_name(k),
                     source_next_beat(k));
          end else begin
            all_started = 0;
          end
          continue;
        end

        // Check that the input holds tready low
        if (ready[k] && !wait_reported[k]) begin
          wait_reported[k] = 1;
          error($sformatf("%s: %s input ready %0d cycles after it took the agreed frame's first beat (source beat %0d, tvalid %0b)",
                          what, source_name(k), cycle - wait_start_cycle[k], source_next_beat(k), valid[k]));
        end

        // Check that the source keeps offering a beat that was not taken
        if (wait_offer_held[k] && (!valid[k] || data[k] !== wait_offer[k])) begin
          error($sformatf("%s: %s source withdrew or changed its beat before it was taken", what, source_name(k)));
        end
        wait_offer_held[k] = valid[k] && !ready[k];
        wait_offer[k] = data[k];
      end
      if (all_started) begin
        watched++;
      end else if (cycle - start > timeout) begin
        finish_fail($sformatf("%s: no frame start taken within %0d cycles (frame starts %s)", what, timeout, starts_text()));
      end
    end
  endtask

  // Two core resets, the second while some inputs wait at the agreed frame's first beat and the others are held back
  task automatic reset_while_waiting(longint band, bit waiting [3]);
    bit held [3];
    string what;
    longint start;
    longint frame_before;
    longint started [3];
    logic [31:0] data;
    int errors_before;

    for (int k = 0; k < 3; k++) begin
      held[k] = !waiting[k];
      wait_started[k] = 0;
      wait_offer_held[k] = 0;
      wait_reported[k] = 0;
    end
    what = $sformatf("%s waiting", input_names(waiting));
    $display("cycle %0d: %s: band %0d", cycle, what, band);

    // Hold back the other sources early in the band
    wait_input_beats(band * BAND_BEATS + 64, 8000, what);
    for (int k = 0; k < 3; k++) begin
      hold_source(k, held[k]);
    end
    $display("cycle %0d: %s: left at beat %0d of band %0d, %s held back from the next beat", cycle, what,
             u_left_source.accepted - band * BAND_BEATS, band, input_names(held));
    wait_outputs(band * BAND_BEATS, 8000, what);

    // Reset in the middle of the band's load
    wait_cycles(400);
    $display("cycle %0d: %s: rst_n asserted while band %0d loads, left beat %0d, history beat %0d, field beat %0d", cycle,
             what, band, u_left_source.accepted, u_hist_source.accepted, u_field_source.accepted);
    core_reset(8);
    $display("cycle %0d: %s: rst_n released, frame starts taken %s, agreed frame %0d", cycle, what, starts_text(),
             realign_frame);

    // Watch the waiting inputs take the agreed frame's first beat and then hold
    errors_before = errors;
    watch_wait(waiting, 400, 4000, what);
    for (int k = 0; k < 3; k++) begin
      if (!waiting[k]) begin
        continue;
      end
      wait_accepted[k] = source_accepted(k);
      if (source_tuser_beat(k) != agreed_beat(k) || source_next_beat(k) != agreed_beat(k) + 1) begin
        error($sformatf("%s: %s input took frame start beat %0d and its source offers beat %0d, expected beat %0d of the agreed frame %0d and then beat %0d",
                        what, source_name(k), source_tuser_beat(k), source_next_beat(k), agreed_beat(k), realign_frame,
                        agreed_beat(k) + 1));
      end
    end
    check_resync(what);
    if (errors == errors_before) begin
      $display("cycle %0d: %s: %s took only beat 0 of frame %0d and held tready low for 400 cycles, STATUS %08h",
               cycle, what, input_names(waiting), realign_frame, status_seen);
    end

    // Reset again while they wait
    frame_before = realign_frame;
    $display("cycle %0d: %s: rst_n asserted during the wait", cycle, what);
    core_reset(8);
    $display("cycle %0d: %s: rst_n released, frame starts taken %s, %s", cycle, what, starts_text(),
             realign_text(frame_before));
    errors_before = errors;
    watch_wait(waiting, 200, 0, what);
    for (int k = 0; k < 3; k++) begin
      if (waiting[k] && source_accepted(k) != wait_accepted[k]) begin
        error($sformatf("%s: %s input took %0d beats during the wait", what, source_name(k),
                        source_accepted(k) - wait_accepted[k]));
      end
    end
    if (errors == errors_before) begin
      $display("cycle %0d: %s: tready still low on %s 200 cycles after the reset, beat 1 of frame %0d offered", cycle,
               what, input_names(waiting), realign_frame);
    end

    // Release the held sources
    expect_outputs_from(band + 1);
    for (int k = 0; k < 3; k++) begin
      hold_source(k, 0);
    end
    $display("cycle %0d: %s: %s released", cycle, what, input_names(held));

    // Check that every input started on the agreed frame
    start = cycle;
    while (!m_axis_left_tvalid && !m_axis_right_tvalid) begin
      if (cycle - start > 8000) begin
        finish_fail($sformatf("%s: no output %0d cycles after the held sources went on (frame starts %s)", what,
                              cycle - start, starts_text()));
      end
      next_sample();
    end
    started[0] = start_frame(u_left_source.last_tuser_beat, BAND_BEATS);
    started[1] = start_frame(u_hist_source.last_tuser_beat, BAND_BEATS);
    started[2] = start_frame(u_field_source.last_tuser_beat, FIELD_BEATS);
    $display("cycle %0d: %s: first output valid, inputs started on frames left %0d, history %0d, field %0d, expected frame %0d",
             cycle, what, started[0], started[1], started[2], realign_frame);
    for (int k = 0; k < 3; k++) begin
      if (started[k] != realign_frame) begin
        error($sformatf("%s: %s input started on frame %0d, expected the agreed frame %0d", what, source_name(k),
                        started[k], realign_frame));
      end
    end

    // Check the agreed frame and the next band on both outputs
    wait_outputs((band + 3) * BAND_BEATS, 16000, what);
    axil_read(BAND_COUNT, data);
    if (data !== 2) begin
      error($sformatf("%s: BAND_COUNT %0d after two bands, expected 2", what, data));
    end
    $display("cycle %0d: %s: bands %0d and %0d checked on both outputs", cycle, what, band + 1, band + 2);
  endtask

  // Core resets while left and history, left alone, or the field alone wait for the other inputs
  task automatic test_reset_wait();
    load_case("workload");
    set_frame_bands(1);
    axil_write(FRAME_SIZE, 32'h0001_0001);
    write_frame_values(0);
    axil_write(CTRL, 32'h1);
    $display("cycle %0d: frames of 1 band, source band b repeats case band b mod %0d", cycle, case_bands);
    start_sources(longint'(1) << 30, 1);
    reset_while_waiting(1, '{1, 1, 0});
    reset_while_waiting(4, '{1, 0, 0});
    reset_while_waiting(7, '{0, 0, 1});
  endtask

  task automatic test_config();
    logic [31:0] data;
    load_case("frames");
    configure_frame(0, 1);
    expect_beats(3 * BAND_BEATS);
    start_sources(case_bands, 0);

    // Write frame 1's values while frame 0 is processed
    wait_input_beats(BAND_BEATS, 4000, "config frame 0");
    wait_cycles(100);
    write_frame_values(1);
    wait_outputs(BAND_BEATS, 8000, "config frame 0");

    // Clear ENABLE and write other values while frame 1 is processed
    wait_input_beats(2 * BAND_BEATS, 4000, "config frame 1");
    wait_cycles(100);
    axil_write(CTRL, 32'h0);
    axil_write(FRACTION, ~case_config[5] & 32'hFF);
    axil_write(THRESHOLD, ~case_config[6] & 32'h3FF);
    axil_read(STATUS, data);
    if ((data & RUNNING) == 0) begin
      error($sformatf("STATUS %08h: RUNNING clear before the frame ended", data));
    end
    wait_outputs(2 * BAND_BEATS, 8000, "config frame 1");

    // Check that the engine waits
    wait_cycles(1500);
    if (u_left_source.accepted != 2 * BAND_BEATS || u_hist_source.accepted != 2 * BAND_BEATS ||
        u_field_source.accepted != 2 * FIELD_BEATS) begin
      error($sformatf("engine took input with ENABLE clear: left %0d, history %0d, field %0d beats",
                      u_left_source.accepted, u_hist_source.accepted, u_field_source.accepted));
    end
    expect_register(STATUS, 0, "STATUS while stopped");
    $display("cycle %0d: engine stopped after frame 1", cycle);

    // Program frame 2 at the boundary and restart
    write_frame_values(2);
    wait_cycles(50);
    if (inputs_taken() != 4 * BAND_BEATS + 2 * FIELD_BEATS) begin
      error("engine took input before ENABLE was set again");
    end
    axil_write(CTRL, 32'h1);
    wait_outputs(3 * BAND_BEATS, 8000, "config frame 2");
    drain(200);
    expect_register(BAND_COUNT, 3, "BAND_COUNT after three frames");
  endtask

  task automatic run_test(string name);
    if (name != test) begin
      $display("cycle %0d: test %s", cycle, name);
    end
    test_start = cycle;
    watchdog_cycles = WATCHDOG_CYCLES;
    case (name)
      "workload": test_workload();
      "idle": test_idle();
      "partial": test_partial();
      "conflicts": test_conflicts();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "edges": test_edges();
      "directed": test_directed();
      "reset_core": test_reset_core();
      "reset_ctl": test_reset_ctl();
      "reset_behind": test_reset_behind();
      "reset_twice": test_reset_twice();
      "reset_hold": test_reset_hold();
      "reset_edge": test_reset_edge();
      "reset_random": test_reset_random();
      "reset_disabled": test_reset_disabled();
      "reset_storm": test_reset_storm();
      "reset_wait": test_reset_wait();
      "config": test_config();
      default: finish_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    u_left_source.name = "left source";
    u_hist_source.name = "history source";
    u_field_source.name = "field source";
    u_left_sink.name = "left output";
    u_right_sink.name = "right output";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", reset_pulses));
    void'($value$plusargs("cases=%s", case_root));
    $display("test %s, seed %0d, LANES %0d", test, seed, LANES);
    if (test == "reset_both") begin
      rst_n = 1;
      ctl_rst_n = 1;
      test_reset_both();
      finish_run();
    end
    reset_all();

    // Run each test of a comma-separated list, the later ones from both resets
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test.len(); i++) begin
        if (i == test.len() || test[i] == ",") begin
          if (first > 0) begin
            restart_bench();
          end
          run_test(test.substr(first, i - 1));
          first = i + 1;
        end
      end
    end
    finish_run();
  end

endmodule
