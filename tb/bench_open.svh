  // REFERENCE VECTORS
  localparam int CONFIG_WORDS = 49;
  localparam int EXPECTED_SAMPLES = 8192;
  localparam int CASE_BEATS = 2048;
  localparam logic [31:0] UNREAD = 32'hbad0_beef;

  logic [31:0] case_config [CONFIG_WORDS];
  logic [31:0] case_expected [EXPECTED_SAMPLES];
  int          case_lock;                    // file cycle of beat 0
  int          case_missing;
  int          case_extra;
  longint      case_first;                   // port edge of beat 0

  task automatic load_case(string name, output bit loaded, input int beats = CASE_BEATS);
    string path = {"tests/cases/", name};

    for (int i = 0; i < CONFIG_WORDS; i++)
      case_config[i] = UNREAD;
    for (int i = 0; i < FILE_WORDS; i++)
      file_words[i] = UNREAD;
    for (int i = 0; i < EXPECTED_SAMPLES; i++)
      case_expected[i] = UNREAD;
    $readmemh({path, ".config.hex"}, case_config);
    $readmemh({path, ".beats.hex"}, file_words);
    $readmemh({path, ".expected.hex"}, case_expected);

    file_cycles = 0;
    while (3 * file_cycles + 2 < FILE_WORDS && file_words[3 * file_cycles + 2] != UNREAD)
      file_cycles++;
    loaded = case_config[CONFIG_WORDS - 1] != UNREAD && case_expected[4 * beats - 1] != UNREAD
             && file_cycles >= 4 * beats;
    check(loaded, $sformatf("%s: vector files missing or short (%0d beat cycles)", path, file_cycles));
    if (!loaded)
      return;

    case_lock = 0;
    while (case_lock < file_cycles && !file_words[3 * case_lock][0])
      case_lock++;
    case_missing = 0;
    case_extra = 0;
    for (int c = case_lock; c < file_cycles; c++) begin
      if ((c - case_lock) % 4 == 0 && !file_words[3 * c][0])
        case_missing++;
      if ((c - case_lock) % 4 != 0 && file_words[3 * c][0])
        case_extra++;
    end
  endtask

  // DAC COMPARISON
  bit     compare_on = 1'b0;
  longint compare_base;                      // DAC edge of out[0]
  int     compare_done;
  int     compare_mismatches;
  int     compare_limit;                     // samples compared from out[0]

  always @(negedge tx_clk) begin : comparator
    longint p;

    if (compare_on) begin
      p = tx_cycle - compare_base;
      if (p >= 0 && p < compare_limit) begin
        if (dac_data != case_expected[p]) begin
          if (compare_mismatches < 6)
            $display("  out[%0d] on edge E_0 + %0d: dac_data 0x%08h, expected 0x%08h", p, p + 16, dac_data,
                     case_expected[p]);
          compare_mismatches++;
        end
        compare_done++;
      end
    end
  end

  // SYNC TIMING
  // A sync takes effect on the first locked beat after the write reaches the tx side. The
  // bench measures once how many tx cycles after the setup edge that is, with pclk locked
  // to tx_clk, so that it can ask for a later sync on a given beat.
  int     sync_latency = -1;
  int     detect_kind = 0;                   // 1 first negative I, 2 two non-negative I in a row
  longint detect_from;
  longint detect_edge;
  bit     detect_previous;

  always @(negedge tx_clk) begin : restart_detector
    bit nonnegative;

    if (detect_kind != 0 && tx_cycle > detect_from && detect_edge < 0) begin
      nonnegative = lane(dac_data, 0) >= 0;
      if (detect_kind == 1 && !nonnegative)
        detect_edge = tx_cycle;
      if (detect_kind == 2 && nonnegative && detect_previous)
        detect_edge = tx_cycle;
      detect_previous = nonnegative;
    end
  end

  task automatic calibrate_sync();
    longint      first;
    longint      setup;
    longint      restart;
    int          offset [4] = '{-1, -1, -1, -1};
    int          residue;
    logic [31:0] word = '0;
    int          low;
    int          high;

    reset_all();
    read_band_count();
    constant_beat = 64'h0000_0000_0000_2000;
    write_register(REG_CONTROL, 32'h3);
    first = tx_cycle + 24;
    start_beats(SOURCE_CONSTANT, first);
    wait_until_tx(first + 300);

    // carrier 0 switches between 0 and half a turn a sample at each sync
    for (int trial = 0; trial < 4; trial++) begin
      word ^= 32'h8000_0000;
      write_register(REG_CARRIER0_FREQ, word);
      setup = tx_cycle + 60;
      setup += (4 + trial - (setup - first) % 4) % 4;
      detect_from = setup;
      detect_edge = -1;
      detect_previous = 1'b0;
      detect_kind = word != 0 ? 1 : 2;
      write_register_at(REG_CONTROL, 32'h3, setup);
      wait_until_tx(setup + 400);
      detect_kind = 0;
      restart = detect_edge - first - 231;
      if (detect_edge < 0 || restart % 4 != 0) begin
        fail($sformatf("sync timing: carrier restart seen on edge %0d, not on a beat's restart sample",
                       detect_edge - first));
        continue;
      end
      residue = int'((setup - first) % 4);
      offset[residue] = int'(first + restart - setup);
    end

    low = offset[0];
    high = offset[0];
    for (int r = 1; r < 4; r++) begin
      low = offset[r] < low ? offset[r] : low;
      high = offset[r] > high ? offset[r] : high;
    end
    check(low > 0 && high - low == 3,
          $sformatf("sync timing: beat offsets %0d %0d %0d %0d after the setup edge", offset[0], offset[1],
                    offset[2], offset[3]));
    sync_latency = low;
    note($sformatf("a sync write takes the first beat sampled %0d or more tx cycles after its setup edge",
                   sync_latency));
    source = SOURCE_IDLE;
  endtask

  // SCENARIOS
  task automatic program_case();
    int base;

    write_register(REG_CARRIER0_FREQ, case_config[0]);
    write_register(REG_CARRIER1_FREQ, case_config[1]);
    for (int b = 0; b < 2; b++) begin
      base = 2 + 20 * b;
      set_band_control(b, int'(case_config[base + 1]), case_config[base][0], 1'b0, 1'b0);
      write_register(band_register(b, BAND_FREQ), case_config[base + 2]);
      write_register(band_register(b, BAND_TERM_SHIFT), case_config[base + 3]);
      for (int t = 0; t < TERMS; t++)
        write_weight(b, t, int'(case_config[base + 4 + 2 * t]), int'(case_config[base + 5 + 2 * t]));
      write_register(band_register(b, BAND_WEIGHT_COMMIT), 32'd1);
    end
  endtask

  // Programs a scenario after resetting every domain, or the tx domain alone, and starts its
  // beats and the DAC comparison.
  task automatic start_case(string name, bit reset_first, output bit loaded);
    logic [31:0] value;

    source = SOURCE_IDLE;
    load_case(name, loaded);
    if (!loaded)
      return;
    if (reset_first)
      reset_all();
    read_band_count();
    program_case();
    write_register(REG_CONTROL, 32'h3);
    read_register(REG_LATENCY, value);
    check(value == 32'd230, $sformatf("%s: LATENCY reads %0d", name, value));

    case_first = tx_cycle + 24;
    file_start = case_first - case_lock;
    beat_origin = case_first;
    compare_base = case_first + 16;
    compare_done = 0;
    compare_mismatches = 0;
    compare_limit = EXPECTED_SAMPLES;
    compare_on = 1'b1;
    wait_until_tx(file_start - 4);
    source = SOURCE_FILE;
  endtask

  // Asks for the scenario's later sync, sync_offset cycles before the latest setup edge that
  // still reaches its beat.
  task automatic later_sync_case(int sync_offset);
    if (case_config[42] == 32'hffff_ffff)
      return;
    wait_until_tx(case_first + 300);
    write_register(REG_CARRIER0_FREQ, case_config[43]);
    write_register(REG_CARRIER1_FREQ, case_config[44]);
    for (int b = 0; b < 2; b++) begin
      set_band_control(b, int'(case_config[45 + 2 * b]), band_control[b][8], 1'b0, 1'b0);
      write_register(band_register(b, BAND_FREQ), case_config[46 + 2 * b]);
    end
    write_register_at(REG_CONTROL, 32'h3, case_first + 4 * longint'(case_config[42]) - sync_latency - sync_offset);
  endtask

  task automatic finish_case(string name);
    logic [31:0] value;
    int          weight_i;
    int          weight_q;
    bit          changed;

    wait_until_tx(compare_base + compare_limit + 2);
    compare_on = 1'b0;
    check(compare_done == compare_limit && compare_mismatches == 0,
          $sformatf("%s: %0d of %0d DAC samples differ from the model", name, compare_mismatches, compare_done));
    note($sformatf("%s: %0d DAC samples compared, %0d differ", name, compare_done, compare_mismatches));
    if (compare_limit < EXPECTED_SAMPLES)
      return;

    // input status
    read_register(REG_STATUS, value);
    check(value[3:0] == {case_extra > 0, case_missing > 0, 2'b11},
          $sformatf("%s: STATUS reads 0x%0h", name, value));
    read_register(REG_MISSING_COUNT, value);
    check(value == 32'(case_missing), $sformatf("%s: MISSING_COUNT %0d, file has %0d", name, value, case_missing));
    read_register(REG_SYNC_COUNT, value);
    check(value == (case_config[42] == 32'hffff_ffff ? 1 : 2), $sformatf("%s: SYNC_COUNT %0d", name, value));

    // a later sync clears the weights of the bands whose words it changed
    if (case_config[42] != 32'hffff_ffff) begin
      for (int b = 0; b < 2; b++) begin
        changed = case_config[43] != case_config[0] || case_config[44] != case_config[1]
                  || case_config[45 + 2 * b] != case_config[3 + 20 * b]
                  || case_config[46 + 2 * b] != case_config[4 + 20 * b];
        for (int t = 0; t < TERMS; t++) begin
          read_weight(b, t, weight_i, weight_q);
          if (changed)
            check(weight_i == 0 && weight_q == 0,
                  $sformatf("%s: band %0d term %0d weight (%0d, %0d) after a sync that changed its words", name, b,
                            t, weight_i, weight_q));
          else
            check(32'(weight_i) == case_config[6 + 20 * b + 2 * t] && 32'(weight_q) == case_config[7 + 20 * b + 2 * t],
                  $sformatf("%s: band %0d term %0d weight (%0d, %0d) changed by a sync that kept its words", name,
                            b, t, weight_i, weight_q));
        end
      end
    end
  endtask

  task automatic run_case(string name, int sync_offset, bit reset_first = 1'b1);
    bit loaded;

    start_case(name, reset_first, loaded);
    if (!loaded)
      return;
    later_sync_case(sync_offset);
    finish_case(name);
    source = SOURCE_IDLE;
  endtask

  // The later sync of second_sync is set up on each of the four cycles that reach its beat.
  task automatic run_open();
    watchdog_cycles = 250_000;
    calibrate_sync();
    run_case("carriers_only", 0);
    run_case("products_0_2", 0);
    run_case("products_1_3", 0);
    for (int offset = 0; offset < 4; offset++)
      run_case("second_sync", offset);
  endtask
