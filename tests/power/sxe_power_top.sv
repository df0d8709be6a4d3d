// Power activity harness

`timescale 1ns / 1ps

module sxe_power_top;

  sxe_tb bench ();

  // Run options
  string saif = "activity.saif";
  int first_band = 1;
  int bands = 2;
  longint from_cycle = -1;
  longint to_cycle = -1;
  int half_valid_seed = 0;

  bit dumping = 0;
  longint start_cycle;
  realtime start_time;

  // Cycle at which any source took the first beat of a band, or -1
  function automatic longint band_start(int band);
    longint starts [3];
    longint earliest;
    starts[0] = bench.u_left_source.first_accept_cycle[band];
    starts[1] = bench.u_hist_source.first_accept_cycle[band];
    starts[2] = bench.u_field_source.first_accept_cycle[band];
    earliest = -1;
    foreach (starts[i]) begin
      if (starts[i] >= 0 && (earliest < 0 || starts[i] < earliest)) begin
        earliest = starts[i];
      end
    end
    return earliest;
  endfunction

  function automatic bit window_opens();
    if (from_cycle >= 0) begin
      return bench.cycle >= from_cycle;
    end
    return band_start(first_band) >= 0;
  endfunction

  function automatic bit window_closes();
    if (to_cycle >= 0) begin
      return bench.cycle >= to_cycle;
    end
    return band_start(first_band + bands) >= 0;
  endfunction

  initial begin
    void'($value$plusargs("saif=%s", saif));
    void'($value$plusargs("first_band=%d", first_band));
    void'($value$plusargs("bands=%d", bands));
    void'($value$plusargs("from_cycle=%d", from_cycle));
    void'($value$plusargs("to_cycle=%d", to_cycle));
    if (from_cycle >= 0 && to_cycle <= from_cycle) begin
      $display("POWER WINDOW FAIL: +to_cycle must follow +from_cycle");
      $finish;
    end
    if (first_band < 0 || bands < 1 || first_band + bands >= 64) begin
      $display("POWER WINDOW FAIL: bands %0d to %0d are not logged by the sources", first_band, first_band + bands);
      $finish;
    end
  end

  // Dump the netlist's activity over whole cycles, between two drive slots.
  // The SAIF writer counts from $dumpvars but gives its duration from time
  // zero, so the start is printed and the duration corrected afterwards.
  always @(posedge bench.drive_clk) begin
    if (!dumping && window_opens()) begin
      dumping = 1;
      start_cycle = bench.cycle;
      start_time = $realtime;
      $display("POWER WINDOW start cycle %0d time %0.3f ns", start_cycle, start_time);
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
    end else if (dumping && window_closes()) begin
      $display("POWER WINDOW end cycle %0d time %0.3f ns cycles %0d errors %0d", bench.cycle, $realtime,
               bench.cycle - start_cycle, bench.total_errors());
      $finish;
    end
  end

  // Stop when the bench ends before the window does
  final begin
    if (!dumping) begin
      $display("POWER WINDOW FAIL: the run ended before its window opened");
    end
  end

  // Random half-valid sources: a source with a new beat offers it in a
  // random half of the cycles, and holds an offered beat until it is taken.
  // Band release times are cleared, so bands follow each other as at full load.
  int unsigned random_state;
  bit held [3];
  longint offers;
  longint withheld;

  function automatic bit coin();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  function automatic bit withhold(bit source_held);
    if (source_held) begin
      return 0;
    end
    if (coin()) begin
      withheld += dumping;
      return 1;
    end
    offers += dumping;
    return 0;
  endfunction

  initial begin
    void'($value$plusargs("half_valid=%d", half_valid_seed));
    if (half_valid_seed != 0) begin
      random_state = half_valid_seed;
      $display("half valid: sources valid in a random half of the cycles, seed %0d", half_valid_seed);
      wait (bench.u_left_source.mode != 0);
      bench.u_left_source.release_interval = 0;
      bench.u_hist_source.release_interval = 0;
      bench.u_field_source.release_interval = 0;
      $display("half valid: band release interval cleared at cycle %0d", bench.cycle);
      forever begin
        @(negedge bench.clk);
        held[0] = bench.s_axis_left_tvalid && !bench.s_axis_left_tready;
        held[1] = bench.s_axis_hist_tvalid && !bench.s_axis_hist_tready;
        held[2] = bench.s_axis_field_tvalid && !bench.s_axis_field_tready;

        // Withdraw new beats just after the sources drive them
        @(posedge bench.drive_clk);
        #0.010;
        if (bench.u_left_source.tvalid && withhold(held[0])) begin
          bench.u_left_source.tvalid = 0;
        end
        if (bench.u_hist_source.tvalid && withhold(held[1])) begin
          bench.u_hist_source.tvalid = 0;
        end
        if (bench.u_field_source.tvalid && withhold(held[2])) begin
          bench.u_field_source.tvalid = 0;
        end
      end
    end
  end

  final begin
    if (half_valid_seed != 0 && offers + withheld > 0) begin
      $display("half valid: new beats offered in %0d of %0d chances in the window (%0.1f%%)", offers,
               offers + withheld, 100.0 * offers / (offers + withheld));
    end
  end

endmodule
