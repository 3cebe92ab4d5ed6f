  // FIRST UPDATE AFTER A SYNC
  // Polls band 0 from the sync beat until its first update. No update may come before D + 8
  // error entries can have arrived, and until then the band shows a hold.
  task automatic first_update_after_sync(string what, longint sync_edge);
    longint      start;
    longint      count;
    longint      released = -1;
    logic [31:0] status;
    bit          reasons_held = 1'b1;
    int          early_reason = -1;

    read_count(0, start);
    forever begin
      read_register(band_register(0, BAND_STATUS), status);
      if (released < 0 && (!status[4] || status[3:1] == 0))
        released = apb_setup_cycle;
      if (released < 0 && !(status[3:1] inside {3'd2, 3'd3, 3'd4, 3'd5}))
        reasons_held = 1'b0;

      // fewer than D + 8 entries can have arrived, so the band waits for its word or its errors
      if (apb_setup_cycle < sync_edge + 32 * (band_delay[0] + 8) && !(status[4] && status[3:1] inside {3'd2, 3'd3}))
        early_reason = int'(status[3:1]);
      read_count(0, count);
      if (count != start)
        break;
      if (tx_cycle - sync_edge > 32 * (band_delay[0] + 8) + 4000) begin
        fail($sformatf("%s: no update %0d cycles after the sync", what, tx_cycle - sync_edge));
        break;
      end
    end
    if (released < 0)
      released = apb_setup_cycle;
    note($sformatf("%s: hold released %0d and first update seen %0d cycles after the sync beat, %0d allowed", what,
                   released - sync_edge, apb_setup_cycle - sync_edge, 32 * (band_delay[0] + 8)));
    check(released - sync_edge >= 32 * (band_delay[0] + 8),
          $sformatf("%s: hold released %0d cycles after the sync, before D + 8 error entries", what,
                    released - sync_edge));
    check(reasons_held, $sformatf("%s: BAND_STATUS showed no hold or reason 1 before the first update", what));
    check(early_reason < 0,
          $sformatf("%s: BAND_STATUS showed reason %0d before D + 8 error entries could arrive", what, early_reason));
  endtask

  // SYNCS AT EACH TX PHASE
  // The loop locks four times. Each new grid starts 1, 30 and 31 cycles after a multiple of 32
  // from the one before, so the sync beats take all four tx phases, and the later restarts land
  // one tx cycle after, two before and one before a band-sample boundary of the previous obs
  // frame. Each sync gets the correction procedure and must converge. Two more syncs follow
  // for the hold alone.
  task automatic run_syncs();
    int          offsets [4] = '{0, 1, 30, 31};
    longint      sync_edge;
    real         depth [2];
    string       what;
    logic [31:0] status;

    watchdog_cycles = 500_000;
    reset_all();
    read_band_count();
    configure_loop(6);
    for (int b = 0; b < 2; b++) begin
      set_rls(b, 1'b1, 1'b0);
      correction_i[b] = 16'h1000;
      correction_q[b] = 16'h0000;
    end
    for (int i = 0; i < 4; i++) begin
      if (i == 0) begin
        sync_edge = tx_cycle + 40;
        start_loop(sync_edge);
      end else begin
        relock(offsets[i], sync_edge);
      end
      what = $sformatf("sync %0d at tx phase %0d", i, sync_edge % 4);
      wait_until_tx(sync_edge + 40);
      write_correction(0);
      first_update_after_sync(what, sync_edge);
      write_correction(1);
      measure_loop_correction();
      converge(what, 48, depth);
    end

    // OLD ENTRY AFTER THE RESTART
    // Each grid starts 26 cycles after a multiple of 32 from the one before. That brings an entry
    // of the old obs frame about seven cycles after the restart, before the obs side can have
    // acknowledged it, and the entry must not count. The hold for D + 8 entries then ends 37
    // cycles after sync_edge + 32 (D + 8), and the read takes the status 21 cycles after it. A
    // counted old entry would end the hold 32 cycles earlier.
    for (int i = 4; i < 6; i++) begin
      relock(26, sync_edge);
      what = $sformatf("sync %0d at tx phase %0d", i, sync_edge % 4);
      wait_until_tx(sync_edge + 40);
      write_correction(0);
      read_register_at(band_register(0, BAND_STATUS), status, sync_edge + 32 * (band_delay[0] + 8) + 6);
      note($sformatf("%s: BAND_STATUS 0x%02h before the entries of the new frame are in", what, status));
      check(status[4] && status[3:1] == 3,
            $sformatf("%s: BAND_STATUS 0x%02h, the hold for D + 8 error entries ended early", what, status));
    end
  endtask

  // CONVERGENCE AND HOLDS OF A RUNNING LOOP
  task automatic run_loop_review();
    real         depth [2];
    longint      first_edge;
    longint      count [2];
    longint      later [2];
    logic [31:0] status;
    real         power [METERS];
    int          weight_i;
    int          weight_q;
    int          nonzero;

    watchdog_cycles = 500_000;
    reset_all();
    read_band_count();
    configure_loop(4);

    // With the observation input at zero and fixed weights every update error is exactly
    // zero, since yn equals the ring's yr only when both come from the same basis vector.
    for (int b = 0; b < 2; b++) begin
      for (int t = 1; t < TERMS; t++)
        write_weight(b, t, t == 5 ? -32'sh0001_8000 : 0, t == 1 ? 32'h0002_4000 : 0);
      write_weight(b, 0, 32'h0004_0000, -32'sh0002_0000);
      write_register(band_register(b, BAND_WEIGHT_COMMIT), 32'h1);
    end
    first_edge = tx_cycle + 40;
    start_loop(first_edge);
    loop_closed = 1'b0;
    wait_until_tx(first_edge + 40);
    for (int b = 0; b < 2; b++) begin
      correction_i[b] = 16'h1000;
      correction_q[b] = 16'h0000;
      write_correction(b);
      set_rls(b, 1'b1, 1'b0);
      read_count(b, count[b]);
    end
    wait_updates(count, 12, 12_000);
    for (int b = 0; b < 2; b++) begin
      read_register(band_register(b, BAND_ERROR_POWER), status);
      check(status == 0, $sformatf("band %0d: error power %0d with no observation and fixed weights", b, status));
      read_weight(b, 0, weight_i, weight_q);
      check(weight_i == 32'h0004_0000 && weight_q == -32'sh0002_0000,
            $sformatf("band %0d: weight (%0d, %0d) moved with no observation", b, weight_i, weight_q));
    end

    // Observation gain: with zero beats the basis is zero, so each update's error is e itself.
    // A tone of 2048 on each band's frequency gives |e| = 162 * 4 * 2048 at the decimator.
    source = SOURCE_CONSTANT;
    constant_beat = '0;
    obs_tones = 1'b1;
    wait_tx(32 * (band_delay[0] + 16));
    read_count(0, count[0]);
    read_count(1, count[1]);
    wait_updates(count, 3, 6000);
    for (int b = 0; b < 2; b++) begin
      read_register(band_register(b, BAND_ERROR_POWER), status);
      power[b] = real'(status) / (162.0 * 4.0 * OBS_TONE) ** 2 * 65536.0;
      check(power[b] > 0.99 && power[b] < 1.01,
            $sformatf("band %0d: error power %0d is %.4f of a tone through the observation path", b, status,
                      power[b]));
    end
    obs_tones = 1'b0;
    source = SOURCE_CARRIERS;
    loop_closed = 1'b1;
    wait_tx(1000);
    measure_loop_correction();

    // DR1, DR15: the basis turned to each phase by carrier 1, with the fastest forgetting
    for (int phase = 0; phase < 4; phase++) begin
      zero_weights();
      turn_carrier1(-0.25 * phase);
      wait_tx(1000);
      converge($sformatf("basis at %0d degrees", 90 * phase), 48, depth);
    end

    // DR6: carrier 1 off for 85 updates or more, which take a diagonal of P from the bound of
    // 256.0 to beyond the 32-bit limit at m = 4 if the bound is not applied, then on again
    carrier_on[1] = 1'b0;
    read_count(0, count[0]);
    read_count(1, count[1]);
    wait_tx(95 * 490);
    read_count(0, later[0]);
    read_count(1, later[1]);
    note($sformatf("carrier 1 off for %0d and %0d updates", later[0] - count[0], later[1] - count[1]));
    check(later[0] - count[0] >= 85 && later[1] - count[1] >= 85,
          $sformatf("carrier 1 off for only %0d and %0d updates", later[0] - count[0], later[1] - count[1]));
    carrier_on[1] = 1'b1;
    converge("carrier 1 back after a long absence", 48, depth);

    // second review (c): obs_rst_n alone on converged bands
    read_count(0, count[0]);
    read_count(1, count[1]);
    random_moment();
    pulse_reset(RESET_OBS);
    fork
      meter_window(6000, power);
      begin
        wait_tx(1500);
        for (int b = 0; b < 2; b++) begin
          read_register(band_register(b, BAND_STATUS), status);
          check(status[4] && status[3:1] == 2 && !status[0],
                $sformatf("obs_rst_n on a converged loop: band %0d BAND_STATUS 0x%02h", b, status));
        end
      end
    join
    read_count(0, later[0]);
    read_count(1, later[1]);
    check(later[0] - count[0] <= 1 && later[1] - count[1] <= 1,
          $sformatf("obs_rst_n on a converged loop: %0d and %0d updates with a stale correction word",
                    later[0] - count[0], later[1] - count[1]));
    for (int b = 0; b < 2; b++) begin
      note($sformatf("obs_rst_n on a converged loop: band %0d output %.1f dBFS against leakage %.1f dBFS meanwhile", b,
                     power[b], power[b + 2]));
      check(power[b + 2] - power[b] >= CONVERGED_DB,
            $sformatf("obs_rst_n on a converged loop: band %0d cancellation fell to %.1f dB", b, power[b + 2] - power[b]));
      write_correction(b);
    end
    converge("correction word written after obs_rst_n", 16, depth);

    // DR7: tx_rst_n while updates run, then the loop must converge again
    wait_tx(random_range(0, 500));
    random_moment();
    pulse_reset(RESET_TX);
    wait_tx(FAR_START_CYCLES + 8);
    configure_loop(4);
    relock(0, first_edge);
    wait_until_tx(first_edge + 40);
    for (int b = 0; b < 2; b++)
      write_correction(b);
    converge("tx_rst_n during updates", 48, depth);

    // second review (d): a sync that retunes band 1 while it updates alone
    set_rls(0, 1'b0, 1'b0);
    wait_tx(600);
    write_register(band_register(1, BAND_FREQ), band_word(BAND0_MHZ + 187.5 + 62.5));
    write_register(REG_CONTROL, 32'h3);
    for (int pass = 0; pass < 2; pass++) begin
      wait_tx(800);
      for (int b = 0; b < 2; b++) begin
        nonzero = 0;
        for (int t = 0; t < TERMS; t++) begin
          read_weight(b, t, weight_i, weight_q);
          nonzero += weight_i != 0 || weight_q != 0;
        end
        if (b == 1)
          check(nonzero == 0, $sformatf("sync that retuned band 1: %0d of its weights not cleared", nonzero));
        else
          check(nonzero > 0, "sync that kept band 0's words cleared its weights");
      end
    end
  endtask

  // LONG LOOP DELAY
  // A loop delay of 64 band samples, against an update about every 16: the output must never
  // exceed the leakage while the weights converge.
  task automatic run_delay();
    real    depth [2];
    longint start [2];

    watchdog_cycles = 300_000;
    analog_delay = 64 * 32 - 224;
    reset_all();
    read_band_count();
    configure_loop(6);
    check(band_delay[0] == 64, $sformatf("loop delay of %0d band samples", band_delay[0]));
    start_loop(tx_cycle + 40);
    wait_tx(3000);
    measure_loop_correction();
    wait_tx(2048);
    meter_track();
    converge("loop delay of 64 band samples", 48, depth);
    for (int b = 0; b < 2; b++) begin
      note($sformatf("band %0d: largest output over leakage in a %0d-cycle block while converging: %.1f dB", b,
                     BLOCK_CYCLES, decibels(block_worst[b])));
      check(decibels(block_worst[b]) <= 1.0,
            $sformatf("loop delay of 64 band samples: band %0d output %.1f dB above the leakage while converging", b,
                      decibels(block_worst[b])));
    end
  endtask
