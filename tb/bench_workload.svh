  // CARRIER LATENCY
  // An impulse beat on carrier 0 gives a response whose energy centre is the carrier latency.
  localparam int RESPONSE_CYCLES = 512;

  bit     response_on = 1'b0;
  real    response_energy;
  real    response_moment;

  always @(negedge tx_clk) begin : response_recorder
    real energy;

    if (response_on && tx_cycle >= impulse_edge && tx_cycle < impulse_edge + RESPONSE_CYCLES) begin
      energy = real'(lane(dac_data, 0)) ** 2 + real'(lane(dac_data, 1)) ** 2;
      response_energy += energy;
      response_moment += energy * real'(tx_cycle - impulse_edge);
    end
  end

  task automatic measure_latency(output real latency);
    impulse_edge = next_beat_edge(tx_cycle + 8);
    impulse_beat = 64'h0000_0000_0000_4000;
    response_energy = 0.0;
    response_moment = 0.0;
    response_on = 1'b1;
    source = SOURCE_IMPULSE;
    wait_until_tx(impulse_edge + RESPONSE_CYCLES + 2);
    response_on = 1'b0;
    latency = response_energy > 0.0 ? response_moment / response_energy : -1.0;
  endtask

  // UPDATE INTERVAL
  // Polls one band's update count for a window. The interval between two changes seen is
  // known to within one read, about 80 tx cycles.
  task automatic largest_update_interval(int band, longint cycles, output longint largest);
    longint count;
    longint last_count;
    longint last_change = -1;
    longint stop = tx_cycle + cycles;

    largest = 0;
    read_count(band, last_count);
    while (tx_cycle < stop) begin
      read_count(band, count);
      if (count != last_count) begin
        if (last_change >= 0 && (apb_setup_cycle - last_change) / (count - last_count) > largest)
          largest = (apb_setup_cycle - last_change) / (count - last_count);
        last_change = apb_setup_cycle;
        last_count = count;
      end
    end
    if (last_change < 0)
      largest = cycles;
  endtask

  // WORKLOAD
  task automatic run_workload();
    real    latency;
    real    leakage [METERS];
    real    residual [METERS];
    longint start [2];
    longint interval [2];
    longint window_start;
    longint changes;
    logic [31:0] value;

    watchdog_cycles = 250_000;
    reset_all();
    read_band_count();
    configure_loop(6);
    write_register(REG_CONTROL, 32'h3);
    start_beats(SOURCE_IMPULSE, tx_cycle + 24);
    measure_latency(latency);
    note($sformatf("carrier impulse response centred %.2f cycles after its port edge", latency));
    check(latency > 229.5 && latency < 230.5, $sformatf("carrier latency %.2f cycles, 230 expected", latency));

    source = SOURCE_CARRIERS;
    loop_closed = 1'b1;
    wait_tx(3000);
    meter_window(8192, leakage);
    note($sformatf("in-band power with zero weights: %.1f and %.1f dBFS", leakage[0], leakage[1]));

    measure_loop_correction();
    for (int b = 0; b < 2; b++) begin
      set_rls(b, 1'b1, 1'b0);
      read_count(b, start[b]);
    end
    wait_updates(start, 48, 30_000);

    window_start = tx_cycle;
    changes = dac_changes;
    fork
      meter_window(8192, residual);
      begin
        largest_update_interval(0, 4096, interval[0]);
        largest_update_interval(1, 4096, interval[1]);
      end
    join
    changes = dac_changes - changes;
    figure("dac_samples_per_kcycle", (1000 * changes + (tx_cycle - window_start) / 2) / (tx_cycle - window_start));
    figure("carrier_latency_cycles", longint'($floor(latency + 0.5)));
    figure("rls_update_cycles_per_band", (interval[0] > interval[1] ? interval[0] : interval[1]) / bands);
    figure("cancellation_depth_db", longint'($floor((residual[2] - residual[0] < residual[3] - residual[1] ?
                                                       residual[2] - residual[0] : residual[3] - residual[1]))));
    for (int b = 0; b < 2; b++) begin
      note($sformatf("band %0d: output %.1f dBFS before and %.1f dBFS after, leakage %.1f dBFS, depth %.1f dB, updates every %0d cycles",
                     b, leakage[b], residual[b], residual[b + 2], residual[b + 2] - residual[b], interval[b]));
      check(residual[b + 2] - residual[b] >= DEPTH_DB,
            $sformatf("band %0d: cancellation depth %.1f dB, %.0f dB required", b, residual[b + 2] - residual[b],
                      DEPTH_DB));
      check(leakage[b] - leakage[b + 2] < 0.5 && leakage[b + 2] - leakage[b] < 0.5,
            $sformatf("band %0d: output %.1f dBFS with zero weights differs from the leakage %.1f dBFS", b,
                      leakage[b], leakage[b + 2]));
      check(interval[b] <= 256 * bands,
            $sformatf("band %0d: %0d cycles between updates, %0d allowed", b, interval[b], 256 * bands));
    end
    read_register(REG_MISSING_COUNT, value);
    check(value == 0, $sformatf("workload: %0d missing beats", value));
  endtask
