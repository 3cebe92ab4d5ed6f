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

  // VERSION
  localparam logic [7:0] METAL_REVISION = 8'h00;  // 0 on the base layers

  function automatic logic [31:0] version_value();
    return {16'h0001, METAL_REVISION, 8'(bands)};
  endfunction

  task automatic reset_values();
    logic [31:0] value;

    expect_read("VERSION", REG_VERSION, version_value());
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
    expect_read("VERSION kept", REG_VERSION, version_value());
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

  // VERSION AROUND RESETS AND NEIGHBOURS
  // The read of VERSION sets up on the first pclk rising edge after the reset pin rises. A read
  // that the APB side refuses while the tx side starts is repeated until it completes.
  task automatic version_after_reset(string what, int refused_least, int refused_most);
    logic [31:0] value;
    bit          error;
    int          refused = 0;
    int          waited;

    if (pclk)
      @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = REG_VERSION;
    @(posedge pclk);
    @(negedge pclk);
    apb_enable = 1'b1;
    waited = 0;
    while (!apb_ready && waited <= APB_TIMEOUT) begin
      @(negedge pclk);
      waited++;
    end
    value = apb_rdata;
    error = apb_slverr;
    check(waited <= APB_TIMEOUT, $sformatf("%s: first VERSION read got no apb_ready", what));
    @(posedge pclk);
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;

    while (error && refused < 20) begin
      check(value == '0, $sformatf("%s: refused VERSION read returned 0x%08h", what, value));
      refused++;
      apb_access(1'b0, REG_VERSION, '0, value, error);
    end
    check(!error && value == version_value(),
          $sformatf("%s: VERSION reads 0x%08h, error %0d, after %0d refused reads, 0x%08h expected", what, value,
                    error, refused, version_value()));
    check(refused >= refused_least && refused <= refused_most,
          $sformatf("%s: %0d refused VERSION reads, %0d to %0d expected", what, refused, refused_least,
                    refused_most));
  endtask

  // Two accesses with no idle cycle between them: the second setup phase follows the edge that
  // ends the first.
  task automatic apb_pair(input bit first_write, input logic [11:0] first_address, input logic [31:0] first_data,
                          input bit second_write, input logic [11:0] second_address,
                          input logic [31:0] second_data, output logic [31:0] first_read, output bit first_error,
                          output logic [31:0] second_read, output bit second_error);
    int waited;

    @(negedge pclk);
    for (int step = 0; step < 2; step++) begin
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = step == 0 ? first_write : second_write;
      apb_addr = step == 0 ? first_address : second_address;
      apb_wdata = step == 0 ? first_data : second_data;
      @(posedge pclk);
      @(negedge pclk);
      apb_enable = 1'b1;
      waited = 0;
      while (!apb_ready && waited <= APB_TIMEOUT) begin
        @(negedge pclk);
        waited++;
      end
      if (waited > APB_TIMEOUT)
        fail($sformatf("APB access to 0x%03h got no apb_ready in %0d pclk cycles", apb_addr, APB_TIMEOUT));
      if (step == 0) begin
        first_read = apb_rdata;
        first_error = apb_slverr || waited > APB_TIMEOUT;
      end else begin
        second_read = apb_rdata;
        second_error = apb_slverr || waited > APB_TIMEOUT;
      end
      @(posedge pclk);
      @(negedge pclk);
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  // One pair and the outcome that each of its accesses must have.
  task automatic expect_pair(string what, bit first_write, logic [11:0] first_address, logic [31:0] first_value,
                             bit first_refused, bit second_write, logic [11:0] second_address,
                             logic [31:0] second_value, bit second_refused);
    logic [31:0] first_read;
    logic [31:0] second_read;
    bit          first_error;
    bit          second_error;

    apb_pair(first_write, first_address, first_value, second_write, second_address, second_value, first_read,
             first_error, second_read, second_error);
    check(first_error == first_refused && first_read == (first_write || first_refused ? 32'h0 : first_value),
          $sformatf("%s: first access to 0x%03h gave 0x%08h, error %0d", what, first_address, first_read,
                    first_error));
    check(second_error == second_refused
          && second_read == (second_write || second_refused ? 32'h0 : second_value),
          $sformatf("%s: second access to 0x%03h gave 0x%08h, error %0d", what, second_address, second_read,
                    second_error));
  endtask

  // VERSION shares its decode with CONTROL (0x004), the other global registers, the unmapped
  // and misaligned addresses of register number 0, and register 0 of each band, whose bit 8 is
  // band_enable.
  task automatic version_neighbours();
    logic [31:0] version = version_value();
    logic [31:0] first_read;
    logic [31:0] second_read;
    bit          first_error;
    bit          second_error;

    expect_pair("CONTROL write, VERSION read", 1'b1, REG_CONTROL, 32'h1, 1'b0, 1'b0, REG_VERSION, version, 1'b0);
    expect_pair("VERSION read, CONTROL read", 1'b0, REG_VERSION, version, 1'b0, 1'b0, REG_CONTROL, 32'h1, 1'b0);
    expect_pair("VERSION read, CONTROL write", 1'b0, REG_VERSION, version, 1'b0, 1'b1, REG_CONTROL, 32'h0, 1'b0);
    expect_pair("CONTROL read, VERSION read", 1'b0, REG_CONTROL, 32'h0, 1'b0, 1'b0, REG_VERSION, version, 1'b0);
    expect_pair("LATENCY read, VERSION read", 1'b0, REG_LATENCY, 32'd230, 1'b0, 1'b0, REG_VERSION, version, 1'b0);
    expect_pair("VERSION read, LATENCY read", 1'b0, REG_VERSION, version, 1'b0, 1'b0, REG_LATENCY, 32'd230, 1'b0);

    // writes to VERSION end with apb_slverr and change nothing
    expect_pair("VERSION write of ones, VERSION read", 1'b1, REG_VERSION, 32'hffff_ffff, 1'b1, 1'b0, REG_VERSION,
                version, 1'b0);
    expect_pair("VERSION read, VERSION write of zero", 1'b0, REG_VERSION, version, 1'b0, 1'b1, REG_VERSION, 32'h0,
                1'b1);
    expect_pair("VERSION write of its own value, CONTROL read", 1'b1, REG_VERSION, version, 1'b1, 1'b0,
                REG_CONTROL, 32'h0, 1'b0);
    expect_read("VERSION after the writes", REG_VERSION, version);

    // register number 0 with an error: misaligned, unmapped, a band above NUM_BANDS
    expect_pair("misaligned VERSION write, VERSION read", 1'b1, REG_VERSION + 12'h1, 32'hffff_ffff, 1'b1, 1'b0,
                REG_VERSION, version, 1'b0);
    expect_pair("VERSION read, misaligned VERSION read", 1'b0, REG_VERSION, version, 1'b0, 1'b0,
                REG_VERSION + 12'h2, 32'h0, 1'b1);
    expect_pair("VERSION read, unmapped 0x020 read", 1'b0, REG_VERSION, version, 1'b0, 1'b0, 12'h020, 32'h0, 1'b1);
    expect_pair("unmapped 0x0e0 read, VERSION read", 1'b0, 12'h0e0, 32'h0, 1'b1, 1'b0, REG_VERSION, version, 1'b0);
    expect_pair("VERSION read, band above NUM_BANDS read", 1'b0, REG_VERSION, version, 1'b0, 1'b0,
                band_register(bands, BAND_CONTROL), 32'h0, 1'b1);

    // band register 0 with band_enable (bit 8) set and clear
    for (int b = 0; b < bands; b += bands - 1) begin
      expect_pair("BAND_CONTROL write of band_enable, VERSION read", 1'b1, band_register(b, BAND_CONTROL),
                  32'h0000_0100, 1'b0, 1'b0, REG_VERSION, version, 1'b0);
      expect_pair("VERSION read, BAND_CONTROL read with band_enable", 1'b0, REG_VERSION, version, 1'b0, 1'b0,
                  band_register(b, BAND_CONTROL), 32'h0000_0100, 1'b0);
      expect_pair("VERSION read, BAND_CONTROL write of zero", 1'b0, REG_VERSION, version, 1'b0, 1'b1,
                  band_register(b, BAND_CONTROL), 32'h0, 1'b0);
      expect_pair("VERSION read, BAND_CONTROL read without band_enable", 1'b0, REG_VERSION, version, 1'b0, 1'b0,
                  band_register(b, BAND_CONTROL), 32'h0, 1'b0);
      expect_pair("BAND_CONTROL read, VERSION read", 1'b0, band_register(b, BAND_CONTROL), 32'h0, 1'b0, 1'b0,
                  REG_VERSION, version, 1'b0);
    end

    // OBS_STATUS has the same low address bits in the obs domain, and only its bit 0 may be set
    apb_pair(1'b0, REG_VERSION, '0, 1'b0, REG_OBS_STATUS, '0, first_read, first_error, second_read, second_error);
    check(!first_error && first_read == version && !second_error && second_read[31:1] == '0,
          $sformatf("VERSION read, OBS_STATUS read: 0x%08h, error %0d, then 0x%08h, error %0d", first_read,
                    first_error, second_read, second_error));
    apb_pair(1'b0, REG_OBS_STATUS, '0, 1'b0, REG_VERSION, '0, first_read, first_error, second_read, second_error);
    check(!first_error && first_read[31:1] == '0 && !second_error && second_read == version,
          $sformatf("OBS_STATUS read, VERSION read: 0x%08h, error %0d, then 0x%08h, error %0d", first_read,
                    first_error, second_read, second_error));
  endtask

  task automatic run_version();
    watchdog_cycles = 60_000;
    random_start();
    read_band_count();

    pulse_reset(RESET_TX);
    version_after_reset("tx_rst_n", 1, 19);
    pulse_reset(RESET_OBS);
    version_after_reset("obs_rst_n", 0, 0);
    pulse_reset(RESET_APB);
    version_after_reset("presetn", 0, 0);
    fork
      pulse_reset(RESET_TX);
      pulse_reset(RESET_OBS);
      pulse_reset(RESET_APB);
    join
    version_after_reset("all three resets", 0, 19);

    wait_tx(FAR_START_CYCLES + 16);
    wait_obs(FAR_START_CYCLES + 8);
    version_neighbours();
  endtask
