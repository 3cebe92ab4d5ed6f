  // REPORTING
  int checks_passed = 0;
  int checks_failed = 0;
  bit run_finished = 1'b0;

  function automatic void fail(string message);
    checks_failed++;
    $display("BENCH FAIL %s", message);
  endfunction

  function automatic void check(bit condition, string message);
    if (condition)
      checks_passed++;
    else
      fail(message);
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic void note(string message);
    $display("%10d  %s", tx_cycle, message);
  endfunction

  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    $display("checks passed %0d, failed %0d, %0d tx cycles", checks_passed, checks_failed, tx_cycle);
    if (checks_failed == 0 && checks_passed > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks failed", checks_failed, checks_passed + checks_failed);
    $finish;
  endtask

  // RANDOM NUMBERS
  // The bench keeps its own generator, so a run repeats exactly for its seed whatever the
  // simulator does with $urandom.
  longint unsigned random_state;

  function automatic longint unsigned random_next();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % 64'(high - low + 1));
  endfunction

  function automatic real random_unit();
    return real'(random_next() >> 11) / 9007199254740992.0;
  endfunction

  function automatic real random_normal();
    real sum = 0.0;
    for (int i = 0; i < 12; i++)
      sum += random_unit();
    return sum - 6.0;
  endfunction

  // CLOCKS
  // Edges are placed from absolute times, so obs_clk keeps exactly four periods to three of
  // tx_clk over a whole run. No edge of one clock comes within 5% of a tx_clk period of an
  // edge of another, which keeps the bench's own sampling free of races.
  bit     clocks_started = 1'b0;
  real    tx_rise0;
  real    obs_rise0;
  real    apb_rise0;
  real    apb_shift = 0.0;
  real    apb_shift_pending = 0.0;
  longint tx_edges = 0;
  longint obs_edges = 0;
  longint apb_edges = 0;
  longint tx_cycle = 0;
  longint obs_cycle = 0;
  longint apb_cycle = 0;

  function automatic real fraction(real value);
    return value - $floor(value);
  endfunction

  function automatic bit phases_apart(real obs_phase, real apb_phase);
    real distance;

    for (int k = 0; k < 3; k++) begin
      distance = fraction(obs_phase + k / 3.0);
      if (distance < 0.05 || distance > 0.95 || (distance > 0.45 && distance < 0.55))
        return 1'b0;
      distance = fraction(apb_phase - obs_phase - k / 3.0);
      if (distance < 0.05 || distance > 0.95)
        return 1'b0;
    end
    distance = fraction(apb_phase);
    return distance > 0.1 && distance < 0.9 && (distance < 0.4 || distance > 0.6);
  endfunction

  task automatic start_clocks(bit random_phase);
    real obs_phase = 0.1;
    real apb_phase = 0.3;

    if (random_phase) begin
      do begin
        obs_phase = random_unit();
        apb_phase = random_unit();
      end while (!phases_apart(obs_phase, apb_phase));
    end
    tx_rise0 = $realtime + 4.0 * tx_period;
    obs_rise0 = tx_rise0 + (2.0 + obs_phase) * tx_period;
    apb_rise0 = tx_rise0 + (3.0 + apb_phase) * tx_period;
    $display("clock phases: obs_clk %.3f, pclk %.3f of a tx_clk period after tx_clk", obs_phase, apb_phase);
    clocks_started = 1'b1;
  endtask

  initial begin : tx_clock
    wait (clocks_started);
    forever begin
      #(tx_rise0 + real'(tx_edges) * tx_period / 2.0 - $realtime);
      tx_clk = ~tx_clk;
      tx_edges++;
    end
  end

  initial begin : obs_clock
    wait (clocks_started);
    forever begin
      #(obs_rise0 + real'(obs_edges) * obs_period / 2.0 - $realtime);
      obs_clk = ~obs_clk;
      obs_edges++;
    end
  end

  // A shift stretches one low phase of pclk by a number of tx_clk periods.
  initial begin : apb_clock
    wait (clocks_started);
    forever begin
      #(apb_rise0 + apb_shift + real'(apb_edges) * apb_period / 2.0 - $realtime);
      pclk = ~pclk;
      apb_edges++;
      if (!pclk && apb_shift_pending != 0.0) begin
        apb_shift += apb_shift_pending * tx_period;
        apb_shift_pending = 0.0;
      end
    end
  end

  always @(posedge tx_clk)
    tx_cycle++;

  always @(posedge obs_clk)
    obs_cycle++;

  always @(posedge pclk)
    apb_cycle++;

  task automatic wait_tx(longint cycles);
    repeat (cycles)
      @(negedge tx_clk);
  endtask

  task automatic wait_until_tx(longint cycle);
    while (tx_cycle < cycle)
      @(negedge tx_clk);
  endtask

  task automatic wait_obs(longint cycles);
    repeat (cycles)
      @(negedge obs_clk);
  endtask

  task automatic shift_pclk(int periods);
    apb_shift_pending = real'(periods);
    wait (apb_shift_pending == 0.0);
  endtask

  task automatic shift_pclk_part(real periods);
    apb_shift_pending = periods;
    wait (apb_shift_pending == 0.0);
  endtask

  // APB HOST
  // Inputs change on falling edges and outputs are read on falling edges, away from the
  // edges on which the design's gated clocks sample.
  localparam int APB_TIMEOUT = 64;

  longint apb_setup_cycle;                   // tx cycle of the latest setup edge
  int     apb_wait_states;                   // access-phase edges that sampled apb_ready low
  bit     apb_timed_out;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited = 0;

    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    apb_setup_cycle = tx_cycle;
    @(negedge pclk);
    apb_enable = 1'b1;
    apb_timed_out = 1'b0;
    while (!apb_ready && !apb_timed_out) begin
      @(negedge pclk);
      waited++;
      apb_timed_out = waited > APB_TIMEOUT;
    end
    read_data = apb_rdata;
    error = apb_slverr;
    apb_wait_states = waited;
    if (apb_timed_out) begin
      fail($sformatf("APB %s of 0x%03h got no apb_ready in %0d pclk cycles", write ? "write" : "read", address,
                     APB_TIMEOUT));
      error = 1'b1;
    end
    @(posedge pclk);
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          error;

    apb_access(1'b1, address, value, unused, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h ended with apb_slverr", value, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error;

    apb_access(1'b0, address, '0, value, error);
    if (error)
      fail($sformatf("read of 0x%03h ended with apb_slverr", address));
  endtask

  // Stretches pclk so that the next access sets up on a chosen tx cycle.
  task automatic align_setup(input logic [11:0] address, input longint setup);
    @(posedge pclk);
    if (setup - tx_cycle < 30)
      fail($sformatf("access to 0x%03h asked for setup at tx cycle %0d, too late at %0d", address, setup, tx_cycle));
    if ((setup - tx_cycle) % 10 != 0)
      shift_pclk(int'((setup - tx_cycle) % 10));
    do
      @(posedge pclk);
    while (tx_cycle < setup - 10);
  endtask

  task automatic check_setup(input logic [11:0] address, input longint setup);
    if (apb_setup_cycle != setup)
      fail($sformatf("access to 0x%03h set up at tx cycle %0d instead of %0d", address, apb_setup_cycle, setup));
  endtask

  task automatic write_register_at(input logic [11:0] address, input logic [31:0] value, input longint setup);
    align_setup(address, setup);
    write_register(address, value);
    check_setup(address, setup);
  endtask

  task automatic read_register_at(input logic [11:0] address, output logic [31:0] value, input longint setup);
    align_setup(address, setup);
    read_register(address, value);
    check_setup(address, setup);
  endtask

  function automatic logic [11:0] band_register(int band, logic [7:0] offset);
    return BAND_BASE + 12'(band) * BAND_STRIDE + 12'(offset);
  endfunction

  // RESETS
  localparam int TX_RESET_CYCLES = 32;
  localparam int OBS_RESET_CYCLES = 24;
  localparam int APB_RESET_CYCLES = 4;
  localparam int FAR_START_CYCLES = 64;      // far side takes no request this long after its release

  task automatic reset_all();
    tx_rst_n = 1'b0;
    obs_rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        wait_tx(TX_RESET_CYCLES + 2);
        tx_rst_n = 1'b1;
      end
      begin
        wait_obs(OBS_RESET_CYCLES + 2);
        obs_rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES + 1)
          @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_tx(FAR_START_CYCLES + 16);
    wait_obs(FAR_START_CYCLES + 8);
  endtask

  // SAMPLE HELPERS
  function automatic logic [15:0] clip16(real value);
    real rounded = $floor(value + 0.5);
    if (rounded > 32767.0)
      return 16'sd32767;
    if (rounded < -32768.0)
      return -16'sd32768;
    return 16'(int'(rounded));
  endfunction

  function automatic int lane(logic [31:0] word, int part);
    return part ? int'(signed'(word[31:16])) : int'(signed'(word[15:0]));
  endfunction

  function automatic longint signed_word(logic [31:0] word);
    return longint'(signed'(word));
  endfunction
