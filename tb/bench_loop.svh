  // TRANSMITTER AND OBSERVATION RECEIVER
  // The transmitter is y = x + a3 x |x|^2 on each DAC sample, held for one tx_clk period.
  // The receiver sees y after a fixed delay, samples it on every obs_clk edge, applies a
  // complex gain and quantizes to 14 bits.
  localparam int ANALOG_DEPTH = 4096;

  bit  loop_closed = 1'b0;
  real leak_re = -0.4;                       // a3
  real leak_im = 0.15;
  real receiver_re = 0.8 * $cos(0.9);
  real receiver_im = 0.8 * $sin(0.9);
  int  analog_delay = 36;                    // tx cycles
  logic [13:0] obs_constant_i = '0;          // observation input while the loop is open
  logic [13:0] obs_constant_q = '0;
  bit          obs_tones = 1'b0;             // one tone on each band's frequency instead
  bit          obs_count = 1'b0;             // the obs_clk cycle count instead, I and its complement Q
  logic [31:0] obs_tone_step [2];            // 4k, the obs NCO step of each band
  logic [31:0] obs_tone_phase [2] = '{32'd0, 32'd0};
  real analog_re [ANALOG_DEPTH];
  real analog_im [ANALOG_DEPTH];

  // DAC activity
  logic [31:0] dac_previous = '0;
  longint      dac_changes = 0;

  always @(negedge tx_clk) begin : transmitter
    real x_re;
    real x_im;
    real power;
    real distortion_re;
    real distortion_im;

    if (dac_data != dac_previous)
      dac_changes++;
    dac_previous <= dac_data;
    if (meters_on) begin
      x_re = real'(lane(dac_data, 0)) / 32768.0;
      x_im = real'(lane(dac_data, 1)) / 32768.0;
      power = x_re * x_re + x_im * x_im;
      distortion_re = (leak_re * x_re - leak_im * x_im) * power;
      distortion_im = (leak_re * x_im + leak_im * x_re) * power;
      analog_re[tx_cycle % ANALOG_DEPTH] = x_re + distortion_re;
      analog_im[tx_cycle % ANALOG_DEPTH] = x_im + distortion_im;
      meter_sample(x_re + distortion_re, x_im + distortion_im, distortion_re, distortion_im);
    end
  end

  function automatic logic [13:0] clip14(real value);
    real rounded = $floor(value + 0.5);
    if (rounded > 8191.0)
      return 14'sd8191;
    if (rounded < -8192.0)
      return -14'sd8192;
    return 14'(int'(rounded));
  endfunction

  localparam real OBS_TONE = 2048.0;         // amplitude of each tone, 14-bit units

  always @(negedge obs_clk) begin : receiver
    real    t;
    longint held;
    real    y_re;
    real    y_im;

    if (loop_closed) begin
      t = obs_rise0 + real'(obs_cycle) * obs_period - real'(analog_delay) * tx_period;
      held = longint'($floor((t - tx_rise0) / tx_period)) + 1;
      if (held > tx_cycle || held <= tx_cycle - ANALOG_DEPTH + 2)
        fail($sformatf("receiver reads tx sample %0d outside the kept samples", held));
      y_re = analog_re[held % ANALOG_DEPTH];
      y_im = analog_im[held % ANALOG_DEPTH];
      obs_data_i <= clip14(8192.0 * (receiver_re * y_re - receiver_im * y_im));
      obs_data_q <= clip14(8192.0 * (receiver_re * y_im + receiver_im * y_re));
    end else if (obs_tones) begin
      y_re = 0.0;
      y_im = 0.0;
      for (int b = 0; b < 2; b++) begin
        y_re += OBS_TONE * $cos(2.0 * 3.14159265358979323846 * real'(obs_tone_phase[b]) / 4294967296.0);
        y_im += OBS_TONE * $sin(2.0 * 3.14159265358979323846 * real'(obs_tone_phase[b]) / 4294967296.0);
        obs_tone_phase[b] += obs_tone_step[b];
      end
      obs_data_i <= clip14(y_re);
      obs_data_q <= clip14(y_im);
    end else if (obs_count) begin
      obs_data_i <= 14'(obs_cycle);
      obs_data_q <= ~14'(obs_cycle);
    end else begin
      obs_data_i <= obs_constant_i;
      obs_data_q <= obs_constant_q;
    end
  end

  // IN-BAND METERS
  // Each meter mixes a signal down by its band frequency and filters it with four 32-sample
  // boxcars, which have nulls every 31.25 MHz from the band. The carriers and every image of
  // the loop are placed on those nulls. Meters 0 and 1 see the transmitter output in bands 0
  // and 1, meters 2 and 3 its distortion alone, which is the leakage without cancellation.
  localparam int METER_LENGTH = 32;
  localparam int METERS = 4;
  localparam int BLOCK_CYCLES = 1024;
  localparam real METER_SCALE = 1.0 / 1048576.0;   // 1 / 32^4

  bit     meters_on = 1'b0;                  // the transmitter model and meters run
  real    mixer_re [2];                      // phasor of each band, turning at its frequency
  real    mixer_im [2];
  real    mixer_step_re [2];
  real    mixer_step_im [2];
  real    meter_history [METERS][4][METER_LENGTH][2];
  real    meter_sum [METERS][4][2];
  int     meter_slot = 0;
  bit     meter_on = 1'b0;
  real    meter_energy [METERS];
  longint meter_count = 0;
  real    block_energy [METERS];
  int     block_count = 0;
  real    block_worst [2];                   // largest ratio of output to leakage in a block

  // Every real starts at zero, since a gate-level run fills variables without an initial value.
  initial begin : meter_clear
    for (int b = 0; b < 2; b++) begin
      mixer_re[b] = 1.0;
      mixer_im[b] = 0.0;
      mixer_step_re[b] = 1.0;
      mixer_step_im[b] = 0.0;
      block_worst[b] = 0.0;
    end
    for (int m = 0; m < METERS; m++) begin
      meter_energy[m] = 0.0;
      block_energy[m] = 0.0;
      for (int stage = 0; stage < 4; stage++) begin
        for (int part = 0; part < 2; part++) begin
          meter_sum[m][stage][part] = 0.0;
          for (int i = 0; i < METER_LENGTH; i++)
            meter_history[m][stage][i][part] = 0.0;
        end
      end
    end
    for (int i = 0; i < ANALOG_DEPTH; i++) begin
      analog_re[i] = 0.0;
      analog_im[i] = 0.0;
    end
  end

  function automatic void meter_sample(real y_re, real y_im, real d_re, real d_im);
    real value [2];
    real next_re;
    real magnitude;
    real energy;
    int  b;

    for (int m = 0; m < METERS; m++) begin
      b = m % 2;
      value[0] = (m < 2 ? y_re : d_re) * mixer_re[b] - (m < 2 ? y_im : d_im) * mixer_im[b];
      value[1] = (m < 2 ? y_re : d_re) * mixer_im[b] + (m < 2 ? y_im : d_im) * mixer_re[b];
      for (int stage = 0; stage < 4; stage++) begin
        for (int part = 0; part < 2; part++) begin
          meter_sum[m][stage][part] += value[part] - meter_history[m][stage][meter_slot][part];
          meter_history[m][stage][meter_slot][part] = value[part];
          value[part] = meter_sum[m][stage][part];
        end
      end
      energy = (value[0] * value[0] + value[1] * value[1]) * METER_SCALE * METER_SCALE;
      if (meter_on)
        meter_energy[m] += energy;
      block_energy[m] += energy;
    end

    // turn the mixers, and keep their magnitude at one
    for (b = 0; b < 2; b++) begin
      next_re = mixer_re[b] * mixer_step_re[b] - mixer_im[b] * mixer_step_im[b];
      mixer_im[b] = mixer_re[b] * mixer_step_im[b] + mixer_im[b] * mixer_step_re[b];
      mixer_re[b] = next_re;
      if (meter_slot == 0) begin
        magnitude = $sqrt(mixer_re[b] * mixer_re[b] + mixer_im[b] * mixer_im[b]);
        mixer_re[b] /= magnitude;
        mixer_im[b] /= magnitude;
      end
    end

    if (meter_on)
      meter_count++;
    meter_slot = (meter_slot + 1) % METER_LENGTH;
    block_count++;
    if (block_count == BLOCK_CYCLES) begin
      for (b = 0; b < 2; b++) begin
        if (block_energy[b] / (block_energy[b + 2] + 1.0e-30) > block_worst[b])
          block_worst[b] = block_energy[b] / (block_energy[b + 2] + 1.0e-30);
      end
      for (int m = 0; m < METERS; m++)
        block_energy[m] = 0.0;
      block_count = 0;
    end
  endfunction

  function automatic void meter_tune(int band, logic [31:0] band_word);
    real angle = -2.0 * 3.14159265358979323846 * 3.0 * real'(signed'(band_word)) / 4294967296.0;

    mixer_step_re[band] = $cos(angle);
    mixer_step_im[band] = $sin(angle);
    meters_on = 1'b1;
  endfunction

  function automatic void meter_track();
    block_worst[0] = 0.0;
    block_worst[1] = 0.0;
  endfunction

  // mean power of each meter over a window, in dB of full scale
  task automatic meter_window(longint cycles, output real power [METERS]);
    meter_count = 0;
    for (int m = 0; m < METERS; m++)
      meter_energy[m] = 0.0;
    meter_on = 1'b1;
    wait_tx(cycles);
    meter_on = 1'b0;
    for (int m = 0; m < METERS; m++)
      power[m] = decibels(meter_energy[m] / real'(meter_count));
  endtask

  function automatic real decibels(real power);
    return 10.0 * $log10(power > 1.0e-30 ? power : 1.0e-30);
  endfunction

  // BAND SETTINGS
  localparam logic [31:0] ONE = 32'h0010_0000;  // 1.0 in Q4.20
  localparam int TEST_WEIGHT = 32'h0008_0000;   // 0.5
  localparam int PROBE_PAIRS = 64;
  localparam int PAIR_CYCLES = 8 * 32;
  localparam real DEPTH_DB = 20.0;           // cancellation asked of the workload
  localparam real CONVERGED_DB = 15.0;       // cancellation that shows a loop has converged

  int          bands = 2;                    // NUM_BANDS read from VERSION
  logic [31:0] band_control [MAX_BANDS];
  int          band_delay [MAX_BANDS];
  logic [15:0] correction_i [MAX_BANDS];
  logic [15:0] correction_q [MAX_BANDS];
  real         loop_gain_re [MAX_BANDS];
  real         loop_gain_im [MAX_BANDS];

  task automatic read_band_count();
    logic [31:0] version;

    read_register(REG_VERSION, version);
    check(version[31:16] == 16'h0001, $sformatf("VERSION reads 0x%08h", version));
    bands = int'(version[7:0]);
    check(bands >= 2 && bands <= MAX_BANDS, $sformatf("VERSION gives %0d bands", bands));
    if (bands < 2 || bands > MAX_BANDS)
      bands = 2;
  endtask

  task automatic set_band_control(int band, int product, bit band_enable, bit rls_enable, bit probe_enable);
    band_control[band] = {21'd0, probe_enable, rls_enable, band_enable, 6'd0, 2'(product)};
    write_register(band_register(band, BAND_CONTROL), band_control[band]);
  endtask

  task automatic set_rls(int band, bit rls_enable, bit probe_enable);
    set_band_control(band, int'(band_control[band][1:0]), band_control[band][8], rls_enable, probe_enable);
  endtask

  task automatic write_weight(int band, int term, int weight_i, int weight_q);
    write_register(band_register(band, BAND_WEIGHT + 8'(8 * term)), 32'(weight_i));
    write_register(band_register(band, BAND_WEIGHT + 8'(8 * term + 4)), 32'(weight_q));
  endtask

  // writes a whole idle bank with one weight on term 0 and commits it
  task automatic load_term0(int band, int weight_i, int weight_q);
    write_weight(band, 0, weight_i, weight_q);
    for (int t = 1; t < TERMS; t++)
      write_weight(band, t, 0, 0);
    write_register(band_register(band, BAND_WEIGHT_COMMIT), 32'd1);
  endtask

  task automatic read_weight(int band, int term, output int weight_i, output int weight_q);
    logic [31:0] value;

    read_register(band_register(band, BAND_WEIGHT + 8'(8 * term)), value);
    weight_i = int'(signed'(value));
    read_register(band_register(band, BAND_WEIGHT + 8'(8 * term + 4)), value);
    weight_q = int'(signed'(value));
  endtask

  task automatic read_count(int band, output longint count);
    logic [31:0] value;

    read_register(band_register(band, BAND_UPDATE_COUNT), value);
    count = longint'(value);
  endtask

  // LOOP PROBE
  // Runs the loop-correction procedure on bands 0 and 1 together and writes the word.
  task automatic measure_loop_correction();
    longint      probe_power [2][2];
    longint      probe_corr [2][2][2];
    logic [31:0] value;
    logic [31:0] previous;
    real         corr_re;
    real         corr_im;
    real         power;
    real         scale;
    real         c_re;
    real         c_im;
    int          polls;

    for (int pass = 0; pass < 2; pass++) begin
      for (int b = 0; b < 2; b++) begin
        set_rls(b, 1'b0, 1'b0);
        load_term0(b, pass == 0 ? TEST_WEIGHT : -TEST_WEIGHT, 0);
      end

      // pairs taken from here on were applied with the test weight
      wait_tx((band_delay[0] > band_delay[1] ? band_delay[0] : band_delay[1]) * 32 + 320);
      for (int b = 0; b < 2; b++)
        set_rls(b, 1'b0, 1'b1);
      wait_tx((PROBE_PAIRS - 2) * PAIR_CYCLES);

      for (int b = 0; b < 2; b++) begin
        polls = 0;
        previous = 32'hffff_ffff;
        forever begin
          read_register(band_register(b, BAND_PROBE_POWER), value);
          if (value == previous && value != 0)
            break;
          polls++;
          if (polls > 40) begin
            fail($sformatf("band %0d: loop probe still running %0d cycles after it started", b,
                           PROBE_PAIRS * PAIR_CYCLES + polls * 300));
            break;
          end
          previous = value;
          wait_tx(300);
        end
        probe_power[b][pass] = signed_word(value);
        read_register(band_register(b, BAND_PROBE_CORR_I), value);
        probe_corr[b][pass][0] = signed_word(value);
        read_register(band_register(b, BAND_PROBE_CORR_Q), value);
        probe_corr[b][pass][1] = signed_word(value);
        set_rls(b, 1'b0, 1'b0);
      end
    end

    for (int b = 0; b < 2; b++) begin
      corr_re = real'(probe_corr[b][0][0] + probe_corr[b][1][0]);
      corr_im = real'(probe_corr[b][0][1] + probe_corr[b][1][1]);
      power = real'(probe_power[b][0] + probe_power[b][1]);
      check(probe_power[b][0] > 0 && probe_power[b][1] > 0,
            $sformatf("band %0d: loop probe power %0d and %0d", b, probe_power[b][0], probe_power[b][1]));
      if (power <= 0.0)
        power = 1.0;
      loop_gain_re[b] = -corr_re / power;
      loop_gain_im[b] = -corr_im / power;
      scale = loop_gain_re[b] ** 2 + loop_gain_im[b] ** 2;
      if (scale < 1.0e-6)
        scale = 1.0e-6;
      c_re = 4096.0 * loop_gain_re[b] / scale;
      c_im = -4096.0 * loop_gain_im[b] / scale;
      check($sqrt(scale) > 0.13 && $sqrt(scale) < 4.0,
            $sformatf("band %0d: loop gain %.3f is outside the range of the correction word", b, $sqrt(scale)));
      correction_i[b] = clip16(c_re);
      correction_q[b] = clip16(c_im);
      note($sformatf("band %0d: loop gain %.3f at %.1f degrees, correction word (%0d, %0d)", b, $sqrt(scale),
                     $atan2(loop_gain_im[b], loop_gain_re[b]) * 180.0 / 3.14159265358979323846,
                     signed'(correction_i[b]), signed'(correction_q[b])));
      write_correction(b);
      load_term0(b, 0, 0);
    end
  endtask

  task automatic write_correction(int band);
    write_register(band_register(band, BAND_LOOP_CORR_I), {16'd0, correction_i[band]});
    write_register(band_register(band, BAND_LOOP_CORR_Q), {16'd0, correction_q[band]});
  endtask

  // waits until each of bands 0 and 1 has made the given number of updates since counts
  task automatic wait_updates(longint start [2], int updates, longint limit);
    longint count [2];
    longint begun = tx_cycle;

    forever begin
      read_count(0, count[0]);
      read_count(1, count[1]);
      if (count[0] - start[0] >= updates && count[1] - start[1] >= updates)
        break;
      if (tx_cycle - begun > limit) begin
        fail($sformatf("bands made %0d and %0d updates in %0d cycles, %0d expected", count[0] - start[0],
                       count[1] - start[1], tx_cycle - begun, updates));
        break;
      end
      wait_tx(1000);
    end
  endtask

  // CLOSED-LOOP SETUP
  // Carriers 62.5 and 125 MHz above band 0 give its product 2 f0 - f1 at 40 MHz and band 1's
  // product 2 f1 - f0 at 227.5 MHz, 187.5 MHz above band 0. Every carrier, product and image
  // of the loop then falls on a multiple of 31.25 MHz from each band.
  localparam real BAND0_MHZ = 40.0;

  function automatic logic [31:0] carrier_word(real megahertz);
    return 32'(longint'($floor(megahertz * 1.0e6 / 1.0e9 * 4294967296.0 + 0.5)));
  endfunction

  function automatic logic [31:0] band_word(real megahertz);
    return 32'(longint'($floor(megahertz * 1.0e6 / 3.0e9 * 4294967296.0 + 0.5)));
  endfunction

  // The error of band sample i is centred about 21 cycles before the tx boundary of sample i,
  // and the leakage of basis vector j leaves the DAC 202 cycles after that of sample j.
  function automatic int loop_delay_samples();
    return (224 + analog_delay + 16) / 32;
  endfunction

  task automatic configure_loop(int lambda_shift);
    logic [31:0] word;

    carrier_phases();
    write_register(REG_CARRIER0_FREQ, carrier_word(BAND0_MHZ + 62.5));
    write_register(REG_CARRIER1_FREQ, carrier_word(BAND0_MHZ + 125.0));
    for (int b = 0; b < 2; b++) begin
      word = band_word(b == 0 ? BAND0_MHZ : BAND0_MHZ + 187.5);
      meter_tune(b, word);
      obs_tone_step[b] = 4 * word;
      band_delay[b] = loop_delay_samples();
      set_band_control(b, b, 1'b1, 1'b0, 1'b0);
      write_register(band_register(b, BAND_FREQ), word);
      write_register(band_register(b, BAND_TERM_SHIFT), 32'hb773_b773);
      write_register(band_register(b, BAND_LOOP_DELAY), 32'(band_delay[b]));
      write_register(band_register(b, BAND_LAMBDA), 32'(lambda_shift));
      write_register(band_register(b, BAND_P_BOUND), 32'(256 << 16));
    end
  endtask

  // enables the input with a pending sync and starts the carriers, so beat 0 is the sync beat
  task automatic start_loop(longint first_edge);
    write_register(REG_CONTROL, 32'h3);
    start_beats(SOURCE_CARRIERS, first_edge);
    loop_closed = 1'b1;
  endtask

  // Drops the lock and locks again on a grid that starts offset cycles after a multiple of 32
  // from the current grid, with a sync pending so that the first beat is the sync beat.
  task automatic relock(int offset, output longint first_edge);
    write_register(REG_CONTROL, 32'h0);
    source = SOURCE_IDLE;
    write_register(REG_CONTROL, 32'h3);
    first_edge = beat_origin + offset;
    while (first_edge < tx_cycle + 24)
      first_edge += 32;
    start_beats(SOURCE_CARRIERS, first_edge);
  endtask

  task automatic zero_weights();
    for (int b = 0; b < 2; b++) begin
      set_rls(b, 1'b0, 1'b0);
      load_term0(b, 0, 0);
    end
  endtask

  // Enables updates on bands 0 and 1, waits for a number of them and measures the depth over
  // the next window as leakage power minus output power in the same samples.
  task automatic converge(string what, int updates, output real depth [2]);
    longint start [2];
    real    power [METERS];

    for (int b = 0; b < 2; b++) begin
      if (!band_control[b][9])
        set_rls(b, 1'b1, 1'b0);
      read_count(b, start[b]);
    end
    wait_updates(start, updates, longint'(updates) * 700 + 4000);
    meter_window(4096, power);
    for (int b = 0; b < 2; b++) begin
      depth[b] = power[b + 2] - power[b];
      note($sformatf("%s: band %0d output %.1f dBFS against leakage %.1f dBFS, %.1f dB", what, b, power[b],
                     power[b + 2], depth[b]));
      check(depth[b] >= CONVERGED_DB,
            $sformatf("%s: band %0d cancellation %.1f dB, %.0f dB required", what, b, depth[b], CONVERGED_DB));
    end
  endtask
