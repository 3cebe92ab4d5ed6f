  // REGISTER CHECKS
  task automatic expect_read(string what, logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    bit          error;

    apb_access(1'b0, address, '0, value, error);
    check(!error && value == expected,
          $sformatf("%s: 0x%03h reads 0x%08h, error %0d, expected 0x%08h", what, address, value, error, expected));
  endtask

  task automatic expect_write(string what, logic [11:0] address, logic [31:0] value, bit refused);
    logic [31:0] read_data;
    bit          error;

    apb_access(1'b1, address, value, read_data, error);
    check(error == refused && read_data == '0,
          $sformatf("%s: write of 0x%08h to 0x%03h ended with error %0d, rdata 0x%08h", what, value, address, error,
                    read_data));
  endtask

  task automatic expect_refused_read(string what, logic [11:0] address);
    logic [31:0] value;
    bit          error;

    apb_access(1'b0, address, '0, value, error);
    check(error && value == '0, $sformatf("%s: read of 0x%03h gave 0x%08h, error %0d", what, address, value, error));
  endtask

  // read-write register: a pattern and its complement read back through the field's mask
  task automatic expect_read_write(string what, logic [11:0] address, logic [31:0] mask, logic [31:0] restore);
    logic [31:0] pattern = {random_next()};

    expect_write(what, address, pattern, 1'b0);
    expect_read(what, address, pattern & mask);
    expect_write(what, address, ~pattern, 1'b0);
    expect_read(what, address, ~pattern & mask);
    expect_write(what, address, restore, 1'b0);
  endtask

  task automatic reset_values();
    logic [31:0] value;

    expect_read("VERSION", REG_VERSION, {16'h0001, 8'h00, 8'(bands)});
    expect_read("CONTROL", REG_CONTROL, 32'h0);
    expect_read("STATUS", REG_STATUS, 32'h0);
    expect_read("MISSING_COUNT", REG_MISSING_COUNT, 32'h0);
    expect_read("CARRIER0_FREQ", REG_CARRIER0_FREQ, 32'h0);
    expect_read("CARRIER1_FREQ", REG_CARRIER1_FREQ, 32'h0);
    expect_read("SYNC_COUNT", REG_SYNC_COUNT, 32'h0);
    expect_read("LATENCY", REG_LATENCY, 32'd230);
    for (int b = 0; b < bands; b++) begin
      expect_read("BAND_CONTROL", band_register(b, BAND_CONTROL), 32'h0);
      expect_read("BAND_FREQ", band_register(b, BAND_FREQ), 32'h0);
      expect_read("BAND_TERM_SHIFT", band_register(b, BAND_TERM_SHIFT), 32'h0);
      expect_read("BAND_LOOP_DELAY", band_register(b, BAND_LOOP_DELAY), 32'h0);
      expect_read("BAND_LOOP_CORR_I", band_register(b, BAND_LOOP_CORR_I), 32'h0);
      expect_read("BAND_LOOP_CORR_Q", band_register(b, BAND_LOOP_CORR_Q), 32'h0);
      expect_read("BAND_LAMBDA", band_register(b, BAND_LAMBDA), 32'd8);
      expect_read("BAND_DELTA", band_register(b, BAND_DELTA), 32'h0080_0000);
      expect_read("BAND_P_BOUND", band_register(b, BAND_P_BOUND), 32'h4000_0000);
      expect_read("BAND_STATUS", band_register(b, BAND_STATUS), 32'h12);
      expect_read("BAND_UPDATE_COUNT", band_register(b, BAND_UPDATE_COUNT), 32'h0);
      expect_read("BAND_ERROR_POWER", band_register(b, BAND_ERROR_POWER), 32'h0);
      expect_read("BAND_PROBE_CORR_I", band_register(b, BAND_PROBE_CORR_I), 32'h0);
      expect_read("BAND_PROBE_CORR_Q", band_register(b, BAND_PROBE_CORR_Q), 32'h0);
      expect_read("BAND_PROBE_POWER", band_register(b, BAND_PROBE_POWER), 32'h0);
      expect_read("BAND_WEIGHT_COMMIT", band_register(b, BAND_WEIGHT_COMMIT), 32'h0);
      for (int t = 0; t < TERMS; t++) begin
        expect_read("BAND_WEIGHT I", band_register(b, BAND_WEIGHT + 8'(8 * t)), 32'h0);
        expect_read("BAND_WEIGHT Q", band_register(b, BAND_WEIGHT + 8'(8 * t + 4)), 32'h0);
      end
    end
    expect_read("OBS_STATUS", REG_OBS_STATUS, 32'h0);
    read_register(REG_OBS_INDEX, value);
    check(value[31:16] == 0, $sformatf("OBS_INDEX reads 0x%08h", value));
    expect_read("OBS_SAMPLE", REG_OBS_SAMPLE,
                {{2{obs_constant_q[13]}}, obs_constant_q, {2{obs_constant_i[13]}}, obs_constant_i});
  endtask

  task automatic access_types();
    logic [31:0] value;

    // read-write fields
    expect_read_write("CARRIER0_FREQ", REG_CARRIER0_FREQ, 32'hffff_ffff, 32'h0);
    expect_read_write("CARRIER1_FREQ", REG_CARRIER1_FREQ, 32'hffff_ffff, 32'h0);
    for (int b = 0; b < bands; b++) begin
      expect_read_write("BAND_CONTROL", band_register(b, BAND_CONTROL), 32'h0000_0703, 32'h0);
      expect_read_write("BAND_FREQ", band_register(b, BAND_FREQ), 32'hffff_ffff, 32'h0);
      expect_read_write("BAND_TERM_SHIFT", band_register(b, BAND_TERM_SHIFT), 32'hffff_ffff, 32'h0);
      expect_read_write("BAND_LOOP_CORR_I", band_register(b, BAND_LOOP_CORR_I), 32'h0000_ffff, 32'h0);
      expect_read_write("BAND_LOOP_CORR_Q", band_register(b, BAND_LOOP_CORR_Q), 32'h0000_ffff, 32'h0);
      expect_read_write("BAND_DELTA", band_register(b, BAND_DELTA), 32'hffff_ffff, 32'h0080_0000);
      expect_read_write("BAND_P_BOUND", band_register(b, BAND_P_BOUND), 32'hffff_ffff, 32'h4000_0000);

      // refused values
      expect_write("BAND_LOOP_DELAY", band_register(b, BAND_LOOP_DELAY), 32'd96, 1'b0);
      expect_read("BAND_LOOP_DELAY", band_register(b, BAND_LOOP_DELAY), 32'd96);
      expect_write("BAND_LOOP_DELAY above 96", band_register(b, BAND_LOOP_DELAY), 32'd97, 1'b1);
      expect_read("BAND_LOOP_DELAY kept", band_register(b, BAND_LOOP_DELAY), 32'd96);
      expect_write("BAND_LOOP_DELAY", band_register(b, BAND_LOOP_DELAY), 32'd0, 1'b0);
      for (int m = 0; m < 16; m++)
        expect_write("BAND_LAMBDA", band_register(b, BAND_LAMBDA), 32'(m), m < 4 || m > 12);
      expect_read("BAND_LAMBDA kept", band_register(b, BAND_LAMBDA), 32'd12);
      expect_write("BAND_LAMBDA", band_register(b, BAND_LAMBDA), 32'd8, 1'b0);

      // read-only registers refuse writes and keep their values
      expect_write("BAND_STATUS", band_register(b, BAND_STATUS), 32'hffff_ffff, 1'b1);
      expect_write("BAND_UPDATE_COUNT", band_register(b, BAND_UPDATE_COUNT), 32'h1, 1'b1);
      expect_write("BAND_ERROR_POWER", band_register(b, BAND_ERROR_POWER), 32'h1, 1'b1);
      expect_write("BAND_PROBE_CORR_I", band_register(b, BAND_PROBE_CORR_I), 32'h1, 1'b1);
      expect_write("BAND_PROBE_CORR_Q", band_register(b, BAND_PROBE_CORR_Q), 32'h1, 1'b1);
      expect_write("BAND_PROBE_POWER", band_register(b, BAND_PROBE_POWER), 32'h1, 1'b1);
      expect_read("BAND_STATUS kept", band_register(b, BAND_STATUS), 32'h13);
      expect_read("BAND_UPDATE_COUNT kept", band_register(b, BAND_UPDATE_COUNT), 32'h0);
    end
    expect_write("VERSION", REG_VERSION, 32'h0, 1'b1);
    expect_write("SYNC_COUNT", REG_SYNC_COUNT, 32'h5, 1'b1);
    expect_write("LATENCY", REG_LATENCY, 32'h0, 1'b1);
    expect_read("VERSION kept", REG_VERSION, {16'h0001, 8'h00, 8'(bands)});
    expect_read("SYNC_COUNT kept", REG_SYNC_COUNT, 32'h0);
    expect_read("LATENCY kept", REG_LATENCY, 32'd230);
    expect_write("OBS_STATUS", REG_OBS_STATUS, 32'h1, 1'b1);
    expect_write("OBS_INDEX", REG_OBS_INDEX, 32'h1, 1'b1);
    expect_write("OBS_SAMPLE", REG_OBS_SAMPLE, 32'h1, 1'b1);

    // CONTROL: enable reads back, sync reads as zero
    expect_write("CONTROL", REG_CONTROL, 32'hffff_fffe, 1'b0);
    expect_read("CONTROL", REG_CONTROL, 32'h0);
    expect_write("CONTROL", REG_CONTROL, 32'h1, 1'b0);
    expect_read("CONTROL", REG_CONTROL, 32'h1);

    // W1C status bits and the write-clear count: lock, then an extra beat and missing beats
    constant_beat = 64'h0123_4567_89ab_cdef;
    start_beats(SOURCE_CONSTANT, tx_cycle + 8);
    wait_tx(400);
    expect_read("STATUS locked and synced", REG_STATUS, 32'h3);
    extra_edge = next_beat_edge(tx_cycle + 8) + 2;
    wait_tx(100);
    expect_read("STATUS after an extra beat", REG_STATUS, 32'hb);
    expect_write("STATUS clear extra", REG_STATUS, 32'h8, 1'b0);
    expect_read("STATUS after clearing extra", REG_STATUS, 32'h3);
    expect_read("MISSING_COUNT with no missing beat", REG_MISSING_COUNT, 32'h0);
    source = SOURCE_IDLE;
    wait_tx(200);
    expect_write("CONTROL", REG_CONTROL, 32'h0, 1'b0);
    read_register(REG_STATUS, value);
    check(value == 32'h4, $sformatf("STATUS after missing beats and a disable reads 0x%08h", value));
    read_register(REG_MISSING_COUNT, value);
    check(value > 50 && value < 150, $sformatf("MISSING_COUNT reads %0d", value));
    expect_write("MISSING_COUNT clear", REG_MISSING_COUNT, 32'h1234, 1'b0);
    expect_read("MISSING_COUNT after its clear", REG_MISSING_COUNT, 32'h0);
    expect_write("STATUS clear missing", REG_STATUS, 32'h4, 1'b0);
    expect_read("STATUS after clearing missing", REG_STATUS, 32'h0);
  endtask

  task automatic unmapped_addresses();
    logic [11:0] address;

    for (int a = 12'h020; a < 12'h100; a += 12'h024)
      expect_refused_read("unmapped global", 12'(a));
    expect_write("unmapped global", 12'h020, 32'h1, 1'b1);
    expect_write("misaligned CARRIER0_FREQ", REG_CARRIER0_FREQ + 12'h2, 32'hffff_ffff, 1'b1);
    expect_refused_read("misaligned", REG_CARRIER0_FREQ + 12'h1);
    expect_read("CARRIER0_FREQ after misaligned write", REG_CARRIER0_FREQ, 32'h0);
    for (int b = 0; b < bands; b++) begin
      expect_refused_read("unmapped band offset", band_register(b, 8'h80));
      expect_refused_read("unmapped band offset", band_register(b, 8'hfc));
      expect_write("unmapped band offset", band_register(b, 8'h90), 32'h1, 1'b1);
    end
    for (int b = bands; b < 7; b++) begin
      address = band_register(b, BAND_LOOP_CORR_I);
      expect_refused_read("band at or above NUM_BANDS", address);
      expect_write("band at or above NUM_BANDS", address, 32'h1234, 1'b1);
    end
    expect_read("BAND_LOOP_CORR_I after writes to other bands", band_register(0, BAND_LOOP_CORR_I), 32'h0);
    expect_refused_read("unmapped obs", 12'h80c);
    expect_refused_read("unmapped obs", 12'hffc);
    expect_write("unmapped obs", 12'h810, 32'h1, 1'b1);
  endtask

  // Weight writes are refused while rls_enable is high, and an I read keeps its Q across a swap.
  task automatic weight_access();
    int weight_i;
    int weight_q;

    load_term0(0, 32'h0012_3456, -32'h0006_5432);
    expect_read("weight I after commit", band_register(0, BAND_WEIGHT), 32'h0012_3456);
    expect_read("weight Q after commit", band_register(0, BAND_WEIGHT + 8'h4), -32'sh0006_5432);

    set_band_control(0, 0, 1'b0, 1'b1, 1'b0);
    expect_write("weight I while rls_enable", band_register(0, BAND_WEIGHT), 32'h0000_0001, 1'b1);
    expect_write("weight Q while rls_enable", band_register(0, BAND_WEIGHT + 8'h4), 32'h0000_0002, 1'b1);
    expect_write("commit while rls_enable", band_register(0, BAND_WEIGHT_COMMIT), 32'h1, 1'b1);
    set_band_control(0, 0, 1'b0, 1'b0, 1'b0);
    read_weight(0, 0, weight_i, weight_q);
    check(weight_i == 32'h0012_3456 && weight_q == -32'sh0006_5432,
          $sformatf("weight (%0d, %0d) after refused writes", weight_i, weight_q));

    // pair read across a swap, first with no frame running, so the swap takes effect at once
    write_weight(0, 0, 32'h0000_7777, 32'h0000_6666);
    expect_read("I read before the swap", band_register(0, BAND_WEIGHT), 32'h0012_3456);
    write_register(band_register(0, BAND_WEIGHT_COMMIT), 32'h1);
    expect_read("Q read across the swap", band_register(0, BAND_WEIGHT + 8'h4), -32'sh0006_5432);
    expect_read("I read after the swap", band_register(0, BAND_WEIGHT), 32'h0000_7777);
    expect_read("Q read after the swap", band_register(0, BAND_WEIGHT + 8'h4), 32'h0000_6666);

    // then in a running frame, where the swap waits for the next basis vector
    write_register(REG_CONTROL, 32'h3);
    constant_beat = 64'h0800_1000_f000_0800;
    start_beats(SOURCE_CONSTANT, tx_cycle + 8);
    wait_tx(600);
    write_weight(0, 0, -32'sh0000_1111, 32'h0000_2222);
    expect_read("I read before a swap in a frame", band_register(0, BAND_WEIGHT), 32'h0000_7777);
    write_register(band_register(0, BAND_WEIGHT_COMMIT), 32'h1);
    wait_tx(64);
    expect_read("Q read across a swap in a frame", band_register(0, BAND_WEIGHT + 8'h4), 32'h0000_6666);
    expect_read("I read after a swap in a frame", band_register(0, BAND_WEIGHT), -32'sh0000_1111);
    expect_read("Q read after a swap in a frame", band_register(0, BAND_WEIGHT + 8'h4), 32'h0000_2222);
    source = SOURCE_IDLE;
  endtask

  // Counted from the setup edge, an access to a tx or obs register samples apb_ready on its
  // fifth edge, after four wait states, and apb_ready is high for one cycle.
  task automatic access_timing();
    logic [31:0] value;
    bit          error;

    apb_access(1'b0, REG_CARRIER0_FREQ, '0, value, error);
    check(apb_wait_states == 4, $sformatf("tx register read had %0d wait states", apb_wait_states));
    apb_access(1'b1, REG_CARRIER1_FREQ, 32'h0, value, error);
    check(apb_wait_states == 4, $sformatf("tx register write had %0d wait states", apb_wait_states));
    apb_access(1'b0, REG_OBS_STATUS, '0, value, error);
    check(apb_wait_states == 4, $sformatf("obs register read had %0d wait states", apb_wait_states));
    @(negedge pclk);
    check(!apb_ready, "apb_ready stays high after the end of an access");
  endtask

  // OBS_SAMPLE TIMING
  // With the obs_clk cycle count on the observation input, OBS_SAMPLE tells which obs_clk edge
  // took it. The request passes two synchronizer edges, the far end raises its request to the
  // register block on the third and the block reads on the fourth, so a read returns the
  // sample of the fourth obs_clk edge after the pclk edge that takes the access. Each read is
  // set up one tx_clk period later against obs_clk than the one before.
  task automatic obs_sample_timing();
    logic [31:0] value;
    longint      access_obs_cycle;
    int          edge_number;

    obs_count = 1'b1;
    wait_obs(4);
    for (int n = 0; n < 8; n++) begin
      shift_pclk(1);
      fork
        begin
          do
            @(posedge pclk);
          while (!apb_enable);
          access_obs_cycle = obs_cycle;
        end
      join_none
      read_register(REG_OBS_SAMPLE, value);
      edge_number = int'(14'(value[13:0] - 14'(access_obs_cycle))) + 1;
      check(value[29:16] == ~value[13:0] && edge_number == 4,
            $sformatf("OBS_SAMPLE 0x%08h is the sample of obs_clk edge %0d after the access edge, 4 expected", value,
                      edge_number));
    end
    obs_count = 1'b0;
  endtask

  task automatic run_registers();
    watchdog_cycles = 60_000;
    obs_constant_i = -14'sd1234;
    obs_constant_q = 14'sd4321;
    random_start();
    read_band_count();
    reset_values();
    weight_access();
    reset_all();
    access_types();
    unmapped_addresses();
    access_timing();
    obs_sample_timing();
  endtask
