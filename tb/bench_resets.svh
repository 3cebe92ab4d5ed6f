  // RESET PULSES
  typedef enum int {
    RESET_TX,
    RESET_OBS,
    RESET_APB
  } reset_t;

  function automatic string reset_name(reset_t kind);
    return kind == RESET_TX ? "tx_rst_n" : kind == RESET_OBS ? "obs_rst_n" : "presetn";
  endfunction

  function automatic int reset_minimum(reset_t kind);
    return kind == RESET_TX ? TX_RESET_CYCLES : kind == RESET_OBS ? OBS_RESET_CYCLES : APB_RESET_CYCLES;
  endfunction

  // Asserts one reset now, keeps it low over exactly its minimum number of rising edges of
  // its own clock and releases it at a random point of the following low phase.
  task automatic pulse_reset(reset_t kind);
    case (kind)
      RESET_TX: begin
        tx_rst_n = 1'b0;
        repeat (TX_RESET_CYCLES)
          @(posedge tx_clk);
        @(negedge tx_clk);
        #(random_unit() * 0.4 * tx_period + 0.05 * tx_period);
        tx_rst_n = 1'b1;
      end
      RESET_OBS: begin
        obs_rst_n = 1'b0;
        repeat (OBS_RESET_CYCLES)
          @(posedge obs_clk);
        @(negedge obs_clk);
        #(random_unit() * 0.4 * obs_period + 0.05 * obs_period);
        obs_rst_n = 1'b1;
      end
      default: begin
        presetn = 1'b0;
        repeat (APB_RESET_CYCLES)
          @(posedge pclk);
        @(negedge pclk);
        #(random_unit() * 0.4 * apb_period + 0.05 * apb_period);
        presetn = 1'b1;
      end
    endcase
  endtask

  // waits a random fraction of a tx_clk period, away from its edges
  task automatic random_moment();
    @(negedge tx_clk);
    #(tx_period * (0.05 + 0.4 * random_unit()) + (random_unit() < 0.5 ? 0.5 * tx_period : 0.0));
  endtask

  // RANDOM START
  // Every input starts at a random value, the three resets are released after random times of
  // at least their minimum lengths, and then in a random order.
  task automatic random_start();
    car_tdata = {random_next()};
    car_tvalid = 1'(random_next());
    obs_data_i = 14'(random_next());
    obs_data_q = 14'(random_next());
    tx_rst_n = 1'b0;
    obs_rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (TX_RESET_CYCLES + random_range(0, 40))
          @(posedge tx_clk);
        random_moment();
        tx_rst_n = 1'b1;
      end
      begin
        repeat (OBS_RESET_CYCLES + random_range(0, 30))
          @(posedge obs_clk);
        #(random_unit() * obs_period);
        obs_rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES + random_range(0, 4))
          @(posedge pclk);
        #(random_unit() * apb_period);
        presetn = 1'b1;
      end
    join
    wait_tx(FAR_START_CYCLES + 16);
    wait_obs(FAR_START_CYCLES + 8);
  endtask

  // Asserts all three resets within a few tx_clk cycles of each other, each for its minimum.
  task automatic resets_together();
    fork
      begin
        wait_tx(random_range(0, 6));
        random_moment();
        pulse_reset(RESET_TX);
      end
      begin
        wait_tx(random_range(0, 6));
        random_moment();
        pulse_reset(RESET_OBS);
      end
      begin
        wait_tx(random_range(0, 6));
        random_moment();
        pulse_reset(RESET_APB);
      end
    join
    wait_tx(FAR_START_CYCLES + 16);
    wait_obs(FAR_START_CYCLES + 8);
  endtask

  // DAC QUIET CHECK
  longint quiet_from;
  longint quiet_to = -1;
  int     quiet_samples;

  always @(negedge tx_clk) begin : quiet_monitor
    if (tx_cycle >= quiet_from && tx_cycle < quiet_to && dac_data != '0)
      quiet_samples++;
  end

  // FIRST ACCESS AFTER A RESET
  // An access to a far domain right after its reset ends with apb_slverr until the far side
  // takes requests, and then completes. The bench repeats the read until it completes.
  task automatic read_after_reset(string what, logic [11:0] address, output logic [31:0] value, output int refused);
    bit error = 1'b1;

    refused = 0;
    while (error && refused < 20) begin
      apb_access(1'b0, address, '0, value, error);
      if (error) begin
        check(value == '0, $sformatf("%s: refused read of 0x%03h returned 0x%08h", what, address, value));
        refused++;
      end
    end
    check(!error, $sformatf("%s: read of 0x%03h still refused after %0d tries", what, address, refused));
  endtask

  // An access that waits for the far side to take requests after its reset holds its address
  // for several pclk cycles. Reads of an unmapped address with bit 7 set, started at a range of
  // times after the release, must all end with apb_slverr.
  task automatic refused_after_reset(reset_t kind, logic [11:0] address);
    logic [31:0] value;
    bit          error;
    int          refused;

    for (int delay = 10; delay <= 60; delay += 10) begin
      pulse_reset(kind);
      if (kind == RESET_TX)
        wait_tx(delay);
      else
        wait_obs(delay);
      apb_access(1'b0, address, '0, value, error);
      check(error && value == 0,
            $sformatf("%s: read of unmapped 0x%03h %0d cycles after the release gave 0x%08h, error %0d",
                      reset_name(kind), address, delay, value, error));
      read_after_reset(reset_name(kind), kind == RESET_TX ? REG_CONTROL : REG_OBS_STATUS, value, refused);
    end
  endtask

  // MID-TRAFFIC RESETS
  task automatic traffic_resets();
    bit          loaded;
    bit          error;
    longint      moment;
    logic [31:0] value;
    int          refused;
    int          weight_i [TERMS];
    int          weight_q [TERMS];
    int          read_i;
    int          read_q;

    // obs_rst_n and presetn in one scenario, which must stay exact sample for sample
    start_case("products_0_2", 1'b1, loaded);
    if (!loaded)
      return;
    for (int t = 0; t < TERMS; t++)
      read_weight(0, t, weight_i[t], weight_q[t]);
    wait_until_tx(case_first + random_range(1000, 3000));
    random_moment();
    moment = tx_cycle;
    pulse_reset(RESET_OBS);
    read_after_reset("obs_rst_n in traffic", REG_OBS_STATUS, value, refused);
    note($sformatf("obs_rst_n at E_0 + %0d: first OBS_STATUS read after it refused %0d times", moment - case_first,
                   refused));
    for (int tries = 0; tries < 10 && !value[0]; tries++)
      read_register(REG_OBS_STATUS, value);
    check(value[0], "obs_rst_n in traffic: the obs frame did not realign");

    wait_until_tx(case_first + random_range(4000, 6000));
    random_moment();
    moment = tx_cycle;
    pulse_reset(RESET_APB);
    apb_access(1'b0, REG_CARRIER0_FREQ, '0, value, error);
    check(!error && value == case_config[0],
          $sformatf("presetn in traffic: first read after it gave 0x%08h, error %0d", value, error));
    note($sformatf("presetn at E_0 + %0d", moment - case_first));
    finish_case("products_0_2 with obs_rst_n and presetn");
    for (int t = 0; t < TERMS; t++) begin
      read_weight(0, t, read_i, read_q);
      check(read_i == weight_i[t] && read_q == weight_q[t],
            $sformatf("obs_rst_n in traffic: band 0 term %0d weight (%0d, %0d) changed to (%0d, %0d)", t,
                      weight_i[t], weight_q[t], read_i, read_q));
    end

    // tx_rst_n in traffic: the scenario is exact up to the reset and the DAC is quiet after it
    start_case("products_1_3", 1'b1, loaded);
    wait_until_tx(case_first + random_range(2000, 5000));
    random_moment();
    moment = tx_cycle;
    compare_limit = compare_done;
    quiet_from = moment + 2;
    quiet_to = moment + 1000;
    quiet_samples = 0;
    pulse_reset(RESET_TX);
    read_after_reset("tx_rst_n in traffic", REG_CARRIER0_FREQ, value, refused);
    check(value == 0, $sformatf("tx_rst_n in traffic: CARRIER0_FREQ reads 0x%08h after the reset", value));
    note($sformatf("tx_rst_n at E_0 + %0d: first CARRIER0_FREQ read after it refused %0d times", moment - case_first,
                   refused));
    finish_case("products_1_3 up to tx_rst_n");
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < TERMS; t++) begin
        read_weight(b, t, read_i, read_q);
        check(read_i == 0 && read_q == 0,
              $sformatf("tx_rst_n in traffic: band %0d term %0d weight (%0d, %0d) after the reset", b, t, read_i,
                        read_q));
      end
    end
    read_register(REG_STATUS, value);
    check(value == 0, $sformatf("tx_rst_n in traffic: STATUS 0x%08h after the reset", value));
    read_register(REG_SYNC_COUNT, value);
    check(value == 0, $sformatf("tx_rst_n in traffic: SYNC_COUNT %0d after the reset", value));
    wait_until_tx(quiet_to);
    check(quiet_samples == 0, $sformatf("tx_rst_n in traffic: %0d nonzero DAC samples after the reset", quiet_samples));
    source = SOURCE_IDLE;

    refused_after_reset(RESET_TX, 12'h188);
    refused_after_reset(RESET_OBS, 12'h888);

    // the block restarts with a sync
    run_case("second_sync", random_range(0, 3), 1'b0);
  endtask

  // RESETS ACROSS ONE ACCESS
  // Each reset is asserted in each cycle of an access that crosses to another clock, from two
  // cycles before its setup edge to beyond its end. An access that the reset cut off must have
  // completed with its own data or not at all.
  localparam logic [11:0] TARGET = BAND_BASE + BAND_STRIDE + 12'(BAND_TERM_SHIFT);
  localparam logic [11:0] MARKER = REG_CARRIER0_FREQ;

  event apb_setup_seen;

  // an access that presetn can cut off, after which it gets no apb_ready
  task automatic apb_access_cut(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit error, output bit ended);
    int waited = 0;

    ended = 1'b0;
    error = 1'b0;
    read_data = '0;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    apb_setup_cycle = tx_cycle;
    -> apb_setup_seen;
    @(negedge pclk);
    apb_enable = presetn;
    while (presetn && !apb_ready && waited <= APB_TIMEOUT) begin
      @(negedge pclk);
      waited++;
    end
    if (presetn && apb_ready) begin
      read_data = apb_rdata;
      error = apb_slverr;
      ended = 1'b1;
      @(posedge pclk);
      @(negedge pclk);
    end else if (presetn) begin
      fail($sformatf("APB access to 0x%03h got no apb_ready in %0d pclk cycles", address, APB_TIMEOUT));
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic reset_in_access(reset_t kind, bit write, int offset, logic [31:0] marker);
    logic [11:0] address = kind == RESET_OBS ? REG_OBS_SAMPLE : TARGET;
    logic [31:0] old_value = {random_next()};
    logic [31:0] new_value = {random_next()};
    logic [31:0] obs_value = {{2{obs_constant_q[13]}}, obs_constant_q, {2{obs_constant_i[13]}}, obs_constant_i};
    logic [31:0] read_data;
    logic [31:0] value;
    bit          error;
    bit          ended;
    int          refused;
    string       what = $sformatf("%s %0d cycles after the setup edge of a %s", reset_name(kind), offset,
                                  write ? "write" : "read");

    if (kind != RESET_OBS)
      write_register(TARGET, old_value);

    fork
      apb_access_cut(write, address, new_value, read_data, error, ended);
      begin
        @(apb_setup_seen);
        if (offset < 0)
          fail("reset offsets before the setup edge are not supported");
        if (kind == RESET_OBS)
          wait_obs(offset);
        else
          wait_tx(offset);
        random_moment();
        pulse_reset(kind);
      end
    join

    // outcome of the access that the reset met
    if (kind == RESET_APB) begin
      if (ended)
        check(!error && (write || read_data == old_value),
              $sformatf("%s: completed with 0x%08h, error %0d", what, read_data, error));
    end else begin
      check(ended, $sformatf("%s: the access never ended", what));
      if (ended && !error && !write)
        check(kind == RESET_TX ? read_data == old_value || read_data == 0 : read_data == obs_value || read_data == 0,
              $sformatf("%s: read completed with 0x%08h", what, read_data));
      if (ended && error)
        check(read_data == 0, $sformatf("%s: refused access returned 0x%08h", what, read_data));
    end

    // first access right after the reset, then the registers it may have touched
    read_after_reset(what, address, value, refused);
    case (kind)
      RESET_TX: begin
        check(value == 0, $sformatf("%s: target reads 0x%08h after the reset", what, value));
      end
      RESET_OBS: begin
        check(value == obs_value || value == 0, $sformatf("%s: OBS_SAMPLE reads 0x%08h", what, value));
      end
      default: begin
        check(value == old_value || (write && value == new_value),
              $sformatf("%s: target reads 0x%08h, old 0x%08h, written 0x%08h", what, value, old_value, new_value));
        read_register(MARKER, value);
        check(value == marker, $sformatf("%s: CARRIER0_FREQ reads 0x%08h, 0x%08h written", what, value, marker));
        read_register(REG_CONTROL, value);
        check(value == 1, $sformatf("%s: CONTROL reads 0x%08h, 1 written", what, value));
      end
    endcase
  endtask

  // tx_rst_n in each tx_clk cycle and obs_rst_n in each obs_clk cycle of the access; presetn in
  // each tx_clk cycle of the first 25, where the request crosses, and every fifth after.
  task automatic access_resets();
    logic [31:0] marker = {random_next()};

    for (int offset = 0; offset <= 74; offset++) begin
      reset_in_access(RESET_TX, 1'b1, offset, marker);
      reset_in_access(RESET_TX, 1'b0, offset, marker);
    end

    obs_constant_i = 14'h1a5c;
    obs_constant_q = 14'h05c3;
    for (int offset = 0; offset <= 56; offset++)
      reset_in_access(RESET_OBS, 1'b0, offset, marker);
    obs_constant_i = '0;
    obs_constant_q = '0;

    write_register(REG_CONTROL, 32'h1);
    write_register(MARKER, marker);
    for (int offset = 0; offset <= 74; offset += offset < 24 ? 1 : 5) begin
      reset_in_access(RESET_APB, 1'b1, offset, marker);
      reset_in_access(RESET_APB, 1'b0, offset, marker);
    end
  endtask

  // RESETS RUN
  // The second form leaves out the resets across an access.
  task automatic run_resets(bit across_access);
    bit loaded;

    watchdog_cycles = 400_000;
    random_start();
    start_case("carriers_only", 1'b0, loaded);
    compare_limit = 3000;
    finish_case("carriers_only after a random start");
    calibrate_sync();
    traffic_resets();
    if (across_access)
      access_resets();

    // all three together at their minimum lengths, then a short exact check
    resets_together();
    start_case("carriers_only", 1'b0, loaded);
    compare_limit = 3000;
    finish_case("carriers_only after all three resets together");
    source = SOURCE_IDLE;
  endtask
