  // CAPTURE MODE
  // With scan_mode high and scan_en low the tx and obs domains see only the pulses of their
  // clock controllers, and pclk_core follows scan_clk, which the bench holds low, so the
  // register interface stands still. scan_mode changes while pclk is low, so that both inputs
  // of the pclk mux are low.
  longint obs_edges_gated = 0;               // obs_clk rising edges while scan_mode is high
  bit     pulse_watch = 1'b0;
  int     pulse_count;
  longint pulse_first;
  longint pulse_last;
  longint pulse_offset = -1;                 // tx_clk edges from the trigger to a single pulse

  always @(posedge obs_clk) begin : gated_obs_edges
    if (scan_mode)
      obs_edges_gated++;
  end

  // Every tx pulse moves the DAC output, since the carrier turns by 22.5 degrees a cycle.
  always @(negedge tx_clk) begin : pulse_monitor
    if (pulse_watch && dac_data != dac_previous) begin
      if (pulse_count == 0)
        pulse_first = tx_cycle;
      pulse_last = tx_cycle;
      pulse_count++;
    end
  end

  task automatic enter_capture();
    @(negedge pclk);
    scan_mode = 1'b1;
    obs_edges_gated = 0;
    wait_obs(4);
  endtask

  // Leaves while pclk is low, on the falling obs_clk edge at which the obs domain has missed a
  // multiple of three edges, so that its frame moves by a whole number of tx_clk cycles. That
  // takes at most two more obs_clk edges, which come within 3 ns of the 5 ns low phase.
  task automatic leave_capture(int obs_pulses);
    @(negedge pclk);
    while ((obs_edges_gated - longint'(obs_pulses)) % 3 != 0)
      @(negedge obs_clk);
    scan_mode = 1'b0;
    wait_tx(8);
  endtask

  // The trigger rises a quarter period after a falling edge of tx_clk and stays high until the
  // pulses are out. The tx pulses are counted from the DAC output.
  task automatic start_trigger(bit obs_domain, bit double_pulse, output longint trigger_cycle);
    scan_occ_sel = obs_domain;
    scan_occ_double = double_pulse;
    wait_tx(2);
    #(0.25 * tx_period);
    trigger_cycle = tx_cycle;
    pulse_count = 0;
    pulse_watch = 1'b1;
    scan_occ_trigger = 1'b1;
  endtask

  task automatic end_trigger(longint trigger_cycle);
    wait_until_tx(trigger_cycle + 24);
    scan_occ_trigger = 1'b0;
    wait_tx(12);
    #(0.25 * tx_period);
    pulse_watch = 1'b0;
  endtask

  task automatic capture(string what, bit obs_domain, bit double_pulse);
    longint trigger_cycle;
    int     expected = obs_domain ? 0 : double_pulse ? 2 : 1;

    start_trigger(obs_domain, double_pulse, trigger_cycle);
    end_trigger(trigger_cycle);
    check(pulse_count == expected, $sformatf("%s: %0d tx_clk pulses, %0d expected", what, pulse_count, expected));
    if (pulse_count == 0 || obs_domain)
      return;
    check(real'(pulse_first - trigger_cycle) - 0.75 >= 7.0,
          $sformatf("%s: first pulse %.2f tx_clk periods after the trigger, 7 at least", what,
                    real'(pulse_first - trigger_cycle) - 0.75));
    if (pulse_offset < 0)
      pulse_offset = pulse_first - trigger_cycle;
    check(pulse_first - trigger_cycle == pulse_offset,
          $sformatf("%s: first pulse %0d tx_clk edges after the trigger, %0d before", what,
                    pulse_first - trigger_cycle, pulse_offset));
    if (double_pulse)
      check(pulse_last - pulse_first == 1,
            $sformatf("%s: pulses %0d tx_clk cycles apart", what, pulse_last - pulse_first));
  endtask

  // OBS FRAME POSITION
  // OBS_INDEX steps once every 24 obs_clk cycles, which is 32 tx_clk cycles. A read set up on
  // frame_anchor + 32 n + offset gives the index less n, which steps at one offset of 32: the
  // frame position. Four tx_clk cycles hold three obs_clk cycles, so an obs domain held back
  // by 3 m edges moves the position by exactly 4 m.
  longint frame_anchor;

  task automatic obs_index_at(int offset, output logic [15:0] value);
    logic [31:0] word;
    longint      n = (tx_cycle + 40 - frame_anchor - longint'(offset) + 31) / 32;

    read_register_at(REG_OBS_INDEX, word, frame_anchor + 32 * n + longint'(offset));
    value = word[15:0] - 16'(n);
  endtask

  task automatic obs_frame_position(output int position);
    logic [15:0] first;
    logic [15:0] last;
    logic [15:0] value;
    int          low = 0;
    int          high = 31;
    int          middle;

    obs_index_at(0, first);
    obs_index_at(31, last);
    position = 0;
    if (last == first)
      return;
    check(last == first + 16'd1, $sformatf("OBS_INDEX moved by %0d within one frame", 16'(last - first)));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      obs_index_at(middle, value);
      if (value == first)
        low = middle;
      else
        high = middle;
    end
    position = high;
  endtask

  // RESET OVER ONE PULSE
  // tx_rst_n reaches the tx flops directly in scan mode. It is low at the rising edge of a
  // single pulse and rises again while that pulse is high, so only the pulse's rising edge can
  // clear the domain.
  task automatic reset_over_pulse();
    longint trigger_cycle;

    start_trigger(1'b0, 1'b0, trigger_cycle);
    tx_rst_n = 1'b0;
    wait_until_tx(trigger_cycle + pulse_offset - 1);
    check(dac_data != '0, "reset over a capture pulse: the DAC output was zero before the pulse");
    #(0.75 * tx_period);
    tx_rst_n = 1'b1;
    check(dac_data == '0, $sformatf("reset over a capture pulse: DAC output 0x%08h after the pulse", dac_data));
    end_trigger(trigger_cycle);
    check(pulse_count == 1, $sformatf("reset over a capture pulse: %0d pulses", pulse_count));
  endtask

  // Locks anew on the bench's beat grid, with a sync that keeps every word.
  task automatic relock_constant();
    longint first_edge;

    write_register(REG_CONTROL, 32'h0);
    source = SOURCE_IDLE;
    write_register(REG_CONTROL, 32'h3);
    first_edge = tx_cycle + 24;
    start_beats(SOURCE_CONSTANT, first_edge);
    wait_until_tx(first_edge + 400);
  endtask

  // A pair comes every eight band samples, 256 tx_clk cycles, and a band that updates alone
  // takes each one.
  task automatic updates_in_window(string what, longint cycles);
    longint start;
    longint count;
    longint expected = cycles / 256 - 1;

    read_count(0, start);
    wait_tx(cycles);
    read_count(0, count);
    note($sformatf("%s: %0d updates in %0d cycles", what, count - start, cycles));
    check(count - start >= expected,
          $sformatf("%s: %0d updates in %0d cycles, %0d expected", what, count - start, cycles, expected));
  endtask

  // ALPHA OF A FIRST UPDATE
  // With constant beats and a basis NCO that barely turns every term of band 0 is constant.
  // From P = delta I the first update has alpha = lambda + delta |u|^2 / 2^30 for m = 8, with
  // |u|^2 over the eight terms, of which 4 to 7 repeat 0 to 3.
  function automatic logic [31:0] delta_for_alpha(real alpha);
    real x0_re = real'(signed'(constant_beat[15:0]));
    real x0_im = real'(signed'(constant_beat[31:16]));
    real x1_re = real'(signed'(constant_beat[47:32]));
    real x1_im = real'(signed'(constant_beat[63:48]));
    real g0 = (x0_re * x0_re + x0_im * x0_im) / 32768.0;
    real g1 = (x1_re * x1_re + x1_im * x1_im) / 32768.0;
    real g01 = g0 * g1 / 32768.0;
    real t_re = (x0_re * x0_re - x0_im * x0_im) / 32768.0;
    real t_im = 2.0 * x0_re * x0_im / 32768.0;
    real b_re = (t_re * x1_re + t_im * x1_im) / 32768.0;
    real b_im = (t_im * x1_re - t_re * x1_im) / 32768.0;
    real h_power = (b_re * b_re + b_im * b_im) * (32767.0 / 32768.0) ** 2;
    real u_power = 2.0 * h_power * (1.0 + (g0 / 32768.0) ** 2 + (g1 / 32768.0) ** 2 + (g01 / 32768.0) ** 2);
    real lambda = 65281.0;                   // m = 8

    return 32'(longint'($floor((alpha - lambda) * 1073741824.0 / u_power + 0.5)));
  endfunction

  // CAPTURE RUN
  task automatic run_capture();
    logic [31:0] value;
    int          old_position;
    int          new_position;
    int          expected;
    int          refused;
    int          weight_i;
    int          weight_q;
    longint      trigger_cycle;
    longint      count;
    longint      later;
    string       when [2] = '{"before", "after"};
    longint      first_edge;
    longint      pair_edge;

    watchdog_cycles = 60_000;
    reset_all();
    read_band_count();

    // constant beats, carrier 0 at 62.5 MHz, band 0 on 2 f0 - f1, and an aligned obs frame
    constant_beat = 64'h0000_4000_0000_2000;
    write_register(REG_CARRIER0_FREQ, carrier_word(62.5));
    write_register(band_register(0, BAND_FREQ), band_word(125.0));
    write_register(REG_CONTROL, 32'h3);
    first_edge = tx_cycle + 24;
    start_beats(SOURCE_CONSTANT, first_edge);
    wait_tx(400);
    read_register(REG_OBS_STATUS, value);
    check(value == 32'h1, $sformatf("OBS_STATUS 0x%08h after the sync", value));

    // With the loop delay at its reset value of 0 the error entry of a new pair arrives after
    // the pair is first tried, so each pair is taken on a second try.
    correction_i[0] = 16'h1000;
    correction_q[0] = 16'h0000;
    write_correction(0);
    set_band_control(0, 0, 1'b1, 1'b1, 1'b0);
    wait_tx(1000);
    updates_in_window("band 0 with a loop delay of 0", 2048);

    // P starts as delta I when rls_enable rises. An alpha at or below 0 skips every update, and
    // one up to 2^15 clips the reciprocal but still updates.
    set_rls(0, 1'b0, 1'b0);
    write_register(band_register(0, BAND_DELTA), delta_for_alpha(-32768.0));
    set_rls(0, 1'b1, 1'b0);
    read_count(0, count);
    wait_tx(2048);
    read_count(0, later);
    check(later == count, $sformatf("alpha of -32768: %0d updates in 2048 cycles, none expected", later - count));
    set_rls(0, 1'b0, 1'b0);
    write_register(band_register(0, BAND_DELTA), delta_for_alpha(16384.0));
    set_rls(0, 1'b1, 1'b0);
    read_count(0, count);
    wait_tx(1024);
    read_count(0, later);
    check(later > count, "alpha of 16384: no update in 1024 cycles");
    set_band_control(0, 0, 1'b0, 1'b0, 1'b0);
    write_register(band_register(0, BAND_DELTA), 32'h0080_0000);

    // Band 1 probes alone with its loop delay at 0. Its candidate moves on 69 cycles after each
    // multiple of 256 from the sync beat, the engine tries the new pair at once and fails, and the
    // pair's error entry arrives 32 cycles after the move. In between the band has no new pair.
    // The reads take the status 14 to 26 cycles after a move.
    correction_i[1] = 16'h1000;
    correction_q[1] = 16'h0000;
    write_correction(1);
    set_band_control(1, 1, 1'b0, 1'b1, 1'b1);
    wait_tx(600);
    for (int i = 0; i < 4; i++) begin
      pair_edge = first_edge + 256 * ((tx_cycle - first_edge) / 256 + 2) + 68 + 4 * i;
      read_register_at(band_register(1, BAND_STATUS), value, pair_edge);
      check(value[4] && value[3:1] == 5,
            $sformatf("band 1 BAND_STATUS 0x%02h %0d cycles after its candidate moved, hold reason 5 expected", value,
                      14 + 4 * i));
    end
    set_band_control(1, 1, 1'b0, 1'b0, 1'b0);

    frame_anchor = tx_cycle;
    obs_frame_position(old_position);

    // pulse counts of each controller, then a wait with no trigger
    enter_capture();
    capture("single tx capture", 1'b0, 1'b0);
    capture("double tx capture", 1'b0, 1'b1);
    capture("single obs capture", 1'b1, 1'b0);
    capture("double obs capture", 1'b1, 1'b1);
    capture("second double obs capture", 1'b1, 1'b1);
    capture("single tx capture after obs captures", 1'b0, 1'b0);
    pulse_count = 0;
    pulse_watch = 1'b1;
    wait_tx(100);
    pulse_watch = 1'b0;
    check(pulse_count == 0, $sformatf("capture mode without a trigger: %0d tx_clk pulses", pulse_count));
    leave_capture(5);
    note($sformatf("a single tx capture pulses %0d tx_clk edges after the trigger", pulse_offset));

    // the obs frame moved by the edges that its domain missed
    obs_frame_position(new_position);
    expected = int'((longint'(old_position) + 4 * (obs_edges_gated - 5) / 3) % 32);
    note($sformatf("obs frame position %0d before and %0d after %0d gated obs_clk edges with 5 pulses", old_position,
                   new_position, obs_edges_gated));
    check(new_position == expected,
          $sformatf("obs frame position %0d after capture, %0d expected for 5 obs pulses in %0d gated edges",
                    new_position, expected, obs_edges_gated));

    // both banks of both bands hold nonzero weights, then a reset over one pulse clears them
    relock_constant();
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < TERMS; t++)
        write_weight(b, t, 32'h0001_0000 * (t + 1) + b, -32'sh0000_1000 * (t + 1));
      write_register(band_register(b, BAND_WEIGHT_COMMIT), 32'd1);
      for (int t = 0; t < TERMS; t++)
        write_weight(b, t, -32'sh0002_0000 * (t + 1), 32'h0000_3000 * (t + 1) + b);
    end
    read_weight(1, 4, weight_i, weight_q);
    check(weight_i == 32'h0005_0001 && weight_q == -32'sh0000_5000,
          $sformatf("band 1 term 4 weight (%0d, %0d) after its commit", weight_i, weight_q));

    enter_capture();
    reset_over_pulse();
    start_trigger(1'b0, 1'b1, trigger_cycle);
    end_trigger(trigger_cycle);
    leave_capture(0);
    read_after_reset("reset over a capture pulse", REG_CARRIER0_FREQ, value, refused);
    check(value == 0, $sformatf("reset over a capture pulse: CARRIER0_FREQ reads 0x%08h", value));
    read_register(REG_CONTROL, value);
    check(value == 0, $sformatf("reset over a capture pulse: CONTROL reads 0x%08h", value));
    for (int pass = 0; pass < 2; pass++) begin
      for (int b = 0; b < 2; b++) begin
        for (int t = 0; t < TERMS; t++) begin
          read_weight(b, t, weight_i, weight_q);
          check(weight_i == 0 && weight_q == 0,
                $sformatf("reset over a capture pulse: band %0d term %0d weight (%0d, %0d) %s the commit", b, t,
                          weight_i, weight_q, when[pass]));
        end
        if (pass == 0)
          write_register(band_register(b, BAND_WEIGHT_COMMIT), 32'd1);
      end
    end
  endtask
