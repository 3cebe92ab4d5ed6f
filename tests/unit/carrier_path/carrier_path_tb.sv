module carrier_path_tb
  import albacore_pkg::*;
#(
  parameter int NUM_BANDS = 2
);

  localparam int IMPULSE = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   edge_index = 0;

  always #500 clk = ~clk;

  always @(posedge clk) begin
    edge_index <= edge_index + 1;
  end

  // DEVICE UNDER TEST
  logic [63:0]                car_tdata = '0;
  logic                       car_tvalid = 1'b0;
  tx_config_t                 tx_config = '0;
  tx_status_t                 tx_status;
  logic                       beat_valid;
  logic [63:0]                beat_data;
  logic                       frame_start;
  logic                       sample_first;
  logic                       sample_last;
  logic [15:0]                sample_index;
  logic                       delayed_valid;
  logic [63:0]                delayed_data;
  logic                       delayed_frame_start;
  logic [NUM_BANDS-1:0][31:0] anti_signal = '0;
  logic [31:0]                dac_data;

  carrier_input u_carrier_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .car_tdata    (car_tdata),
    .car_tvalid   (car_tvalid),
    .tx_config    (tx_config),
    .tx_status    (tx_status),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .frame_start  (frame_start),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample_index (sample_index)
  );

  carrier_delay u_carrier_delay (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .frame_start     (frame_start),
    .out_valid       (delayed_valid),
    .out_data        (delayed_data),
    .out_frame_start (delayed_frame_start)
  );

  carrier_upconverter #(
    .NUM_BANDS (NUM_BANDS)
  ) u_carrier_upconverter (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (delayed_valid),
    .beat_data   (delayed_data),
    .frame_start (delayed_frame_start),
    .tx_config   (tx_config),
    .anti_signal (anti_signal),
    .dac_data    (dac_data)
  );

  // SPECIFICATION OPERATORS
  function automatic longint saturate(longint value, int width);
    longint high;
    high = (64'sd1 <<< (width - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int shift, int width);
    if (shift == 0)
      return saturate(value, width);
    return saturate((value + (64'sd1 <<< (shift - 1))) >>> shift, width);
  endfunction

  function automatic longint table_entry(int a);
    return longint'($floor(32767.0 * $sin(2.0 * 3.14159265358979323846 * (real'(a) + 0.5) / 1024.0) + 0.5));
  endfunction

  function automatic longint sine_of(longint phase);
    int i;
    int a;
    i = int'((phase >> 22) & 1023);
    a = i % 256;
    case (i / 256)
      0: return table_entry(a);
      1: return table_entry(255 - a);
      2: return -table_entry(a);
      default: return -table_entry(255 - a);
    endcase
  endfunction

  function automatic longint cosine_of(longint phase);
    return sine_of((phase + (64'd256 << 22)) & 64'hffff_ffff);
  endfunction

  function automatic longint lane_value(logic [63:0] word, int channel);
    return longint'(signed'(word[16*channel +: 16]));
  endfunction

  // REFERENCE MODEL
  // Beats are numbered from reset in the order the input accepts them; each beat n gives
  // the composite samples 4n to 4n+3, which reach the DAC 217 to 220 cycles after its port edge.
  longint x [4][$];
  longint v [4][$];
  longint z [4][$];
  longint phase [2];
  longint word [2];
  longint restart_sample = -1;
  longint restart_word [2];
  longint staged_word [2];

  bit     model_locked = 0;
  int     last_beat_edge = -100;
  bit     sync_pending = 0;
  int     last_sync_edge = -1000;
  bit     model_synced = 0;
  int     frame_position = 0;
  int     frame_index = 0;
  int     beat_count = 0;
  int     total_beats = 0;
  int     missing_count = 0;
  int     first_clips = 0;
  int     second_clips = 0;
  int     mixer_clips = 0;
  int     extra_count = 0;

  bit     expected_beat [int];
  logic [63:0] expected_data [int];
  bit     expected_frame [int];
  bit     expected_first [int];
  bit     expected_last [int];
  int     expected_index [int];
  bit     expected_missing [int];
  bit     expected_extra [int];
  longint carrier_i [int];
  longint carrier_q [int];
  longint anti_i [int];
  longint anti_q [int];
  int     sync_edges [$];
  int     lock_edges [$];

  function automatic longint tap(int channel, int index, bit from_v);
    if (index < 0)
      return 0;
    return from_v ? v[channel][index] : x[channel][index];
  endfunction

  task automatic model_beat(int port_edge, logic [63:0] data, bit is_sync);
    int n;
    n = beat_count;
    beat_count++;
    total_beats++;
    for (int c = 0; c < 4; c++) begin
      longint sum;
      x[c].push_back(lane_value(data, c));
      sum = 3 * tap(c, n, 0) - 25 * tap(c, n - 1, 0) + 150 * tap(c, n - 2, 0)
            + 150 * tap(c, n - 3, 0) - 25 * tap(c, n - 4, 0) + 3 * tap(c, n - 5, 0);
      if (round_shift(sum, 8, 64) != round_shift(sum, 8, 16))
        first_clips++;
      v[c].push_back(round_shift(sum, 8, 16));
      v[c].push_back(tap(c, n - 2, 0));
      for (int m = 2 * n; m <= 2 * n + 1; m++) begin
        sum = -tap(c, m, 1) + 9 * tap(c, m - 1, 1) + 9 * tap(c, m - 2, 1) - tap(c, m - 3, 1);
        if (round_shift(sum, 4, 64) != round_shift(sum, 4, 16))
          second_clips++;
        z[c].push_back(round_shift(sum, 4, 16));
        z[c].push_back(tap(c, m - 1, 1));
      end
    end
    if (is_sync) begin
      restart_sample = 4 * longint'(n) + 13;
      restart_word = staged_word;
    end
    for (int k = 0; k < 4; k++) begin
      longint q;
      longint sum_i;
      longint sum_q;
      q = 4 * longint'(n) + k;
      sum_i = 0;
      sum_q = 0;
      for (int carrier = 0; carrier < 2; carrier++) begin
        longint theta;
        longint zi;
        longint zq;
        if (q == restart_sample) begin
          phase[carrier] = 0;
          word[carrier] = restart_word[carrier];
        end
        theta = phase[carrier];
        phase[carrier] = (phase[carrier] + word[carrier]) & 64'hffff_ffff;
        zi = z[2 * carrier][q];
        zq = z[2 * carrier + 1][q];
        if (round_shift(zi * cosine_of(theta) - zq * sine_of(theta), 15, 64) != round_shift(zi * cosine_of(theta) - zq * sine_of(theta), 15, 16)
            || round_shift(zi * sine_of(theta) + zq * cosine_of(theta), 15, 64) != round_shift(zi * sine_of(theta) + zq * cosine_of(theta), 15, 16))
          mixer_clips++;
        sum_i += round_shift(zi * cosine_of(theta) - zq * sine_of(theta), 15, 16);
        sum_q += round_shift(zi * sine_of(theta) + zq * cosine_of(theta), 15, 16);
      end
      carrier_i[port_edge + 217 + k] = sum_i;
      carrier_q[port_edge + 217 + k] = sum_q;
    end
  endtask

  // A tx reset loses every beat that has not left carrier_input by its first edge.
  task automatic model_reset(int reset_edge);
    int keys [$];
    foreach (carrier_i[e]) begin
      if (e >= reset_edge)
        keys.push_back(e);
    end
    foreach (keys[i]) begin
      carrier_i.delete(keys[i]);
      carrier_q.delete(keys[i]);
    end
    keys.delete();
    foreach (expected_beat[e]) begin
      if (e >= reset_edge)
        keys.push_back(e);
    end
    foreach (keys[i])
      expected_beat.delete(keys[i]);
    expected_missing.delete();
    expected_extra.delete();
    for (int c = 0; c < 4; c++) begin
      x[c].delete();
      v[c].delete();
      z[c].delete();
    end
    for (int carrier = 0; carrier < 2; carrier++) begin
      phase[carrier] = 0;
      word[carrier] = 0;
      staged_word[carrier] = 0;
    end
    restart_sample = -1;
    beat_count = 0;
    model_locked = 0;
    last_beat_edge = -100;
    sync_pending = 0;
    last_sync_edge = -1000;
    model_synced = 0;
    frame_position = 0;
    frame_index = 0;
    tx_config = '0;
  endtask

  // One port sample through the specification's lock, beat and sync rules.
  task automatic model_port(int port_edge, bit valid, logic [63:0] data, bit enable);
    bit is_beat;
    bit is_sync;
    bit missing;
    is_beat = 0;
    missing = 0;
    if (!enable) begin
      model_locked = 0;
      model_synced = 0;
      return;
    end
    if (!model_locked) begin
      if (valid && port_edge - last_beat_edge >= 4) begin
        model_locked = 1;
        is_beat = 1;
        lock_edges.push_back(port_edge);
      end
    end else if (port_edge - last_beat_edge == 4) begin
      is_beat = 1;
      missing = !valid;
    end else if (valid) begin
      expected_extra[port_edge + 2] = 1;
      extra_count++;
    end
    if (!is_beat)
      return;
    last_beat_edge = port_edge;
    is_sync = sync_pending && (port_edge - last_sync_edge >= CARRIER_LATENCY);
    if (missing) begin
      data = '0;
      expected_missing[port_edge + 2] = 1;
      missing_count++;
    end
    expected_beat[port_edge + 2] = 1;
    expected_data[port_edge + 2] = data;
    expected_frame[port_edge + 2] = is_sync;
    if (is_sync) begin
      sync_pending = 0;
      last_sync_edge = port_edge;
      sync_edges.push_back(port_edge);
      frame_position = 0;
      frame_index = 0;
      expected_first[port_edge + 2] = 1;
      expected_last[port_edge + 2] = 0;
      model_synced = 1;
    end else if (model_synced) begin
      frame_position = (frame_position + 1) % 8;
      if (frame_position == 0)
        frame_index = (frame_index + 1) % 65536;
      expected_first[port_edge + 2] = (frame_position == 0);
      expected_last[port_edge + 2] = (frame_position == 7);
    end else begin
      expected_first[port_edge + 2] = 0;
      expected_last[port_edge + 2] = 0;
    end
    expected_index[port_edge + 2] = frame_index;
    model_beat(port_edge, data, is_sync);
  endtask

  // STIMULUS STATE
  int     errors = 0;
  int     dac_checks = 0;
  int     beat_checks = 0;
  int     saturated = 0;
  bit     previous_valid = 0;
  logic [63:0] previous_data = '0;
  bit     reset_request = 0;
  bit     checking = 0;
  bit     random_anti = 0;
  int     impulse_edge = -1;
  int     peak_edge = -1;
  longint peak_value = 0;

  function automatic logic [15:0] random_sample();
    case ($urandom % 16)
      0: return 16'h8000;
      1: return 16'h7fff;
      2, 3: return 16'($urandom % 64);
      4, 5, 6: return 16'($urandom);
      default: return 16'(signed'(16'($urandom)) >>> 2);
    endcase
  endfunction

  function automatic logic [63:0] random_beat();
    return {random_sample(), random_sample(), random_sample(), random_sample()};
  endfunction

  // CHECKS AND MODEL, ONE CYCLE
  // At the negative edge after edge e: check what edge e loaded, drive the inputs that edge
  // e+1 samples, then run the model on the port sample of edge e if edge e was out of reset.
  task automatic cycle(bit valid, logic [63:0] data, bit sync, bit enable);
    int e;
    longint expected_i;
    longint expected_q;
    bit     sampled_out_of_reset;
    sampled_out_of_reset = rst_n;
    @(negedge clk);
    e = edge_index;

    if (checking) begin
      if (beat_valid !== expected_beat.exists(e) || (beat_valid === 1'b1 && (beat_data !== expected_data[e]
          || frame_start !== expected_frame[e] || sample_first !== expected_first[e]
          || sample_last !== expected_last[e] || sample_index !== 16'(expected_index[e])))) begin
        errors++;
        if (errors < 20)
          $display("edge %0d: beat output %b %h fs %b first %b last %b index %0d, expected %b", e, beat_valid, beat_data,
                   frame_start, sample_first, sample_last, sample_index, expected_beat.exists(e));
      end
      if (beat_valid === 1'b1)
        beat_checks++;
      // the model has seen port samples up to edge e-1, whose decisions edge e loaded
      if (tx_status.frame_start !== frame_start || tx_status.missing_beat !== expected_missing.exists(e)
          || tx_status.extra_beat !== expected_extra.exists(e) || tx_status.locked !== model_locked
          || tx_status.synced !== model_synced) begin
        errors++;
        if (errors < 20)
          $display("edge %0d: status %b", e, tx_status);
      end

      expected_i = (carrier_i.exists(e) ? carrier_i[e] : 0) + (anti_i.exists(e) ? anti_i[e] : 0);
      expected_q = (carrier_q.exists(e) ? carrier_q[e] : 0) + (anti_q.exists(e) ? anti_q[e] : 0);
      if (saturate(expected_i, 16) != expected_i || saturate(expected_q, 16) != expected_q)
        saturated++;
      if ($isunknown(dac_data) || longint'(signed'(dac_data[15:0])) != saturate(expected_i, 16)
          || longint'(signed'(dac_data[31:16])) != saturate(expected_q, 16)) begin
        errors++;
        if (errors < 20)
          $display("edge %0d: dac %0d %0d expected %0d %0d", e, signed'(dac_data[15:0]), signed'(dac_data[31:16]),
                   saturate(expected_i, 16), saturate(expected_q, 16));
      end
      dac_checks++;
      if (e > impulse_edge && impulse_edge >= 0 && longint'(signed'(dac_data[15:0])) > peak_value) begin
        peak_value = longint'(signed'(dac_data[15:0]));
        peak_edge = e;
      end
    end

    // configuration capture on frame_start, as the register block does
    if (tx_status.frame_start === 1'b1) begin
      tx_config.carrier0_freq = 32'(staged_word[0]);
      tx_config.carrier1_freq = 32'(staged_word[1]);
    end

    car_tvalid = valid;
    car_tdata = data;
    tx_config.sync_request = sync;
    tx_config.enable = enable;
    if (random_anti) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        anti_signal[b] = ($urandom % 16 == 0) ? {2{($urandom % 2) ? 16'h7000 : 16'h9000}} : {16'(signed'(random_sample()) >>> 2), 16'(signed'(random_sample()) >>> 2)};
      end
    end else begin
      anti_signal = '0;
    end
    anti_i[e + 3] = 0;
    anti_q[e + 3] = 0;
    for (int b = 0; b < NUM_BANDS; b++) begin
      anti_i[e + 3] += longint'(signed'(anti_signal[b][15:0]));
      anti_q[e + 3] += longint'(signed'(anti_signal[b][31:16]));
    end

    // A request in the cycle of a beat takes it. One that lands beside a pending request that
    // takes the beat stays pending. The request of the last cycle in reset is sampled on the
    // edge that ends the reset, so it waits as a pending one.
    if (sampled_out_of_reset) begin
      bit second_request;
      sync_pending = sync_pending || reset_request;
      reset_request = 0;
      second_request = sync_pending && sync;
      sync_pending = sync_pending || sync;
      model_port(e, previous_valid, previous_data, enable);
      if (second_request && last_sync_edge == e)
        sync_pending = 1;
    end else begin
      reset_request = sync;
    end
    previous_valid = valid;
    previous_data = data;
  endtask

  // TRAFFIC
  // Beats on one phase with some missing and some extra, optional syncs at given cycles.
  task automatic traffic(int cycles, int phase_offset, int missing_percent, int extra_percent, int sync_cycle [$]);
    for (int t = 0; t < cycles; t++) begin
      bit slot;
      bit valid;
      bit sync;
      slot = ((edge_index + 2 - phase_offset) % 4) == 0;
      valid = slot ? ($urandom % 100 >= missing_percent) : (t >= 8 && $urandom % 100 < extra_percent);
      sync = 0;
      foreach (sync_cycle[i]) begin
        if (sync_cycle[i] == t)
          sync = 1;
      end
      if (sync) begin
        staged_word[0] = longint'($urandom);
        staged_word[1] = longint'($urandom);
      end
      cycle(valid, random_beat(), sync, 1'b1);
    end
  endtask

  initial begin
    int sync_list [$];
    int first_sync;
    int locks_before_reset;
    int phase_offset;

    staged_word[0] = 0;
    staged_word[1] = 0;
    phase[0] = 0;
    phase[1] = 0;
    word[0] = 0;
    word[1] = 0;

    // beats during reset are ignored
    rst_n = 1'b0;
    for (int t = 0; t < 8; t++)
      cycle(1'b1, random_beat(), 1'b0, 1'b1);
    rst_n = 1'b1;
    checking = 1;

    // input disabled: beats ignored, DAC zero
    for (int t = 0; t < 40; t++)
      cycle(t < 39, random_beat(), 1'b0, 1'b0);

    // LATENCY
    // One impulse on carrier 0 I, zero words before the first sync.
    for (int t = 0; t < 5; t++)
      cycle(1'b0, '0, 1'b0, 1'b1);
    for (int b = 0; b < 16; b++) begin
      if (b == 6) begin
        cycle(1'b1, 64'(IMPULSE), 1'b0, 1'b1);
        impulse_edge = edge_index + 1;
      end else begin
        cycle(1'b1, '0, 1'b0, 1'b1);
      end
      for (int t = 0; t < 3; t++)
        cycle(1'b0, '0, 1'b0, 1'b1);
    end
    for (int t = 0; t < 260; t++)
      cycle(((edge_index + 2 - impulse_edge) % 4) == 0, '0, 1'b0, 1'b1);
    $display("carrier latency: impulse sampled on edge %0d, peak %0d on DAC edge %0d, %0d cycles",
             impulse_edge, peak_value, peak_edge, peak_edge - impulse_edge);
    if (peak_edge - impulse_edge != CARRIER_LATENCY) begin
      errors++;
      $display("carrier latency is %0d, not %0d", peak_edge - impulse_edge, CARRIER_LATENCY);
    end
    impulse_edge = -1;

    // TRAFFIC WITH SYNCS AT EVERY BEAT PHASE
    // Same lock phase as the impulse run; the four requests fall on the four cycles of a beat.
    random_anti = 1;
    phase_offset = last_beat_edge % 4;
    sync_list = {20, 321, 622, 923, 1300, 1340};
    traffic(2000, phase_offset, 5, 5, sync_list);

    // LOSS OF LOCK, SYNC REQUESTED WHILE DISABLED, RELOCK ON ANOTHER PHASE
    for (int t = 0; t < 37; t++) begin
      if (t == 10) begin
        staged_word[0] = longint'($urandom);
        staged_word[1] = longint'($urandom);
      end
      cycle(t < 36, random_beat(), t == 10, 1'b0);
    end
    first_sync = sync_edges.size();
    traffic(1200, (last_beat_edge + 2) % 4, 3, 3, sync_list);
    for (int t = 0; t < 3; t++)
      cycle(1'b0, '0, 1'b0, 1'b0);

    // TX RESET IN TRAFFIC
    // Beats in flight are lost and the path starts again from zero history and phase.
    traffic(400, (last_beat_edge + 3) % 4, 3, 3, {});
    random_anti = 0;
    traffic(4, (last_beat_edge + 3) % 4, 0, 0, {});
    model_reset(edge_index + 1);
    rst_n = 1'b0;
    for (int t = 0; t < 8; t++)
      cycle(1'b1, random_beat(), 1'b1, 1'b0);
    rst_n = 1'b1;
    for (int t = 0; t < 20; t++)
      cycle(1'b1, random_beat(), 1'b0, 1'b0);
    cycle(1'b0, '0, 1'b0, 1'b0);
    random_anti = 1;
    locks_before_reset = lock_edges.size();
    traffic(800, 1, 3, 3, {5, 600});
    if (beat_count < 150 || lock_edges.size() != locks_before_reset + 1) begin
      errors++;
      $display("no lock after the tx reset");
    end

    // quiet tail, so every beat leaves
    traffic(300, 0, 100, 0, {});

    if (sync_edges.size() < 8) begin
      errors++;
      $display("only %0d syncs took effect", sync_edges.size());
    end
    if (sync_edges[first_sync] != lock_edges[1]) begin
      errors++;
      $display("the sync requested before the second lock did not take the locking beat");
    end
    foreach (lock_edges[i])
      $display("lock on edge %0d", lock_edges[i]);
    foreach (sync_edges[i])
      $display("sync beat on edge %0d", sync_edges[i]);
    $display("carrier path: %0d beats (%0d missing, %0d extra dropped), %0d beat checks, %0d DAC checks, %0d saturated sums, %0d errors",
             total_beats, missing_count, extra_count, beat_checks, dac_checks, saturated, errors);
    $display("saturated samples: %0d first stage, %0d second stage, %0d mixer", first_clips, second_clips, mixer_clips);
    if (first_clips == 0 || second_clips == 0 || mixer_clips == 0) begin
      errors++;
      $display("a saturation case was not reached");
    end
    if (errors != 0)
      $error("carrier path test failed");
    $finish;
  end

endmodule
