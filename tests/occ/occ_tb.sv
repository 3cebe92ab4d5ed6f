// Testbench of the clock controllers, the pclk test mux and the reset synchronizers.
module occ_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime TX_PERIOD = 1000.0;
  localparam realtime OBS_PERIOD = 1333.3;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam realtime SCAN_PERIOD = 10000.0;
  localparam int PHASES = 16;
  localparam int WAIT_CYCLES = 4;
  localparam int SEEN_CYCLES = 1;            // the trigger's second synchronizer edge is at least a period after it
  localparam int WINDOW_CYCLES = 24;         // fast cycles watched after the trigger
  localparam real MIN_PHASE_SHARE = 0.45;
  localparam int SHIFT_PULSES = 4;
  localparam realtime SETTLE = 1.0;
  localparam realtime WATCHDOG = 200_000_000.0;

  typedef enum logic [1:0] {
    MODE_FUNC,
    MODE_SHIFT,
    MODE_CAPTURE,
    MODE_CHANGE                              // scan_mode moving, widths checked only
  } mode_t;

  logic tx_clk = 1'b0;
  logic obs_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_occ_sel = 1'b0;
  logic scan_occ_double = 1'b0;
  logic scan_occ_trigger = 1'b0;
  logic tx_rst_n = 1'b0;
  logic obs_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic tx_clk_core;
  logic obs_clk_core;
  logic pclk_core;
  logic tx_rst_core_n;
  logic obs_rst_core_n;
  logic prst_core_n;

  mode_t   mode = MODE_FUNC;
  logic    monitors_on = 1'b0;
  realtime scan_en_fall_time = 0.0;
  realtime trigger_rise_time = 0.0;
  int      tx_pulses;
  int      obs_pulses;
  realtime tx_pulse_times [$];
  realtime obs_pulse_times [$];
  int      tx_shift_edges;
  int      obs_shift_edges;
  int      pclk_shift_edges;
  int      scan_edges;
  int      passed = 0;
  int      failed = 0;
  int      errors_in_test = 0;
  int      seed = 1;

  // DESIGN
  clock_control dut (
    .tx_clk           (tx_clk),
    .obs_clk          (obs_clk),
    .pclk             (pclk),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_occ_sel     (scan_occ_sel),
    .scan_occ_double  (scan_occ_double),
    .scan_occ_trigger (scan_occ_trigger),
    .tx_rst_n         (tx_rst_n),
    .obs_rst_n        (obs_rst_n),
    .presetn          (presetn),
    .tx_clk_core      (tx_clk_core),
    .obs_clk_core     (obs_clk_core),
    .pclk_core        (pclk_core),
    .tx_rst_core_n    (tx_rst_core_n),
    .obs_rst_core_n   (obs_rst_core_n),
    .prst_core_n      (prst_core_n)
  );

  // FREE-RUNNING CLOCKS
  // obs_clk and pclk start at a random phase against tx_clk, set in the main sequence.
  realtime obs_offset = 0.0;
  realtime pclk_offset = 0.0;

  initial begin
    forever begin
      #(TX_PERIOD / 2.0);
      tx_clk = ~tx_clk;
    end
  end

  // Both wait a picosecond for the offsets drawn at time 0.
  initial begin
    #1;
    #(obs_offset);
    forever begin
      #(OBS_PERIOD / 2.0);
      obs_clk = ~obs_clk;
    end
  end

  initial begin
    #1;
    #(pclk_offset);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // CHECK BOOKKEEPING
  function automatic void fail(string message);
    errors_in_test++;
    if (errors_in_test <= 4) begin
      $display("FAIL %0.1f ps: %s", $realtime, message);
    end
  endfunction

  task automatic close_test(string name);
    if (errors_in_test == 0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL test %s: %0d errors", name, errors_in_test);
    end
    errors_in_test = 0;
  endtask

  // PULSE WIDTH MONITORS
  // Every high and low phase of a core clock lasts at least 45% of its fast period, in every mode.
  task automatic watch_width(input logic obs_domain);
    realtime period;
    string   name;
    logic    level;
    realtime last_rise;
    realtime last_fall;
    period = obs_domain ? OBS_PERIOD : TX_PERIOD;
    name = obs_domain ? "obs_clk_core" : "tx_clk_core";
    last_rise = -1.0;
    last_fall = -1.0;
    forever begin
      if (obs_domain) begin
        @(obs_clk_core);
      end else begin
        @(tx_clk_core);
      end
      level = obs_domain ? obs_clk_core : tx_clk_core;
      if (monitors_on && level === 1'b1) begin
        if (last_fall >= 0.0 && $realtime - last_fall < MIN_PHASE_SHARE * period) begin
          fail($sformatf("%s low for only %0.1f ps", name, $realtime - last_fall));
        end
        last_rise = $realtime;
      end else if (monitors_on && level === 1'b0) begin
        if (last_rise >= 0.0 && $realtime - last_rise < MIN_PHASE_SHARE * period) begin
          fail($sformatf("%s high for only %0.1f ps", name, $realtime - last_rise));
        end
        last_fall = $realtime;
      end else if (monitors_on) begin
        fail($sformatf("%s is %b", name, level));
      end
    end
  endtask

  initial watch_width(1'b0);
  initial watch_width(1'b1);

  // FOLLOW MONITORS
  // In func mode each core clock is its functional clock. In shift mode all three are scan_clk, and the pclk
  // domain stays on scan_clk through capture.
  always @(tx_clk or obs_clk or pclk or scan_clk or tx_clk_core or obs_clk_core or pclk_core) begin
    #(SETTLE);
    if (monitors_on && mode == MODE_FUNC) begin
      if (tx_clk_core !== tx_clk) fail("tx_clk_core does not follow tx_clk in func mode");
      if (obs_clk_core !== obs_clk) fail("obs_clk_core does not follow obs_clk in func mode");
      if (pclk_core !== pclk) fail("pclk_core does not follow pclk in func mode");
    end
    if (monitors_on && mode == MODE_SHIFT) begin
      if (tx_clk_core !== scan_clk) fail("tx_clk_core does not follow scan_clk in shift mode");
      if (obs_clk_core !== scan_clk) fail("obs_clk_core does not follow scan_clk in shift mode");
    end
    if (monitors_on && (mode == MODE_SHIFT || mode == MODE_CAPTURE)) begin
      if (pclk_core !== scan_clk) fail("pclk_core does not follow scan_clk in scan mode");
    end
  end

  // EDGE COUNTERS
  always @(posedge scan_clk) begin
    if (mode == MODE_SHIFT) scan_edges++;
  end

  always @(posedge pclk_core) begin
    if (mode == MODE_SHIFT) pclk_shift_edges++;
  end

  always @(posedge tx_clk_core) begin
    if (mode == MODE_SHIFT) tx_shift_edges++;
    if (mode == MODE_CAPTURE) begin
      tx_pulses++;
      tx_pulse_times.push_back($realtime);
      assert ($realtime - scan_en_fall_time >= WAIT_CYCLES * TX_PERIOD
              && $realtime - trigger_rise_time >= (SEEN_CYCLES + WAIT_CYCLES) * TX_PERIOD)
      else fail("tx capture pulse less than four cycles after scan_en fell or the trigger was seen");
    end
  end

  always @(posedge obs_clk_core) begin
    if (mode == MODE_SHIFT) obs_shift_edges++;
    if (mode == MODE_CAPTURE) begin
      obs_pulses++;
      obs_pulse_times.push_back($realtime);
      assert ($realtime - scan_en_fall_time >= WAIT_CYCLES * OBS_PERIOD
              && $realtime - trigger_rise_time >= (SEEN_CYCLES + WAIT_CYCLES) * OBS_PERIOD)
      else fail("obs capture pulse less than four cycles after scan_en fell or the trigger was seen");
    end
  end

  // SCAN SEQUENCES
  task automatic shift_burst();
    mode = MODE_SHIFT;
    scan_edges = 0;
    tx_shift_edges = 0;
    obs_shift_edges = 0;
    pclk_shift_edges = 0;
    #($urandom_range(1000, 4000));
    scan_en = 1'b1;
    #($urandom_range(1000, 10000));
    repeat (SHIFT_PULSES) begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
    if (scan_edges != SHIFT_PULSES || tx_shift_edges != SHIFT_PULSES || obs_shift_edges != SHIFT_PULSES
        || pclk_shift_edges != SHIFT_PULSES) begin
      fail($sformatf("shift edges: scan %0d, tx %0d, obs %0d, pclk %0d", scan_edges, tx_shift_edges,
                     obs_shift_edges, pclk_shift_edges));
    end
  endtask

  task automatic wait_fast_edge(input logic obs_domain);
    if (obs_domain) begin
      @(posedge obs_clk);
    end else begin
      @(posedge tx_clk);
    end
  endtask

  // One capture: shift, drop scan_en with scan_clk low, raise the trigger at the given phase of the chosen
  // fast clock, and count the pulses on both core clocks.
  task automatic capture(input logic obs_domain, input int pulses, input int phase, input logic early_trigger);
    realtime period;
    int      expected_tx;
    int      expected_obs;
    period = obs_domain ? OBS_PERIOD : TX_PERIOD;
    scan_occ_sel = obs_domain;
    scan_occ_double = (pulses == 2);
    shift_burst();

    if (early_trigger) begin
      wait_fast_edge(obs_domain);
      #(phase * period / PHASES);
      scan_occ_trigger = 1'b1;
      trigger_rise_time = $realtime;
      #($urandom_range(2000, 4000));
    end

    #($urandom_range(500, 4000));
    tx_pulses = 0;
    obs_pulses = 0;
    tx_pulse_times.delete();
    obs_pulse_times.delete();
    mode = MODE_CAPTURE;
    scan_en = 1'b0;
    scan_en_fall_time = $realtime;

    if (!early_trigger) begin
      repeat ($urandom_range(1, 3)) wait_fast_edge(obs_domain);
      #(phase * period / PHASES);
      scan_occ_trigger = 1'b1;
      trigger_rise_time = $realtime;
    end

    #(WINDOW_CYCLES * period);
    scan_occ_trigger = 1'b0;
    #(4 * period);

    $display("capture %s %0d pulse, phase %0d/%0d: tx %0d, obs %0d, first after %0.2f periods", obs_domain ? "obs" : "tx",
             pulses, phase, PHASES, tx_pulses, obs_pulses, first_pulse_delay(obs_domain) / period);

    expected_tx = obs_domain ? 0 : pulses;
    expected_obs = obs_domain ? pulses : 0;
    if (tx_pulses != expected_tx) begin
      fail($sformatf("tx_clk_core gave %0d capture pulses, expected %0d", tx_pulses, expected_tx));
    end
    if (obs_pulses != expected_obs) begin
      fail($sformatf("obs_clk_core gave %0d capture pulses, expected %0d", obs_pulses, expected_obs));
    end
    if (pulses == 2 && !obs_domain && tx_pulse_times.size() == 2
        && (tx_pulse_times[1] - tx_pulse_times[0] > TX_PERIOD + SETTLE
            || tx_pulse_times[1] - tx_pulse_times[0] < TX_PERIOD - SETTLE)) begin
      fail("tx capture pulses are not one period apart");
    end
    if (pulses == 2 && obs_domain && obs_pulse_times.size() == 2
        && (obs_pulse_times[1] - obs_pulse_times[0] > OBS_PERIOD + SETTLE
            || obs_pulse_times[1] - obs_pulse_times[0] < OBS_PERIOD - SETTLE)) begin
      fail("obs capture pulses are not one period apart");
    end
  endtask

  // Time from the later of the scan_en fall and the trigger rise to the first pulse
  function automatic realtime first_pulse_delay(input logic obs_domain);
    realtime start;
    start = scan_en_fall_time > trigger_rise_time ? scan_en_fall_time : trigger_rise_time;
    if (obs_domain && obs_pulse_times.size() > 0) return obs_pulse_times[0] - start;
    if (!obs_domain && tx_pulse_times.size() > 0) return tx_pulse_times[0] - start;
    return -1.0;
  endfunction

  // RESET SEQUENCES
  // Assertion reaches the core reset at once. Release takes exactly two rising edges of the core clock.
  // The first round leaves the power-up reset, the second asserts in mid-cycle.
  task automatic reset_release(input int domain);
    string name;
    name = domain == 0 ? "tx" : domain == 1 ? "obs" : "pclk";
    repeat (2) begin
      core_edge(domain);
      #($urandom_range(100, 400));
      set_reset(domain, 1'b0);
      #(SETTLE);
      if (core_reset(domain) !== 1'b0) fail($sformatf("%s core reset not asserted at once", name));
      repeat (3) core_edge(domain);
      #($urandom_range(100, 400));
      set_reset(domain, 1'b1);
      core_edge(domain);
      #(SETTLE);
      if (core_reset(domain) !== 1'b0) fail($sformatf("%s core reset released after one edge", name));
      core_edge(domain);
      #(SETTLE);
      if (core_reset(domain) !== 1'b1) fail($sformatf("%s core reset not released after two edges", name));
      repeat (3) core_edge(domain);
    end
  endtask

  task automatic set_reset(input int domain, input logic value);
    case (domain)
      0: tx_rst_n = value;
      1: obs_rst_n = value;
      default: presetn = value;
    endcase
  endtask

  function automatic logic core_reset(input int domain);
    case (domain)
      0: return tx_rst_core_n;
      1: return obs_rst_core_n;
      default: return prst_core_n;
    endcase
  endfunction

  task automatic core_edge(input int domain);
    case (domain)
      0: @(posedge tx_clk_core);
      1: @(posedge obs_clk_core);
      default: @(posedge pclk_core);
    endcase
  endtask

  task automatic reset_bypass();
    repeat (4) begin
      tx_rst_n = ~tx_rst_n;
      #($urandom_range(100, 700));
      obs_rst_n = ~obs_rst_n;
      #($urandom_range(100, 700));
      presetn = ~presetn;
      #(SETTLE);
      if (tx_rst_core_n !== tx_rst_n || obs_rst_core_n !== obs_rst_n || prst_core_n !== presetn) begin
        fail("core resets do not follow the reset pins in scan mode");
      end
    end
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    obs_offset = $urandom_range(0, 1332) * 1.0;
    pclk_offset = $urandom_range(0, 9999) * 1.0;

    #(20 * TX_PERIOD);
    monitors_on = 1'b1;

    #(40 * TX_PERIOD);
    close_test("func_clocks");

    for (int domain = 0; domain < 3; domain++) begin
      reset_release(domain);
    end
    close_test("reset_release");

    // Scan mode is entered with scan_en low, so the controllers' gates close before the muxes switch.
    mode = MODE_CHANGE;
    scan_mode = 1'b1;
    #(4 * OBS_PERIOD);
    tx_pulses = 0;
    obs_pulses = 0;
    mode = MODE_CAPTURE;
    reset_bypass();
    if (tx_pulses != 0 || obs_pulses != 0) fail("capture pulses with no trigger");
    close_test("reset_bypass");

    for (int obs_domain = 0; obs_domain < 2; obs_domain++) begin
      for (int pulses = 1; pulses <= 2; pulses++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          capture(obs_domain[0], pulses, phase, 1'b0);
          close_test($sformatf("capture_%s_%0d_phase%0d", obs_domain ? "obs" : "tx", pulses, phase));
        end
      end
    end

    for (int obs_domain = 0; obs_domain < 2; obs_domain++) begin
      for (int pulses = 1; pulses <= 2; pulses++) begin
        capture(obs_domain[0], pulses, $urandom_range(0, PHASES - 1), 1'b1);
        close_test($sformatf("capture_%s_%0d_trigger_in_shift", obs_domain ? "obs" : "tx", pulses));
      end
    end

    shift_burst();
    close_test("shift_clocks");

    // Back to func mode the same way: scan_en low first, then scan_mode.
    #($urandom_range(500, 4000));
    mode = MODE_CHANGE;
    scan_en = 1'b0;
    #(4 * OBS_PERIOD);
    scan_mode = 1'b0;
    #(4 * OBS_PERIOD);
    mode = MODE_FUNC;
    #(40 * TX_PERIOD);
    close_test("func_clocks_after_scan");

    $display("occ: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "clock controller checks failed");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $fatal(1, "watchdog expired");
  end

endmodule
