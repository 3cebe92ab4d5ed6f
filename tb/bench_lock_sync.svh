  // SYNC WRITTEN WITH THE ENABLE
  // Beats run on the grid before one write of CONTROL sets enable and sync together, so the
  // sync is pending when the input locks and must take the locking beat. The locking beat
  // takes each of the four tx phases against the cycle in which the write lands.
  localparam int LOCK_SYNC_BEATS = 512;
  localparam int LEAD_BEATS = 16;            // valid beats that start before the write
  localparam int CARRIER_FIRST_EDGE = 217;   // E_0 to out[201], the first carrier sample

  int     lock_offset [4];                   // setup edge to locking beat, for each grid position
  int     lock_latency = -1;
  bit     first_watch = 1'b0;
  longint first_edge;

  always @(negedge tx_clk) begin : first_sample_monitor
    if (first_watch && first_edge < 0 && dac_data != '0)
      first_edge = tx_cycle;
  end

  // LOCK TIMING
  // With constant beats on carrier 0 and every band off, the first nonzero DAC sample is
  // out[201], whose carrier NCO phase is still zero whichever beat takes the sync. Each of
  // the four grid positions against one setup edge gives the offset of its locking beat.
  task automatic calibrate_lock();
    longint setup;
    bit     phase_seen [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    int     low;
    int     high;
    bit     timed;

    constant_beat = 64'h0000_0000_0000_4000;
    for (int grid = 0; grid < 4; grid++) begin
      pulse_reset(RESET_TX);
      wait_tx(FAR_START_CYCLES + 16);
      setup = tx_cycle + 100;
      beat_origin = setup + grid - 4 * LEAD_BEATS;
      source = SOURCE_CONSTANT;
      first_edge = -1;
      first_watch = 1'b1;
      write_register_at(REG_CONTROL, 32'h3, setup);
      wait_until_tx(setup + 400);
      first_watch = 1'b0;
      source = SOURCE_IDLE;
      lock_offset[grid] = int'(first_edge - CARRIER_FIRST_EDGE - setup);
      check(first_edge >= 0 && (first_edge - CARRIER_FIRST_EDGE - beat_origin) % 4 == 0,
            $sformatf("lock timing: first DAC sample on edge %0d, not on a beat's first carrier sample",
                      first_edge - beat_origin));
    end

    low = lock_offset[0];
    high = lock_offset[0];
    for (int grid = 1; grid < 4; grid++) begin
      low = lock_offset[grid] < low ? lock_offset[grid] : low;
      high = lock_offset[grid] > high ? lock_offset[grid] : high;
    end
    for (int grid = 0; grid < 4; grid++) begin
      if (lock_offset[grid] - low >= 0 && lock_offset[grid] - low < 4)
        phase_seen[lock_offset[grid] - low] = 1'b1;
    end
    timed = low > 0 && high - low == 3 && phase_seen[0] && phase_seen[1] && phase_seen[2] && phase_seen[3];
    check(timed, $sformatf("lock timing: locking beats %0d %0d %0d %0d cycles after the setup edge", lock_offset[0],
                           lock_offset[1], lock_offset[2], lock_offset[3]));
    if (!timed)
      return;
    lock_latency = low;
    note($sformatf("enable with sync locks on the first beat sampled %0d or more tx cycles after the setup edge",
                   lock_latency));
  endtask

  // ONE PHASE
  // The phase is the number of tx cycles from the earliest edge that can sample the locking
  // beat to the edge that does. In phase 0 the port register holds the locking beat in the
  // first cycle in which the tx side has the write.
  task automatic lock_sync_phase(int grid, output int phase);
    longint      setup;
    logic [31:0] value;
    string       what;

    pulse_reset(RESET_TX);
    wait_tx(FAR_START_CYCLES + 16);
    program_case();
    setup = tx_cycle + 100;
    phase = lock_offset[grid] - lock_latency;
    what = $sformatf("lock_sync in phase %0d", phase);

    case_first = setup + lock_offset[grid];
    beat_origin = case_first - 4 * LEAD_BEATS;
    lead_end = case_first;
    file_start = case_first - case_lock;
    compare_base = case_first + 16;
    compare_done = 0;
    compare_mismatches = 0;
    compare_limit = 4 * LOCK_SYNC_BEATS;
    compare_on = 1'b1;
    source = SOURCE_FILE;
    write_register_at(REG_CONTROL, 32'h3, setup);

    wait_until_tx(compare_base + compare_limit + 2);
    compare_on = 1'b0;
    check(compare_done == compare_limit && compare_mismatches == 0,
          $sformatf("%s: %0d of %0d DAC samples differ from the model", what, compare_mismatches, compare_done));
    note($sformatf("%s: locking beat %0d cycles after the setup edge, %0d DAC samples compared, %0d differ", what,
                   lock_offset[grid], compare_done, compare_mismatches));

    read_register(REG_STATUS, value);
    check(value[3:0] == 4'b0011, $sformatf("%s: STATUS reads 0x%0h", what, value));
    read_register(REG_MISSING_COUNT, value);
    check(value == 0, $sformatf("%s: MISSING_COUNT %0d", what, value));
    read_register(REG_SYNC_COUNT, value);
    check(value == 1, $sformatf("%s: SYNC_COUNT %0d", what, value));
    source = SOURCE_IDLE;
    lead_end = 0;
  endtask

  task automatic run_lock_sync();
    bit loaded;
    bit phase_run [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    int phase;

    watchdog_cycles = 60_000;
    load_case("lock_sync", loaded, LOCK_SYNC_BEATS);
    if (!loaded)
      return;
    reset_all();
    read_band_count();
    calibrate_lock();
    if (lock_latency <= 0)
      return;

    for (int grid = 0; grid < 4; grid++) begin
      lock_sync_phase(grid, phase);
      if (phase >= 0 && phase < 4)
        phase_run[phase] = 1'b1;
    end
    for (int p = 0; p < 4; p++)
      check(phase_run[p], $sformatf("lock_sync: phase %0d was not run", p));
  endtask
