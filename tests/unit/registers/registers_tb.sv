// Register interface, handshakes and observation link against their clocks and resets.
module registers_tb #(
  parameter int NUM_BANDS = 2
);
  timeunit 1ps;
  timeprecision 1fs;

  import albacore_pkg::*;

  localparam int TX = 0;
  localparam int OBS = 1;
  localparam realtime ACCESS_TIMEOUT = 4us;

  // Reset lengths in cycles of each reset's own clock. They are the specification's minimums, or with
  // +short_resets eight far cycles, which the pclk synchronizers are not sure to see. +p_reset_cycles
  // keeps presetn as long in time when pclk runs faster.
  int tx_reset_cycles = 32;
  int obs_reset_cycles = 24;
  int p_reset_cycles = 4;

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", message);
    end
  endfunction

  // CLOCKS
  // Periods and phases are in ps. +obs_period_ps moves the obs clock off its ratio so that the phase drifts.
  realtime tx_period = 1000.0;
  realtime obs_period = 1333.333;
  realtime pclk_period = 10000.0;
  realtime tx_phase;
  realtime obs_phase;
  realtime pclk_phase;
  logic    tx_clk = 1'b0;
  logic    obs_clk = 1'b0;
  logic    pclk = 1'b0;

  initial begin
    int obs_period_ps;
    int pclk_period_ps;
    if ($value$plusargs("obs_period_ps=%d", obs_period_ps)) begin
      obs_period = obs_period_ps;
    end
    if ($value$plusargs("pclk_period_ps=%d", pclk_period_ps)) begin
      pclk_period = pclk_period_ps;
    end
    void'($value$plusargs("p_reset_cycles=%d", p_reset_cycles));
    if ($test$plusargs("short_resets")) begin
      tx_reset_cycles = 8;
      obs_reset_cycles = 8;
      $display("registers: tx and obs resets of 8 cycles");
    end
    tx_phase = $urandom_range(999);
    obs_phase = $urandom_range(1332);
    pclk_phase = $urandom_range(9999);
    $display("registers: phases tx %0.0f ps, obs %0.0f ps, pclk %0.0f ps, periods obs %0.3f ps, pclk %0.0f ps",
             tx_phase, obs_phase, pclk_phase, obs_period, pclk_period);
    fork
      begin
        #(tx_phase);
        forever #(tx_period / 2) tx_clk = !tx_clk;
      end
      begin
        #(obs_phase);
        forever #(obs_period / 2) obs_clk = !obs_clk;
      end
      begin
        #(pclk_phase);
        forever #(pclk_period / 2) pclk = !pclk;
      end
    join_none
  end

  // RESETS
  // Each raw reset asserts at once and releases through two flops of its own clock, as the reset
  // synchronizers do.
  logic       raw_tx_rst_n = 1'b0;
  logic       raw_obs_rst_n = 1'b0;
  logic       raw_presetn = 1'b0;
  logic [1:0] tx_reset_stages;
  logic [1:0] obs_reset_stages;
  logic [1:0] p_reset_stages;
  logic       tx_rst_n;
  logic       obs_rst_n;
  logic       prst_n;

  always @(posedge tx_clk or negedge raw_tx_rst_n) begin
    if (!raw_tx_rst_n) tx_reset_stages <= '0;
    else tx_reset_stages <= {tx_reset_stages[0], 1'b1};
  end
  always @(posedge obs_clk or negedge raw_obs_rst_n) begin
    if (!raw_obs_rst_n) obs_reset_stages <= '0;
    else obs_reset_stages <= {obs_reset_stages[0], 1'b1};
  end
  always @(posedge pclk or negedge raw_presetn) begin
    if (!raw_presetn) p_reset_stages <= '0;
    else p_reset_stages <= {p_reset_stages[0], 1'b1};
  end

  assign tx_rst_n = tx_reset_stages[1];
  assign obs_rst_n = obs_reset_stages[1];
  assign prst_n = p_reset_stages[1];

  // Last time each far core reset was low, for judging an error response.
  realtime far_reset_seen [2];
  realtime far_reset_assert [2];

  always @(tx_rst_n) begin
    far_reset_seen[TX] = $realtime;
    if (!tx_rst_n) far_reset_assert[TX] = $realtime;
  end
  always @(obs_rst_n) begin
    far_reset_seen[OBS] = $realtime;
    if (!obs_rst_n) far_reset_assert[OBS] = $realtime;
  end

  function automatic bit far_reset_since(int domain, realtime since);
    return (domain == TX ? !tx_rst_n : !obs_rst_n) || far_reset_seen[domain] >= since;
  endfunction

  // DEVICES UNDER TEST
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic        tx_request;
  logic        tx_write;
  logic [10:0] tx_address;
  logic [31:0] tx_write_data;
  logic        tx_response;
  logic [31:0] tx_read_data;
  logic        tx_error;
  logic        obs_request;
  logic        obs_write;
  logic [10:0] obs_address;
  logic [31:0] obs_write_data;
  logic        obs_response;
  logic [31:0] obs_read_data;
  logic        obs_error;

  tx_config_t                    tx_config;
  tx_status_t                    tx_status;
  band_config_t [NUM_BANDS-1:0]  band_config;
  band_status_t [NUM_BANDS-1:0]  band_status;
  logic [NUM_BANDS-1:0]          weight_write;
  logic [2:0]                    weight_term;
  logic [47:0]                   weight_data;
  logic [NUM_BANDS-1:0]          weight_commit;
  logic [2:0]                    weight_read_term;
  logic [NUM_BANDS-1:0][47:0]    weight_read_data;
  logic                          obs_acknowledged;
  logic                          realigned;

  logic                          frame_start;
  logic                          sample_first;
  logic [15:0]                   sample_index;
  logic [NUM_BANDS-1:0][31:0]    tx_band_freq;
  logic [13:0]                   obs_data_i = '0;
  logic [13:0]                   obs_data_q = '0;
  logic [27:0]                   obs_sample;
  logic                          obs_restart;
  logic [15:0]                   obs_restart_index;
  logic [NUM_BANDS-1:0][31:0]    obs_band_freq;
  logic [NUM_BANDS-1:0][15:0]    obs_index;

  apb_regs u_apb_regs (
    .pclk           (pclk),
    .prst_n         (prst_n),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .tx_request     (tx_request),
    .tx_write       (tx_write),
    .tx_address     (tx_address),
    .tx_write_data  (tx_write_data),
    .tx_response    (tx_response),
    .tx_read_data   (tx_read_data),
    .tx_error       (tx_error),
    .obs_clk        (obs_clk),
    .obs_rst_n      (obs_rst_n),
    .obs_request    (obs_request),
    .obs_write      (obs_write),
    .obs_address    (obs_address),
    .obs_write_data (obs_write_data),
    .obs_response   (obs_response),
    .obs_read_data  (obs_read_data),
    .obs_error      (obs_error)
  );

  config_tx #(
    .NUM_BANDS (NUM_BANDS)
  ) u_config_tx (
    .clk              (tx_clk),
    .rst_n            (tx_rst_n),
    .request          (tx_request),
    .write            (tx_write),
    .address          (tx_address),
    .write_data       (tx_write_data),
    .response         (tx_response),
    .read_data        (tx_read_data),
    .error            (tx_error),
    .tx_config        (tx_config),
    .tx_status        (tx_status),
    .band_config      (band_config),
    .band_status      (band_status),
    .weight_write     (weight_write),
    .weight_term      (weight_term),
    .weight_data      (weight_data),
    .weight_commit    (weight_commit),
    .weight_read_term (weight_read_term),
    .weight_read_data (weight_read_data),
    .obs_acknowledged (obs_acknowledged),
    .realigned        (realigned)
  );

  for (genvar band = 0; band < NUM_BANDS; band++) begin : gen_band_freq
    assign tx_band_freq[band] = band_config[band].band_freq;
  end

  obs_link #(
    .NUM_BANDS (NUM_BANDS)
  ) u_obs_link (
    .tx_clk            (tx_clk),
    .tx_rst_n          (tx_rst_n),
    .frame_start       (frame_start),
    .sample_first      (sample_first),
    .sample_index      (sample_index),
    .band_freq         (tx_band_freq),
    .obs_acknowledged  (obs_acknowledged),
    .realigned         (realigned),
    .obs_clk           (obs_clk),
    .obs_rst_n         (obs_rst_n),
    .obs_data_i        (obs_data_i),
    .obs_data_q        (obs_data_q),
    .obs_sample        (obs_sample),
    .obs_restart       (obs_restart),
    .obs_restart_index (obs_restart_index),
    .obs_band_freq     (obs_band_freq)
  );

  config_obs #(
    .NUM_BANDS (NUM_BANDS)
  ) u_config_obs (
    .clk         (obs_clk),
    .rst_n       (obs_rst_n),
    .request     (obs_request),
    .write       (obs_write),
    .address     (obs_address),
    .write_data  (obs_write_data),
    .response    (obs_response),
    .read_data   (obs_read_data),
    .error       (obs_error),
    .obs_restart (obs_restart),
    .obs_index   (obs_index),
    .obs_sample  (obs_sample)
  );

  // WEIGHT BANKS
  // Two banks per band as the synthesizer keeps them: reads from the active bank one cycle after the
  // term, writes to the idle bank, and a commit that swaps at the next basis vector.
  logic [47:0]          weight_bank [NUM_BANDS][2][8];
  logic [NUM_BANDS-1:0] active_bank;
  logic [NUM_BANDS-1:0] swap_pending;
  int                   basis_vectors_asked = 0;
  int                   basis_vectors_done = 0;
  int                   weight_writes [NUM_BANDS];
  int                   weight_commits [NUM_BANDS];
  logic [2:0]           last_weight_term;
  logic [47:0]          last_weight_data;

  always @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      for (int band = 0; band < NUM_BANDS; band++) begin
        for (int term = 0; term < 8; term++) begin
          weight_bank[band][0][term] <= '0;
          weight_bank[band][1][term] <= '0;
        end
      end
      active_bank <= '0;
      swap_pending <= '0;
    end else begin
      for (int band = 0; band < NUM_BANDS; band++) begin
        weight_read_data[band] <= weight_bank[band][active_bank[band]][weight_read_term];
        if (weight_write[band]) begin
          weight_bank[band][!active_bank[band]][weight_term] <= weight_data;
          weight_writes[band]++;
          last_weight_term <= weight_term;
          last_weight_data <= weight_data;
        end
        if (weight_commit[band]) begin
          swap_pending[band] <= 1'b1;
          weight_commits[band]++;
        end
        if (basis_vectors_done != basis_vectors_asked && swap_pending[band]) begin
          active_bank[band] <= !active_bank[band];
          swap_pending[band] <= 1'b0;
        end
      end
      basis_vectors_done <= basis_vectors_asked;
    end
  end

  // TX STATUS AND FRAME
  // Beats fall on every fourth tx cycle. A sync starts a frame on the next beat, and each band
  // sample is eight beats.
  logic    locked = 1'b0;
  logic    synced = 1'b0;
  logic    missing_beat = 1'b0;
  logic    extra_beat = 1'b0;
  int      syncs_asked = 0;
  int      syncs_done = 0;
  int      tx_cycle = 0;
  int      frame_beat = 0;
  logic    frame_running = 1'b0;
  int      sync_requests_seen = 0;

  typedef struct {
    realtime time_seen;
    logic [15:0] index;
  } boundary_t;
  boundary_t boundaries [$];

  always @(posedge tx_clk) begin
    tx_cycle <= tx_cycle + 1;
    if (!tx_rst_n) begin
      frame_start <= 1'b0;
      sample_first <= 1'b0;
      sample_index <= '0;
      frame_running <= 1'b0;
      syncs_done <= syncs_asked;
    end else begin
      frame_start <= 1'b0;
      sample_first <= 1'b0;
      if (tx_cycle % BEAT_CYCLES == 0) begin
        if (syncs_done != syncs_asked) begin
          syncs_done <= syncs_asked;
          frame_start <= 1'b1;
          sample_first <= 1'b1;
          sample_index <= '0;
          frame_running <= 1'b1;
          frame_beat <= 1;
        end else if (frame_running) begin
          frame_beat <= frame_beat + 1;
          if (frame_beat % DECIMATION == 0) begin
            sample_first <= 1'b1;
            sample_index <= sample_index + 1'b1;
          end
        end
      end
    end
    if (tx_config.sync_request === 1'b1) begin
      sync_requests_seen++;
    end
  end

  // The obs link samples sample_first on the edge after it is set.
  always @(posedge tx_clk) begin
    if (tx_rst_n && sample_first) begin
      boundaries.push_back('{$realtime, frame_start ? 16'd0 : sample_index});
      if (boundaries.size() > 64) void'(boundaries.pop_front());
    end
  end

  assign tx_status = '{
    locked:       locked,
    synced:       synced,
    missing_beat: missing_beat,
    extra_beat:   extra_beat,
    frame_start:  frame_start
  };

  // BAND STATUS AND OBS INDEX
  initial begin
    for (int band = 0; band < NUM_BANDS; band++) begin
      band_status[band] = '{
        holding:      1'($urandom),
        hold_reason:  3'($urandom),
        update_count: $urandom,
        error_power:  $urandom,
        probe_corr_i: $urandom,
        probe_corr_q: $urandom,
        probe_power:  $urandom
      };
      obs_index[band] = 16'($urandom);
    end
  end

  // FAR ACCESS LOG
  // Every request that reaches a register block must be an issued access with its own words, and
  // each access reaches it at most once.
  typedef struct {
    int          id;
    int          domain;
    logic        write;
    logic [10:0] address;
    logic [31:0] data;
  } access_t;

  access_t     unmatched [$];
  int          next_id = 0;
  bit          executed [int];
  realtime     executed_time [int];
  int          phantoms = 0;

  function automatic void far_request_seen(int domain, logic write, logic [10:0] address, logic [31:0] data);
    int position;
    position = -1;
    foreach (unmatched[i]) begin
      if (position < 0 && unmatched[i].domain == domain && unmatched[i].write === write
          && unmatched[i].address === address && unmatched[i].data === data) begin
        position = i;
      end
    end
    if (position < 0) begin
      phantoms++;
      check(1'b0, $sformatf("phantom %s request: write %0d address %h data %h", domain == TX ? "tx" : "obs",
                            write, address, data));
    end else begin
      executed[unmatched[position].id] = 1'b1;
      executed_time[unmatched[position].id] = $realtime;
      for (int i = 0; i <= position; i++) void'(unmatched.pop_front());
    end
  endfunction

  always @(posedge tx_clk) begin
    if (tx_rst_n && tx_request === 1'b1) far_request_seen(TX, tx_write, tx_address, tx_write_data);
  end
  always @(posedge obs_clk) begin
    if (obs_rst_n && obs_request === 1'b1) far_request_seen(OBS, obs_write, obs_address, obs_write_data);
  end

  // APB MASTER
  typedef struct {
    int          id;
    logic [31:0] data;
    logic        error;
    logic        aborted;
    realtime     started;
  } result_t;

  function automatic bit took_effect(result_t result);
    return executed.exists(result.id);
  endfunction

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output result_t result);
    int id;
    realtime limit;
    id = next_id++;
    result = '{default: '0};
    result.id = id;
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    result.started = $realtime;
    unmatched.push_back('{id, address[11] ? OBS : TX, write, address[10:0], data});
    if (unmatched.size() > 16) void'(unmatched.pop_front());
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    limit = $realtime + ACCESS_TIMEOUT;
    forever begin
      @(posedge pclk or negedge raw_presetn);
      if (!raw_presetn) begin
        result.aborted = 1'b1;
        break;
      end
      if (apb_ready === 1'b1) begin
        result.data = apb_rdata;
        result.error = apb_slverr;
        break;
      end
      if ($realtime > limit) begin
        check(1'b0, $sformatf("access to %h never ended", address));
        result.aborted = 1'b1;
        break;
      end
    end
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    if (!result.aborted) begin
      check(!$isunknown({apb_rdata, apb_slverr}), $sformatf("unknown response from %h", address));
      check(result.error || took_effect(result),
            $sformatf("access to %h ended without error but never reached its block", address));
    end
  endtask

  // One access whose outcome is known, with or without an error.
  task automatic expect_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                               input logic expect_error, output result_t result);
    apb_transfer(write, address, data, result);
    if (!result.aborted) begin
      check(result.error === expect_error, $sformatf("%s %h gave %s, expected %s", write ? "write" : "read",
                                                     address, result.error ? "slverr" : "okay",
                                                     expect_error ? "slverr" : "okay"));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    result_t result;
    expect_access(1'b1, address, data, 1'b0, result);
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data);
    result_t result;
    expect_access(1'b1, address, data, 1'b1, result);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    result_t result;
    expect_access(1'b0, address, 32'($urandom), 1'b0, result);
    data = result.data;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    check(data === expected, $sformatf("%s at %h read %h, expected %h", name, address, data, expected));
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic tx_cycles(int count);
    repeat (count) @(posedge tx_clk);
  endtask

  task automatic obs_cycles(int count);
    repeat (count) @(posedge obs_clk);
  endtask

  // Accesses keep trying until the far domain has left reset and started.
  task automatic read_when_ready(input logic [11:0] address, output logic [31:0] data);
    result_t result;
    realtime limit;
    limit = $realtime + ACCESS_TIMEOUT;
    do begin
      apb_transfer(1'b0, address, 32'($urandom), result);
    end while ((result.error || result.aborted) && $realtime < limit);
    check(!result.error && !result.aborted, $sformatf("read of %h never succeeded after reset", address));
    data = result.data;
  endtask

  // OBS RESTART TIMING
  // The restart must come exactly four obs edges after the edge on which the synchronized toggle
  // changes, with the index of a tx boundary 8.5 to 10.2 ns earlier and the words of the last sync.
  int      obs_edge = 0;
  logic    synced_before = 1'b0;
  logic    restart_before = 1'b0;
  int      restart_expected [$];
  logic [15:0] restart_indices [$];
  int      restarts = 0;
  int      restarts_after_tx_reset = 0;
  int      acknowledges = 0;
  int      realignments = 0;
  realtime restart_placed = 0;
  realtime toggle_changed = 0;
  logic [NUM_BANDS-1:0][31:0] words_at_sync;

  always @(posedge obs_clk) begin
    #10;
    obs_edge++;
    if (!obs_rst_n) begin
      restart_expected.delete();
      synced_before = u_obs_link.restart_synced;
    end else begin
      if (u_obs_link.restart_synced !== synced_before) begin
        synced_before = u_obs_link.restart_synced;
        if (u_obs_link.primed) restart_expected.push_back(obs_edge + OBS_RESTART_DELAY);
      end
      if (obs_restart === 1'b1 && restart_before !== 1'b1) begin
        restarts++;
        restart_placed = $realtime;
        restart_indices.push_back(obs_restart_index);
        expect_acknowledge();
        check(restart_expected.size() > 0 && restart_expected[0] == obs_edge,
              $sformatf("obs restart on edge %0d, expected %0d", obs_edge,
                        restart_expected.size() > 0 ? restart_expected[0] : -1));
        if (restart_expected.size() > 0) void'(restart_expected.pop_front());
        check_restart_words();
      end
      if (restart_expected.size() > 0) begin
        check(restart_expected[0] >= obs_edge, $sformatf("no obs restart on edge %0d", restart_expected[0]));
        if (restart_expected[0] < obs_edge) void'(restart_expected.pop_front());
      end
    end
    restart_before = obs_restart;
  end

  // The tx side must see the acknowledge of the latest restart, unless a reset or a newer restart
  // came first. A realignment request that crosses a restart makes the tx side send another at the
  // next boundary, so the window covers one band sample.
  task automatic expect_acknowledge();
    fork
      begin
        int      acknowledged;
        int      restarted;
        realtime placed;
        acknowledged = acknowledges;
        restarted = restarts;
        placed = $realtime;
        fork
          wait (acknowledges != acknowledged);
          #80ns;
        join_any
        disable fork;
        check(acknowledges != acknowledged || restarts != restarted || far_reset_since(TX, placed)
              || far_reset_since(OBS, placed), "an obs restart was never acknowledged");
      end
    join_none
  endtask

  // A tx reset returns the restart toggle to 0, which the obs side takes as a restart with the old
  // words. Such a restart is counted and not checked.
  function automatic void check_restart_words();
    bit found;
    found = 1'b0;
    if (!tx_rst_n || $realtime - 10 - far_reset_assert[TX] <= 10200) begin
      restarts_after_tx_reset++;
      return;
    end
    foreach (boundaries[i]) begin
      if ($realtime - 10 - boundaries[i].time_seen >= 8500 && $realtime - 10 - boundaries[i].time_seen <= 10200) begin
        found = 1'b1;
        check(obs_restart_index === boundaries[i].index,
              $sformatf("obs restart index %0d, boundary index %0d", obs_restart_index, boundaries[i].index));
      end
    end
    check(found, "obs restart with no tx boundary before it");
    check(obs_band_freq === words_at_sync, $sformatf("obs band words %h, expected %h", obs_band_freq, words_at_sync));
  endfunction

  always @(posedge tx_clk) begin
    if (tx_rst_n && frame_start) begin
      @(negedge tx_clk);
      for (int band = 0; band < NUM_BANDS; band++) words_at_sync[band] = band_config[band].band_freq;
    end
  end

  // The tx side may count a restart as acknowledged only after the obs side has placed it.
  always @(u_obs_link.restart_toggle) toggle_changed = $realtime;

  always @(posedge tx_clk) begin
    if (obs_acknowledged === 1'b1) begin
      acknowledges++;
      check(restart_placed > toggle_changed || far_reset_since(TX, toggle_changed) || far_reset_since(OBS, toggle_changed),
            "an acknowledge before the obs side placed the restart");
    end
    if (realigned === 1'b1) realignments++;
  end

  // NO UNKNOWN CONTROL OUTPUTS
  task automatic check_known(string when);
    check(!$isunknown({apb_ready, apb_slverr, apb_rdata}), {"APB outputs unknown ", when});
    check(!$isunknown(tx_config), {"tx_config unknown ", when});
    check(!$isunknown(band_config), {"band_config unknown ", when});
    check(!$isunknown({weight_write, weight_commit, tx_request, obs_request, tx_response, obs_response}),
          {"strobes unknown ", when});
    check(!$isunknown({obs_restart, obs_acknowledged, realigned, obs_sample}), {"obs link outputs unknown ", when});
  endtask

  // REGISTER TABLE
  function automatic logic [11:0] band_address(int band, logic [7:0] offset);
    return BAND_BASE + 12'(band) * BAND_STRIDE + 12'(offset);
  endfunction

  // ACCESS LENGTH
  // Setup edge to the edge that samples apb_ready, in pclk cycles, over 20 accesses to each domain.
  task automatic report_access_length();
    for (int domain = TX; domain <= OBS; domain++) begin
      int shortest;
      int longest;
      shortest = 1000;
      longest = 0;
      for (int i = 0; i < 20; i++) begin
        result_t result;
        int      cycles;
        expect_access(i[0], domain == TX ? REG_CARRIER0_FREQ : REG_OBS_SAMPLE, $urandom, i[0] && domain == OBS, result);
        cycles = int'(($realtime - result.started) / pclk_period + 0.5);
        shortest = cycles < shortest ? cycles : shortest;
        longest = cycles > longest ? cycles : longest;
      end
      $display("registers: %s access takes %0d to %0d pclk cycles", domain == TX ? "tx" : "obs", shortest, longest);
    end
    write_register(REG_CARRIER0_FREQ, 32'd0);
  endtask

  task automatic test_reset_values();
    read_expect(REG_VERSION, {16'h0001, 8'h00, 8'(NUM_BANDS)}, "VERSION");
    read_expect(REG_CONTROL, 32'd0, "CONTROL");
    read_expect(REG_STATUS, 32'd0, "STATUS");
    read_expect(REG_MISSING_COUNT, 32'd0, "MISSING_COUNT");
    read_expect(REG_CARRIER0_FREQ, 32'd0, "CARRIER0_FREQ");
    read_expect(REG_CARRIER1_FREQ, 32'd0, "CARRIER1_FREQ");
    read_expect(REG_SYNC_COUNT, 32'd0, "SYNC_COUNT");
    read_expect(REG_LATENCY, 32'd230, "LATENCY");
    for (int band = 0; band < NUM_BANDS; band++) begin
      read_expect(band_address(band, BAND_CONTROL), 32'd0, "BAND_CONTROL");
      read_expect(band_address(band, BAND_FREQ), 32'd0, "BAND_FREQ");
      read_expect(band_address(band, BAND_TERM_SHIFT), 32'd0, "BAND_TERM_SHIFT");
      read_expect(band_address(band, BAND_LOOP_DELAY), 32'd0, "BAND_LOOP_DELAY");
      read_expect(band_address(band, BAND_LOOP_CORR_I), 32'd0, "BAND_LOOP_CORR_I");
      read_expect(band_address(band, BAND_LOOP_CORR_Q), 32'd0, "BAND_LOOP_CORR_Q");
      read_expect(band_address(band, BAND_LAMBDA), 32'd8, "BAND_LAMBDA");
      read_expect(band_address(band, BAND_DELTA), 32'h0080_0000, "BAND_DELTA");
      read_expect(band_address(band, BAND_P_BOUND), 32'h4000_0000, "BAND_P_BOUND");
      read_expect(band_address(band, BAND_STATUS),
                  {27'd0, band_status[band].holding, band_status[band].hold_reason, 1'b0}, "BAND_STATUS");
      read_expect(band_address(band, BAND_UPDATE_COUNT), band_status[band].update_count, "BAND_UPDATE_COUNT");
      read_expect(band_address(band, BAND_ERROR_POWER), band_status[band].error_power, "BAND_ERROR_POWER");
      read_expect(band_address(band, BAND_PROBE_CORR_I), band_status[band].probe_corr_i, "BAND_PROBE_CORR_I");
      read_expect(band_address(band, BAND_PROBE_CORR_Q), band_status[band].probe_corr_q, "BAND_PROBE_CORR_Q");
      read_expect(band_address(band, BAND_PROBE_POWER), band_status[band].probe_power, "BAND_PROBE_POWER");
      read_expect(band_address(band, BAND_WEIGHT_COMMIT), 32'd0, "BAND_WEIGHT_COMMIT");
      for (int term = 0; term < 8; term++) begin
        read_expect(band_address(band, BAND_WEIGHT + 8'(8 * term)), 32'd0, "BAND_WEIGHT I");
        read_expect(band_address(band, BAND_WEIGHT + 8'(8 * term + 4)), 32'd0, "BAND_WEIGHT Q");
      end
      check(band_config[band] === band_config_t'{
              band_enable: 1'b0, rls_enable: 1'b0, probe_enable: 1'b0, product: 2'd0, band_freq: 32'd0,
              words_changed: 1'b0, term_shift: 32'd0, loop_delay: 8'd0, loop_corr_i: 16'd0, loop_corr_q: 16'd0,
              loop_corr_valid: 1'b0, lambda_shift: 4'd8, delta: 32'h0080_0000, p_bound: 32'h4000_0000},
            "band_config reset value");
    end
    read_expect(REG_OBS_STATUS, 32'd0, "OBS_STATUS");
    read_expect(REG_OBS_INDEX, {16'd0, obs_index[0]}, "OBS_INDEX");
    read_expect(REG_OBS_SAMPLE, 32'd0, "OBS_SAMPLE");
    check(tx_config === tx_config_t'{enable: 1'b0, sync_request: 1'b0, carrier0_freq: 32'd0, carrier1_freq: 32'd0},
          "tx_config reset value");
  endtask

  // GLOBAL REGISTERS
  logic [11:0] read_only_globals [3] = '{REG_VERSION, REG_SYNC_COUNT, REG_LATENCY};

  task automatic test_global_registers();
    logic [31:0] value;
    int          requests;

    value = $urandom;
    write_register(REG_CONTROL, value & ~32'd2);
    read_expect(REG_CONTROL, {31'd0, value[0]}, "CONTROL enable");
    check(tx_config.enable === value[0], "tx_config.enable follows CONTROL");
    write_register(REG_CONTROL, 32'd1);
    check(tx_config.enable === 1'b1, "tx_config.enable set");
    requests = sync_requests_seen;
    write_register(REG_CONTROL, 32'd3);
    tx_cycles(4);
    check(sync_requests_seen == requests + 1, $sformatf("CONTROL.sync gave %0d sync requests",
                                                        sync_requests_seen - requests));
    read_expect(REG_CONTROL, 32'd1, "CONTROL after sync");

    foreach (read_only_globals[i]) begin
      logic [31:0] previous;
      read_register(read_only_globals[i], previous);
      write_refused(read_only_globals[i], $urandom);
      read_expect(read_only_globals[i], previous, "read-only global after a refused write");
    end

    value = $urandom;
    write_register(REG_CARRIER0_FREQ, value);
    read_expect(REG_CARRIER0_FREQ, value, "CARRIER0_FREQ");
    value = $urandom;
    write_register(REG_CARRIER1_FREQ, value);
    read_expect(REG_CARRIER1_FREQ, value, "CARRIER1_FREQ");
    check(tx_config.carrier0_freq === 32'd0 && tx_config.carrier1_freq === 32'd0,
          "carrier working copies wait for a sync");

    // status bits and beat counts
    @(posedge tx_clk);
    locked <= 1'b1;
    synced <= 1'b1;
    read_expect(REG_STATUS, 32'h3, "STATUS locked and synced");
    pulse_missing(3);
    pulse_extra(1);
    read_expect(REG_STATUS, 32'hF, "STATUS with both beat flags");
    read_expect(REG_MISSING_COUNT, 32'd3, "MISSING_COUNT");
    write_register(REG_STATUS, 32'h4);
    read_expect(REG_STATUS, 32'hB, "STATUS after clearing the missing flag");
    write_register(REG_STATUS, 32'h8);
    read_expect(REG_STATUS, 32'h3, "STATUS after clearing the extra flag");
    write_register(REG_MISSING_COUNT, $urandom);
    read_expect(REG_MISSING_COUNT, 32'd0, "MISSING_COUNT cleared by a write");
    force u_config_tx.missing_count = 32'hFFFF_FFFD;
    @(posedge tx_clk);
    release u_config_tx.missing_count;
    pulse_missing(5);
    read_expect(REG_MISSING_COUNT, 32'hFFFF_FFFF, "MISSING_COUNT saturates");
    write_register(REG_MISSING_COUNT, 32'd0);
    write_register(REG_STATUS, 32'hC);
    @(posedge tx_clk);
    locked <= 1'b0;
    synced <= 1'b0;
    read_expect(REG_STATUS, 32'h0, "STATUS after the lock is lost");
  endtask

  task automatic pulse_missing(int count);
    repeat (count) begin
      @(posedge tx_clk);
      missing_beat <= 1'b1;
      @(posedge tx_clk);
      missing_beat <= 1'b0;
      tx_cycles(2);
    end
  endtask

  task automatic pulse_extra(int count);
    repeat (count) begin
      @(posedge tx_clk);
      extra_beat <= 1'b1;
      @(posedge tx_clk);
      extra_beat <= 1'b0;
    end
  endtask

  // BAND REGISTERS
  task automatic test_band_registers();
    for (int band = 0; band < NUM_BANDS; band++) begin
      logic [31:0] value;
      logic [31:0] previous;
      logic [7:0]  read_only_offsets [6] = '{BAND_STATUS, BAND_UPDATE_COUNT, BAND_ERROR_POWER, BAND_PROBE_CORR_I,
                                             BAND_PROBE_CORR_Q, BAND_PROBE_POWER};

      value = $urandom & ~32'h200;
      write_register(band_address(band, BAND_CONTROL), value);
      read_expect(band_address(band, BAND_CONTROL), value & 32'h703, "BAND_CONTROL");
      check(band_config[band].band_enable === value[8] && band_config[band].rls_enable === 1'b0
            && band_config[band].probe_enable === value[10], "band_config enables follow BAND_CONTROL");
      check(band_config[band].product === 2'd0, "product waits for a sync");
      write_register(band_address(band, BAND_CONTROL), 32'h200);
      check(band_config[band].rls_enable === 1'b1, "band_config.rls_enable follows BAND_CONTROL");
      write_register(band_address(band, BAND_CONTROL), 32'h0);

      value = $urandom;
      write_register(band_address(band, BAND_FREQ), value);
      read_expect(band_address(band, BAND_FREQ), value, "BAND_FREQ");
      check(band_config[band].band_freq === 32'd0, "band word waits for a sync");

      value = $urandom;
      write_register(band_address(band, BAND_TERM_SHIFT), value);
      read_expect(band_address(band, BAND_TERM_SHIFT), value, "BAND_TERM_SHIFT");
      check(band_config[band].term_shift === value, "band_config.term_shift");

      write_register(band_address(band, BAND_LOOP_DELAY), 32'd96);
      read_expect(band_address(band, BAND_LOOP_DELAY), 32'd96, "BAND_LOOP_DELAY at its limit");
      value = $urandom_range(95);
      write_register(band_address(band, BAND_LOOP_DELAY), value);
      write_refused(band_address(band, BAND_LOOP_DELAY), 32'd97);
      write_refused(band_address(band, BAND_LOOP_DELAY), 32'h100 | value);
      read_expect(band_address(band, BAND_LOOP_DELAY), value, "BAND_LOOP_DELAY after refused writes");
      check(band_config[band].loop_delay === value[7:0], "band_config.loop_delay");

      value = $urandom;
      write_register(band_address(band, BAND_LOOP_CORR_I), value);
      read_expect(band_address(band, BAND_LOOP_CORR_I), value & 32'hFFFF, "BAND_LOOP_CORR_I");
      read_expect(band_address(band, BAND_STATUS),
                  {27'd0, band_status[band].holding, band_status[band].hold_reason, 1'b0}, "correction still stale");
      value = $urandom;
      write_register(band_address(band, BAND_LOOP_CORR_Q), value);
      read_expect(band_address(band, BAND_LOOP_CORR_Q), value & 32'hFFFF, "BAND_LOOP_CORR_Q");
      read_expect(band_address(band, BAND_STATUS),
                  {27'd0, band_status[band].holding, band_status[band].hold_reason, 1'b1}, "correction valid");
      check(band_config[band].loop_corr_valid === 1'b1 && band_config[band].loop_corr_q === value[15:0],
            "band_config correction word");

      for (int lambda = 0; lambda < 16; lambda++) begin
        if (lambda >= 4 && lambda <= 12) begin
          write_register(band_address(band, BAND_LAMBDA), lambda);
          read_expect(band_address(band, BAND_LAMBDA), lambda, "BAND_LAMBDA");
        end else begin
          write_refused(band_address(band, BAND_LAMBDA), lambda);
        end
      end
      write_refused(band_address(band, BAND_LAMBDA), 32'h18);
      read_expect(band_address(band, BAND_LAMBDA), 32'd12, "BAND_LAMBDA after refused writes");
      check(band_config[band].lambda_shift === 4'd12, "band_config.lambda_shift");

      value = $urandom;
      write_register(band_address(band, BAND_DELTA), value);
      read_expect(band_address(band, BAND_DELTA), value, "BAND_DELTA");
      check(band_config[band].delta === value, "band_config.delta");
      value = $urandom;
      write_register(band_address(band, BAND_P_BOUND), value);
      read_expect(band_address(band, BAND_P_BOUND), value, "BAND_P_BOUND");
      check(band_config[band].p_bound === value, "band_config.p_bound");

      foreach (read_only_offsets[i]) begin
        read_register(band_address(band, read_only_offsets[i]), previous);
        write_refused(band_address(band, read_only_offsets[i]), $urandom);
        read_expect(band_address(band, read_only_offsets[i]), previous, "band read-only register after a refused write");
      end
    end
  endtask

  // WEIGHTS
  task automatic test_weights();
    for (int band = 0; band < NUM_BANDS; band++) begin
      logic [23:0] value_i;
      logic [23:0] value_q;
      logic [23:0] old_q;
      int          writes;
      int          commits;
      logic [47:0] active_word;

      for (int term = 0; term < 8; term++) begin
        value_i = $urandom;
        value_q = $urandom;
        writes = weight_writes[band];
        write_register(band_address(band, BAND_WEIGHT + 8'(8 * term)), {8'($urandom), value_i});
        check(weight_writes[band] == writes, "an I write only stages");
        write_register(band_address(band, BAND_WEIGHT + 8'(8 * term + 4)), {8'($urandom), value_q});
        check(weight_writes[band] == writes + 1 && last_weight_term == 3'(term)
              && last_weight_data === {value_q, value_i},
              $sformatf("weight write band %0d term %0d gave %h to term %0d", band, term, last_weight_data,
                        last_weight_term));
        read_expect(band_address(band, BAND_WEIGHT + 8'(8 * term)), 32'd0, "active bank still zero before the commit");
      end

      commits = weight_commits[band];
      write_register(band_address(band, BAND_WEIGHT_COMMIT), $urandom);
      check(weight_commits[band] == commits + 1, "BAND_WEIGHT_COMMIT gives one commit");
      basis_vector();
      for (int term = 0; term < 8; term++) begin
        active_word = weight_bank[band][active_bank[band]][term];
        read_expect(band_address(band, BAND_WEIGHT + 8'(8 * term)), {{8{active_word[23]}}, active_word[23:0]},
                    "weight I of the active bank");
        read_expect(band_address(band, BAND_WEIGHT + 8'(8 * term + 4)), {{8{active_word[47]}}, active_word[47:24]},
                    "weight Q of the active bank");
      end

      // pair read across a swap
      weight_bank[band][!active_bank[band]][5] = {24'hABCDEF, 24'h123456};
      active_word = weight_bank[band][active_bank[band]][5];
      write_register(band_address(band, BAND_WEIGHT_COMMIT), 32'd0);
      read_expect(band_address(band, BAND_WEIGHT + 8'd40), {{8{active_word[23]}}, active_word[23:0]},
                  "weight I before the swap");
      basis_vector();
      read_expect(band_address(band, BAND_WEIGHT + 8'd44), {{8{active_word[47]}}, active_word[47:24]},
                  "weight Q read after the swap belongs to the I read before it");
      read_expect(band_address(band, BAND_WEIGHT + 8'd40), 32'h0012_3456, "weight I after the swap");
      read_expect(band_address(band, BAND_WEIGHT + 8'd44), 32'hFFAB_CDEF, "weight Q after the swap");

      // refused while the RLS owns the weights
      write_register(band_address(band, BAND_CONTROL), 32'h200);
      writes = weight_writes[band];
      commits = weight_commits[band];
      write_refused(band_address(band, BAND_WEIGHT + 8'd8), 32'h1);
      write_refused(band_address(band, BAND_WEIGHT + 8'd12), 32'h2);
      write_refused(band_address(band, BAND_WEIGHT_COMMIT), 32'h0);
      read_expect(band_address(band, BAND_WEIGHT + 8'd40), 32'h0012_3456, "weight read while the RLS is on");
      check(weight_writes[band] == writes && weight_commits[band] == commits,
            "no weight write or commit while the RLS is on");
      write_register(band_address(band, BAND_CONTROL), 32'h0);
    end
  endtask

  task automatic basis_vector();
    @(posedge tx_clk);
    basis_vectors_asked++;
    tx_cycles(2);
  endtask

  // SYNC CAPTURE
  task automatic test_sync_capture();
    logic [31:0] carrier0;
    logic [31:0] carrier1;
    logic [31:0] band_word [NUM_BANDS];
    logic [1:0]  product [NUM_BANDS];
    logic [31:0] count;

    read_register(REG_SYNC_COUNT, count);
    carrier0 = $urandom;
    carrier1 = $urandom;
    write_register(REG_CARRIER0_FREQ, carrier0);
    write_register(REG_CARRIER1_FREQ, carrier1);
    for (int band = 0; band < NUM_BANDS; band++) begin
      band_word[band] = $urandom;
      product[band] = 2'($urandom);
      write_register(band_address(band, BAND_FREQ), band_word[band]);
      write_register(band_address(band, BAND_CONTROL), {30'd0, product[band]});
      write_register(band_address(band, BAND_LOOP_CORR_Q), 32'h10);
    end
    sync_frame();
    check(tx_config.carrier0_freq === carrier0 && tx_config.carrier1_freq === carrier1, "carrier words captured");
    for (int band = 0; band < NUM_BANDS; band++) begin
      check(band_config[band].band_freq === band_word[band] && band_config[band].product === product[band],
            "band words captured at the sync");
      check(band_config[band].words_changed === 1'b1, "words_changed after new words");
      check(band_config[band].loop_corr_valid === 1'b0, "correction word stale after a sync");
    end
    read_expect(REG_SYNC_COUNT, count + 1, "SYNC_COUNT");

    sync_frame();
    for (int band = 0; band < NUM_BANDS; band++) begin
      check(band_config[band].words_changed === 1'b0, "words_changed clear when nothing changed");
    end

    write_register(band_address(1, BAND_FREQ), band_word[1] ^ 32'h1);
    sync_frame();
    check(band_config[0].words_changed === 1'b0 && band_config[1].words_changed === 1'b1,
          "words_changed only for the band whose word changed");

    write_register(band_address(0, BAND_CONTROL), {30'd0, product[0] ^ 2'd1});
    sync_frame();
    check(band_config[0].words_changed === 1'b1 && band_config[1].words_changed === 1'b0,
          "words_changed for a changed product");

    write_register(REG_CARRIER1_FREQ, carrier1 ^ 32'h8000_0000);
    sync_frame();
    check(band_config[0].words_changed === 1'b1 && band_config[1].words_changed === 1'b1,
          "words_changed in every band for a changed carrier");
    read_expect(REG_SYNC_COUNT, count + 5, "SYNC_COUNT after five syncs");
  endtask

  // Waits for the frame start, then for the obs side to restart and acknowledge.
  task automatic sync_frame();
    int acknowledged;
    acknowledged = acknowledges;
    @(posedge tx_clk);
    syncs_asked++;
    wait (frame_start === 1'b1);
    tx_cycles(2);
    fork
      wait (acknowledges != acknowledged);
      tx_cycles(200);
    join_any
    disable fork;
  endtask

  // UNMAPPED ADDRESSES
  task automatic test_unmapped();
    logic [11:0] addresses [$];
    tx_config_t   tx_before;
    band_config_t [NUM_BANDS-1:0] band_before;
    int writes;
    int commits;

    for (int offset = 12'h020; offset < 12'h100; offset += 4) addresses.push_back(12'(offset));
    addresses.push_back(12'h001);
    addresses.push_back(12'h006);
    addresses.push_back(12'h103);
    addresses.push_back(12'h242);
    for (int band = 0; band < NUM_BANDS; band++) begin
      for (int offset = 8'h80; offset < 12'h100; offset += 4) addresses.push_back(band_address(band, 8'(offset)));
    end
    for (int band = NUM_BANDS; band < 7; band++) begin
      for (int offset = 0; offset < 8'h80; offset += 12) addresses.push_back(band_address(band, 8'(offset)));
    end
    addresses.push_back(12'h80C);
    addresses.push_back(12'h810);
    addresses.push_back(12'h801);
    addresses.push_back(12'h900);
    addresses.push_back(12'hFFC);

    tx_before = tx_config;
    band_before = band_config;
    writes = weight_writes[0] + weight_writes[1];
    commits = weight_commits[0] + weight_commits[1];
    foreach (addresses[i]) begin
      result_t result;
      expect_access(1'b0, addresses[i], $urandom, 1'b1, result);
      check(result.data === 32'd0, "an error read returns zero");
      expect_access(1'b1, addresses[i], $urandom, 1'b1, result);
    end
    check(tx_config === tx_before && band_config === band_before, "unmapped writes change no configuration");
    check(weight_writes[0] + weight_writes[1] == writes && weight_commits[0] + weight_commits[1] == commits,
          "unmapped writes touch no weight");

    write_refused(REG_OBS_STATUS, 32'h1);
    write_refused(REG_OBS_INDEX, 32'h1);
    write_refused(REG_OBS_SAMPLE, 32'h1);
  endtask

  // OBS REGISTERS
  task automatic test_obs_registers();
    logic [13:0] value_i;
    logic [13:0] value_q;
    value_i = $urandom;
    value_q = $urandom;
    @(posedge obs_clk);
    obs_data_i <= value_i;
    obs_data_q <= value_q;
    read_expect(REG_OBS_SAMPLE, {{2{value_q[13]}}, value_q, {2{value_i[13]}}, value_i}, "OBS_SAMPLE");
    read_expect(REG_OBS_INDEX, {16'd0, obs_index[0]}, "OBS_INDEX");
    read_expect(REG_OBS_STATUS, 32'd1, "OBS_STATUS aligned after a restart");
  endtask

  // REALIGNMENT
  // A reset of the obs side alone, with the tx frame running: the obs side asks for realignment,
  // the tx side answers at a band-sample boundary with its index, and the acknowledge brings a
  // realigned pulse that makes the correction words stale.
  task automatic test_realignment();
    int before_restarts;
    int before_acknowledges;
    int before_realignments;
    logic [31:0] status;

    write_register(band_address(0, BAND_LOOP_CORR_Q), 32'h20);
    check(band_config[0].loop_corr_valid === 1'b1, "correction valid before the obs reset");
    before_restarts = restarts;
    before_acknowledges = acknowledges;
    before_realignments = realignments;
    obs_reset(obs_reset_cycles);
    wait_realigned(before_realignments);
    check(restarts > before_restarts, "no restart for the realignment");
    check(acknowledges == before_acknowledges + 1 && realignments == before_realignments + 1,
          "one acknowledge and one realigned pulse");
    check(band_config[0].loop_corr_valid === 1'b0, "correction stale after the realignment");
    read_register(REG_OBS_STATUS, status);
    check(status === 32'd1, "OBS_STATUS aligned after the realignment");

    // A sync on the beat after a restart waits for the next boundary, so no restart carries index 0.
    raw_obs_rst_n <= 1'b0;
    obs_cycles(obs_reset_cycles);
    raw_obs_rst_n <= 1'b1;
    wait (u_obs_link.send === 1'b1);
    @(posedge tx_clk);
    syncs_asked++;
    wait (frame_start === 1'b1);
    before_restarts = restart_indices.size();
    tx_cycles(300);
    check(restart_indices.size() > before_restarts, "no restart after a sync in the quiet window");
    for (int i = before_restarts; i < restart_indices.size(); i++) begin
      check(restart_indices[i] != 16'd0, "a sync in the quiet window restarted the obs side at once");
    end
    read_register(REG_OBS_STATUS, status);
    check(status === 32'd1, "OBS_STATUS aligned after the second realignment");
  endtask

  // Obs resets alone at every tx cycle of a band sample: each must end in a realignment at a
  // boundary that the tx side sees acknowledged.
  task automatic test_realignment_sweep();
    for (int offset = 0; offset < 2 * INTERPOLATION; offset++) begin
      int realigned_before;
      int restarts_before;
      link_settled();
      realigned_before = realignments;
      restarts_before = restarts;
      wait (sample_first === 1'b1);
      tx_cycles(offset);
      obs_reset(obs_reset_cycles + offset % 3);
      tx_cycles(4);
      link_settled();
      check(realignments != realigned_before, $sformatf("obs reset %0d cycles after a boundary: no realignment",
                                                        offset));
      check(restarts != restarts_before, "no obs restart after an obs reset");
      check(!u_obs_link.outstanding, "the tx side still waits for an acknowledge after the realignment");
    end
  endtask

  // Waits until the tx side has no restart to send or to see acknowledged, or 400 ns.
  task automatic link_settled();
    fork
      wait (!u_obs_link.pending && !u_obs_link.launch && !u_obs_link.flip && !u_obs_link.outstanding
            && obs_rst_n && u_obs_link.primed);
      tx_cycles(400);
    join_any
    disable fork;
    tx_cycles(40);
  endtask

  task automatic wait_realigned(int previous);
    fork
      wait (realignments != previous);
      tx_cycles(400);
    join_any
    disable fork;
    check(realignments != previous, "no realigned pulse after an obs reset");
    tx_cycles(4);
  endtask

  task automatic obs_reset(int length);
    @(posedge obs_clk);
    raw_obs_rst_n <= 1'b0;
    obs_cycles(length);
    raw_obs_rst_n <= 1'b1;
  endtask

  // RESET SWEEPS
  // Each reset alone, asserted in every cycle of its own clock across one access, for the minimum
  // length. A write must take effect once with its own data or not at all, an error must mean that
  // it did not take effect after the reset, and a read must return its own value or an error.
  typedef enum int {RESET_TX, RESET_OBS, RESET_P} reset_kind_t;

  task automatic assert_reset(reset_kind_t kind, int offset);
    case (kind)
      RESET_TX: begin
        tx_cycles(offset);
        #($urandom_range(int'(tx_period) - 1));
        raw_tx_rst_n <= 1'b0;
        tx_cycles(tx_reset_cycles);
        raw_tx_rst_n <= 1'b1;
      end
      RESET_OBS: begin
        obs_cycles(offset);
        #($urandom_range(int'(obs_period) - 1));
        raw_obs_rst_n <= 1'b0;
        obs_cycles(obs_reset_cycles);
        raw_obs_rst_n <= 1'b1;
      end
      default: begin
        tx_cycles(offset);
        #($urandom_range(int'(tx_period) - 1));
        raw_presetn <= 1'b0;
        pclk_cycles(p_reset_cycles);
        raw_presetn <= 1'b1;
      end
    endcase
  endtask

  int    sweep_errors [3];
  int    sweep_okays [3];
  int    sweep_aborts [3];
  string sweep_pattern;
  string first_pattern;

  task automatic sweep_one(reset_kind_t kind, int offset, bit write_access);
    logic [11:0] address;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] after;
    logic [31:0] reset_value;
    result_t     result;
    realtime     released;
    int          domain;

    domain = kind == RESET_OBS ? OBS : TX;
    if (domain == TX) begin
      address = band_address(offset % NUM_BANDS, write_access ? BAND_FREQ : BAND_DELTA);
      previous = $urandom | 32'h1;
      reset_value = write_access ? 32'd0 : 32'h0080_0000;
      write_register(address, previous);
      value = $urandom | 32'h1;
    end else begin
      address = write_access ? REG_OBS_STATUS : REG_OBS_SAMPLE;
      @(posedge obs_clk);
      obs_data_i <= 14'($urandom);
      obs_data_q <= 14'($urandom);
      obs_cycles(2);
      previous = {{2{obs_data_q[13]}}, obs_data_q, {2{obs_data_i[13]}}, obs_data_i};
      value = $urandom;
    end

    fork
      apb_transfer(write_access, address, value, result);
      begin
        @(posedge pclk);
        assert_reset(kind, offset);
      end
    join
    wait (raw_tx_rst_n && raw_obs_rst_n && raw_presetn);
    released = $realtime;

    if (result.aborted) begin
      sweep_aborts[kind]++;
    end else if (result.error) begin
      sweep_errors[kind]++;
    end else begin
      sweep_okays[kind]++;
    end

    // the first access after the reset ends, set up on the next pclk edge, then one that must succeed
    if (domain == TX) begin
      result_t first;
      apb_transfer(1'b0, address, $urandom, first);
      first_pattern = {first_pattern, first.error ? "e" : "o"};
      read_when_ready(address, after);
      check(first.error || first.data === after, $sformatf("first read after the reset gave %h, then %h",
                                                            first.data, after));
    end else begin
      result_t first;
      apb_transfer(1'b0, REG_OBS_SAMPLE, $urandom, first);
      first_pattern = {first_pattern, first.error ? "e" : "o"};
      check(first.error || first.data === previous, $sformatf("first obs read after the reset gave %h", first.data));
      read_when_ready(REG_OBS_SAMPLE, after);
      check(after === previous, "obs sample read after the reset");
    end

    if (domain == TX && write_access) begin
      case (kind)
        RESET_TX: begin
          check(after === reset_value || (after === value && !result.error && took_effect(result)),
                $sformatf("tx reset at %0d: write gave %s and left %h (previous %h, written %h)", offset,
                          result.error ? "slverr" : "okay", after, previous, value));
        end
        default: begin
          check(after === previous || (after === value && took_effect(result)),
                $sformatf("pclk reset at %0d: left %h (previous %h, written %h)", offset, after, previous, value));
        end
      endcase
    end
    if (domain == TX && !write_access && !result.aborted && !result.error) begin
      check(result.data === previous || (kind == RESET_TX && result.data === reset_value),
            $sformatf("read during a reset at %0d gave %h", offset, result.data));
    end
    if (domain == OBS && !result.aborted) begin
      if (write_access) begin
        check(result.error, "an obs write ends with an error");
      end else if (!result.error) begin
        check(result.data === previous, $sformatf("obs read during a reset at %0d gave %h", offset, result.data));
      end
    end
    if (!result.aborted && result.error && kind != RESET_P) begin
      check(!took_effect(result) || far_reset_assert[domain] >= executed_time[result.id] || (write_access && domain == OBS),
            $sformatf("%s reset at %0d: error after the access took effect", domain == TX ? "tx" : "obs", offset));
    end
    if (!result.aborted && result.error && !(domain == OBS && write_access)) begin
      check(far_reset_since(domain, result.started - 200ns), "error with no reset near the access");
    end
    check_known($sformatf("after reset at %0d", offset));
    // c cut off, e error, o okay; capitals where the access took effect
    case ({result.aborted, result.error})
      2'b10, 2'b11: sweep_pattern = {sweep_pattern, took_effect(result) ? "C" : "c"};
      2'b01:        sweep_pattern = {sweep_pattern, took_effect(result) ? "E" : "e"};
      default:      sweep_pattern = {sweep_pattern, took_effect(result) ? "O" : "o"};
    endcase
  endtask

  task automatic test_reset_sweep(reset_kind_t kind, int offsets);
    sweep_errors[kind] = 0;
    sweep_okays[kind] = 0;
    sweep_aborts[kind] = 0;
    for (int access = 0; access < 2; access++) begin
      sweep_pattern = "";
      first_pattern = "";
      for (int offset = 0; offset < offsets; offset++) begin
        sweep_one(kind, offset, access == 0);
      end
      $display("registers: %s reset, %s  %s", kind == RESET_TX ? "tx  " : kind == RESET_OBS ? "obs " : "pclk",
               access == 0 ? "write" : "read ", sweep_pattern);
      $display("registers: %s reset, next   %s", kind == RESET_TX ? "tx  " : kind == RESET_OBS ? "obs " : "pclk",
               first_pattern);
    end
    $display("registers: %s reset sweep over %0d offsets: %0d okay, %0d slverr, %0d cut off",
             kind == RESET_TX ? "tx" : kind == RESET_OBS ? "obs" : "pclk", offsets, sweep_okays[kind],
             sweep_errors[kind], sweep_aborts[kind]);
    check(sweep_errors[kind] > 0 || kind == RESET_P, "the sweep never hit an access with its reset");
    if (kind == RESET_OBS) begin
      check(!frame_running, "the tx frame stopped before the obs sweep");
      read_expect(REG_OBS_STATUS, 32'd0, "OBS_STATUS after an obs reset with no tx frame to align to");
    end
  endtask

  // ACCESS DURING A HELD RESET
  // An access to a domain held in reset ends with an error while the reset is still held, and
  // reaches nothing.
  task automatic test_held_reset(int domain);
    logic [11:0] address;
    result_t     result;
    logic [31:0] data;
    address = domain == TX ? band_address(1, BAND_TERM_SHIFT) : REG_OBS_SAMPLE;
    @(posedge pclk);
    if (domain == TX) raw_tx_rst_n <= 1'b0;
    else raw_obs_rst_n <= 1'b0;
    pclk_cycles(6);
    for (int access = 0; access < 4; access++) begin
      expect_access(access[0], address, $urandom, 1'b1, result);
      check(!took_effect(result), "an access during a held reset reached its block");
      check($realtime - result.started < 3 * pclk_period + 10, $sformatf("an access during a held reset waited %0.0f ps",
                                                                      $realtime - result.started));
    end
    check(domain == TX ? !tx_rst_n : !obs_rst_n, "the reset was still held");
    if (domain == TX) raw_tx_rst_n <= 1'b1;
    else raw_obs_rst_n <= 1'b1;
    read_when_ready(address, data);
  endtask

  // ALL RESETS TOGETHER
  task automatic test_resets_together();
    logic [31:0] value;
    logic [31:0] after;
    for (int offset = 0; offset < 40; offset += 3) begin
      result_t result;
      value = $urandom;
      fork
        apb_transfer(1'b1, band_address(0, BAND_TERM_SHIFT), value, result);
        begin
          @(posedge pclk);
          tx_cycles(offset);
          raw_tx_rst_n <= 1'b0;
          raw_obs_rst_n <= 1'b0;
          raw_presetn <= 1'b0;
          pclk_cycles(8);
          raw_tx_rst_n <= 1'b1;
          raw_obs_rst_n <= 1'b1;
          raw_presetn <= 1'b1;
        end
      join
      @(posedge pclk);
      read_when_ready(band_address(0, BAND_TERM_SHIFT), after);
      check(after === 32'd0 || (after === value && took_effect(result)),
            $sformatf("all resets at %0d left term shift %h", offset, after));
    end
  endtask

  // SEQUENCE
  initial begin
    apb_sel = 1'b0;
    #100ns;
    raw_tx_rst_n = 1'b1;
    raw_obs_rst_n = 1'b1;
    raw_presetn = 1'b1;
    pclk_cycles(4);
    check_known("after reset");

    test_reset_values();
    report_access_length();
    test_global_registers();
    test_band_registers();
    test_weights();
    test_sync_capture();
    test_unmapped();
    test_obs_registers();
    test_realignment();
    test_realignment_sweep();
    test_reset_sweep(RESET_TX, 90);
    test_reset_sweep(RESET_OBS, 70);
    test_reset_sweep(RESET_P, 90);
    test_held_reset(TX);
    test_held_reset(OBS);
    test_resets_together();
    check(phantoms == 0, "phantom requests");
    check_known("at the end");

    $display("registers: %0d restarts (%0d after a tx reset), %0d acknowledged, %0d realigned",
             restarts, restarts_after_tx_reset, acknowledges, realignments);
    $display("registers: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $error("registers: time limit reached");
    $display("registers: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
