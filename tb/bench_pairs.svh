  // PAIR CASE
  // Two constant beats, the words that go with them, a constant observation input and the
  // model's basis vectors of a frame for each beat, written by model/make_pair_vectors.py.
  localparam int PAIR_VECTORS = 864;
  localparam int PAIR_HEADER = 13;
  localparam int PAIR_WORDS = PAIR_HEADER + 2 * PAIR_VECTORS * TERMS;
  localparam logic [31:0] PAIR_DELTA = 32'h0080_0000;
  localparam logic [31:0] PAIR_BOUND = 32'h4000_0000;
  localparam int PAIR_LAMBDA = 6;
  localparam int PAIR_ARRIVAL = 37;          // error i reaches the tx side this long after boundary i + 1
  localparam int START_WEIGHTS [TERMS][2] = '{'{104858, 31457}, '{-52429, 94372}, '{73400, -62915},
                                              '{-20972, -83886}, '{62915, 41943}, '{-94372, 10486},
                                              '{31457, -73400}, '{83886, 52429}};

  logic [31:0] pair_words [PAIR_WORDS];

  // RLS ARITHMETIC
  // The steps of the model's update, as class methods so that the simulator compiles each
  // once instead of at every call.
  typedef logic signed [95:0] wide_t;

  class rls_arithmetic;
    static function longint saturate(longint value, int width);
      longint top = longint'(1) <<< (width - 1);

      if (value >= top)
        return top - 1;
      if (value < -top)
        return -top;
      return value;
    endfunction

    static function longint round_shift(longint value, int shift, int width);
      return saturate((value + (longint'(1) <<< (shift - 1))) >>> shift, width);
    endfunction

    static function longint wide_round_shift(wide_t value, int shift, int width);
      wide_t top = wide_t'(1) <<< (width - 1);
      wide_t shifted = (value + (wide_t'(1) <<< (shift - 1))) >>> shift;

      if (shifted >= top)
        return longint'(top - 1);
      if (shifted < -top)
        return longint'(-top);
      return longint'(shifted);
    endfunction

    static function longint forgetting_factor(int m);
      return ((longint'(1) <<< (17 + m)) + (longint'(1) <<< m) + 1) / ((longint'(1) <<< (m + 1)) + 2);
    endfunction

    // rs(sum over t of conj(w_t) u_t, 12, 24), the value that weights w apply to u
    static function void applied_value(input int w [TERMS][2], input longint u [TERMS][2], output longint y [2]);
      longint sum_re = 0;
      longint sum_im = 0;

      for (int t = 0; t < TERMS; t++) begin
        sum_re += longint'(w[t][0]) * u[t][0] + longint'(w[t][1]) * u[t][1];
        sum_im += longint'(w[t][0]) * u[t][1] - longint'(w[t][1]) * u[t][0];
      end
      y[0] = round_shift(sum_re, 12, 24);
      y[1] = round_shift(sum_im, 12, 24);
    endfunction

    // Steps 4 to 7, which depend on P and u alone. Returns 0 when alpha <= 0 skips the update.
    static function bit gain_vector(input int p [TERMS][TERMS][2], input longint u [TERMS][2], input int m,
                                    output longint pi [TERMS][2], output longint gain [TERMS][2]);
      longint acc [2];
      longint alpha;
      longint r;

      for (int i = 0; i < TERMS; i++) begin
        acc[0] = 0;
        acc[1] = 0;
        for (int t = 0; t < TERMS; t++) begin
          acc[0] = saturate(acc[0] + ((longint'(p[i][t][0]) * u[t][0] - longint'(p[i][t][1]) * u[t][1]) >>> 8), 40);
          acc[1] = saturate(acc[1] + ((longint'(p[i][t][0]) * u[t][1] + longint'(p[i][t][1]) * u[t][0]) >>> 8), 40);
        end
        pi[i][0] = round_shift(acc[0], 7, 32);
        pi[i][1] = round_shift(acc[1], 7, 32);
      end

      acc[0] = 0;
      for (int i = 0; i < TERMS; i++)
        acc[0] = saturate(acc[0] + ((u[i][0] * pi[i][0] + u[i][1] * pi[i][1]) >>> 8), 40);
      alpha = forgetting_factor(m) + round_shift(acc[0], 7, 32);
      if (alpha <= 0)
        return 1'b0;

      r = (longint'(1) <<< 46) / alpha;
      if (r > 64'sd2147483647)
        r = 64'sd2147483647;
      for (int i = 0; i < TERMS; i++) begin
        gain[i][0] = round_shift(pi[i][0] * r, 30, 32);
        gain[i][1] = round_shift(pi[i][1] * r, 30, 32);
      end
      return 1'b1;
    endfunction

    // steps 1 to 3 and 8, and the error power
    static function void weight_step(input int w [TERMS][2], input longint u [TERMS][2], input longint yr [2],
                                     input longint gain [TERMS][2], input longint c [2], input longint e [2],
                                     output int next [TERMS][2], output longint power);
      longint ec [2];
      longint yn [2];
      longint ea [2];
      longint ea_conj;

      ec[0] = round_shift(c[0] * e[0] - c[1] * e[1], 12, 24);
      ec[1] = round_shift(c[0] * e[1] + c[1] * e[0], 12, 24);
      applied_value(w, u, yn);
      ea[0] = saturate(ec[0] + yr[0] - yn[0], 24);
      ea[1] = saturate(ec[1] + yr[1] - yn[1], 24);
      power = round_shift(ea[0] * ea[0] + ea[1] * ea[1], 16, 32);
      ea_conj = saturate(-ea[1], 24);
      for (int i = 0; i < TERMS; i++) begin
        next[i][0] = int'(saturate(w[i][0] + round_shift(gain[i][0] * ea[0] - gain[i][1] * ea_conj, 19, 25), 24));
        next[i][1] = int'(saturate(w[i][1] + round_shift(gain[i][0] * ea_conj + gain[i][1] * ea[0], 19, 25), 24));
      end
    endfunction

    // step 9
    static function void correlation_step(input int p [TERMS][TERMS][2], input longint pi [TERMS][2],
                                          input longint gain [TERMS][2], input int m, input longint bound,
                                          output int next [TERMS][TERMS][2]);
      longint largest = longint'(p[0][0][0]);
      bit     forget;
      longint pi_conj;
      longint d [2];
      longint q [2];

      for (int i = 1; i < TERMS; i++)
        if (longint'(p[i][i][0]) > largest)
          largest = longint'(p[i][i][0]);
      forget = largest <= bound;
      for (int i = 0; i < TERMS; i++) begin
        for (int j = i; j < TERMS; j++) begin
          pi_conj = saturate(-pi[j][1], 32);
          d[0] = wide_round_shift(wide_t'(gain[i][0]) * pi[j][0] - wide_t'(gain[i][1]) * pi_conj, 16, 33);
          d[1] = wide_round_shift(wide_t'(gain[i][0]) * pi_conj + wide_t'(gain[i][1]) * pi[j][0], 16, 33);
          for (int k = 0; k < 2; k++) begin
            q[k] = longint'(p[i][j][k]) - d[k];
            if (forget)
              q[k] += q[k] >>> m;
          end
          next[i][j][0] = int'(saturate(q[0], 32));
          next[i][j][1] = i == j ? 0 : int'(saturate(q[1], 32));
          next[j][i][0] = next[i][j][0];
          next[j][i][1] = int'(saturate(-longint'(next[i][j][1]), 32));
        end
      end
    endfunction

    static function void delta_start(input int delta, output int p [TERMS][TERMS][2]);
      for (int i = 0; i < TERMS; i++) begin
        for (int j = 0; j < TERMS; j++) begin
          p[i][j][0] = i == j ? delta : 0;
          p[i][j][1] = 0;
        end
      end
    endfunction

    static function bit same_weights(input int a [TERMS][2], input int b [TERMS][2]);
      for (int t = 0; t < TERMS; t++)
        if (a[t][0] != b[t][0] || a[t][1] != b[t][1])
          return 1'b0;
      return 1'b1;
    endfunction
  endclass

  // PAIR SEARCH
  // Every sequence of pairs is tried, and the sequences whose error powers and final weights
  // match the model are kept. A pair index is a candidate once its error can have arrived.
  // Its applied value is formed with each weight set that can have been active while the
  // pair's basis vector left. The search is a method of the record that holds all it needs,
  // so that the simulator builds it once.
  localparam int SEARCH_PATHS = 20000;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  class pair_path;
    int     w [TERMS][2];
    int     p [TERMS][TERMS][2];
    int     pairs [$];
    longint powers [$];
    int     sets [$];                        // weight sets this path has made
    int     term_before [2];                 // term 0 before the latest update
  endclass

  class pair_step;
    bit     valid;
    longint gain [TERMS][2];
    int     p [TERMS][TERMS][2];
  endclass

  class pair_record;
    longint basis [2][PAIR_VECTORS][TERMS][2];
    longint correction [2];
    longint error [2];

    // every weight set of the run, with the tx cycles between which it can have been active
    int     pool [$];
    longint active_from [$];
    longint active_until [$];
    int     frame_sets [$];
    int     frame_pairs [$];

    // A segment runs from a rise of rls_enable, which writes P with BAND_DELTA, to a read-back
    // of the weights.
    longint sync_edge;                       // earliest possible sync beat of the frame
    longint delay_from [$];                  // tx cycle from which each written loop delay may act
    int     delay_value [$];
    longint seen [$];                        // tx cycle by which each update had been seen
    longint unseen [$];                      // tx cycle before which it had not
    int     observed_update [$];
    longint observed_power [$];
    int     weight_first [$];                // updates seen before and after each read of term 0
    int     weight_update [$];
    int     weight_i [$];
    int     weight_q [$];
    int     start_w [TERMS][2];
    int     end_w [TERMS][2];

    function int keep(input int w [TERMS][2], longint from, longint to);
      for (int t = 0; t < TERMS; t++) begin
        pool.push_back(w[t][0]);
        pool.push_back(w[t][1]);
      end
      active_from.push_back(from);
      active_until.push_back(to);
      return active_from.size() - 1;
    endfunction

    function void kept(int set, output int w [TERMS][2]);
      for (int t = 0; t < TERMS; t++) begin
        w[t][0] = pool[2 * TERMS * set + 2 * t];
        w[t][1] = pool[2 * TERMS * set + 2 * t + 1];
      end
    endfunction

    function void new_frame(input int w [TERMS][2]);
      frame_sets.delete();
      frame_pairs.delete();
      frame_sets.push_back(keep(w, 0, NEVER));
    endfunction

    function void new_segment(longint sync);
      sync_edge = sync;
      seen.delete();
      unseen.delete();
      observed_update.delete();
      observed_power.delete();
      weight_first.delete();
      weight_update.delete();
      weight_i.delete();
      weight_q.delete();
      kept(frame_sets[frame_sets.size() - 1], start_w);
    endfunction

    function void observe(int update, longint power);
      for (int k = 0; k < observed_update.size(); k++)
        if (observed_update[k] == update && observed_power[k] == power)
          return;
      observed_update.push_back(update);
      observed_power.push_back(power);
    endfunction

    function void observe_weight(int first, int update, int w_i, int w_q);
      weight_first.push_back(first);
      weight_update.push_back(update);
      weight_i.push_back(w_i);
      weight_q.push_back(w_q);
    endfunction

    function void delay_written(longint from, int value);
      delay_from.push_back(from);
      delay_value.push_back(value);
    endfunction

    // smallest loop delay in force at any time between two tx cycles
    function int smallest_delay(longint from, longint to);
      int smallest = 96;
      int first = 0;

      foreach (delay_from[k]) begin
        if (delay_from[k] <= from)
          first = k;
        else if (delay_from[k] <= to && delay_value[k] < smallest)
          smallest = delay_value[k];
      end
      return delay_value[first] < smallest ? delay_value[first] : smallest;
    endfunction

    function int largest_delay(longint from, longint to);
      int largest = 0;
      int first = 0;

      foreach (delay_from[k]) begin
        if (delay_from[k] <= from)
          first = k;
        else if (delay_from[k] <= to && delay_value[k] > largest)
          largest = delay_value[k];
      end
      return delay_value[first] > largest ? delay_value[first] : largest;
    endfunction

    // The newest pair index whose error can have arrived when update n was seen. The search
    // looks back five pairs from it, and further by as much as the loop delay rose meanwhile.
    function int newest_candidate(int update);
      longint index = (seen[update - 1] - sync_edge) / 32 + 1
                      - smallest_delay(unseen[update - 1] - 300, seen[update - 1]);

      if (index > PAIR_VECTORS - 1)
        index = PAIR_VECTORS - 1;
      return int'(index) / 8 * 8;
    endfunction

    function int oldest_candidate(int update);
      int oldest = newest_candidate(update) - 40 - largest_delay(unseen[update - 1] - 300, seen[update - 1])
                   + smallest_delay(unseen[update - 1] - 300, seen[update - 1]);

      return oldest > 8 ? oldest / 8 * 8 : 8;
    endfunction

    // The weights of update n become active while it runs, up to 256 cycles before its count
    // is seen, and stay active until the swap of update n + 1, at most one basis vector after
    // that count is seen.
    function longint made_from(int update);
      return unseen[update - 1] - 300;
    endfunction

    function longint made_until(int update);
      return update < seen.size() ? seen[update] + 64 : NEVER;
    endfunction

    // Basis vector j is complete 28 cycles into band sample j. The weights that apply it are
    // taken within 300 cycles of the start of that band sample, which covers the decimator and
    // the synthesizer.
    function bit applied_while(int set, int j);
      return active_from[set] <= sync_edge + 32 * j + 300 && active_until[set] >= sync_edge + 32 * j;
    endfunction

    // An observation of update n is met when its power is that of update n, or of update
    // n + 1 if the engine writes the power before the count. A strict search allows only the
    // first. An update that rls_enable cuts short may leave its power without a count, so the
    // power read after the stop is taken the same way.
    function bit powers_met(pair_path path, int update, bit strict);
      for (int k = 0; k < observed_update.size(); k++) begin
        if (observed_update[k] == update - 1 && update > 1 && observed_power[k] != path.powers[update - 2]
            && observed_power[k] != path.powers[update - 1])
          return 1'b0;
        if (strict && observed_update[k] == update && observed_power[k] != path.powers[update - 1])
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // A read of term 0 across the count of update n may hold the weights of update n - 1.
    function bit weight_met(pair_path path, int update);
      foreach (weight_update[k]) begin
        if (weight_update[k] != update || (path.w[0][0] == weight_i[k] && path.w[0][1] == weight_q[k]))
          continue;
        if (weight_first[k] == update || path.term_before[0] != weight_i[k] || path.term_before[1] != weight_q[k])
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function longint pairs_key(pair_path path);
      longint key = 64'h243f_6a88_85a3_08d3;

      foreach (path.pairs[k])
        key = (key ^ longint'(path.pairs[k])) * 64'h0000_0100_0000_01b3;
      return key;
    endfunction

    function longint path_key(pair_path path);
      longint key = pairs_key(path);

      for (int t = 0; t < TERMS; t++)
        key = ((key ^ longint'(path.w[t][0])) * 64'h0000_0100_0000_01b3 ^ longint'(path.w[t][1]))
              * 64'h0000_0100_0000_01b3;
      return key;
    endfunction

    // the update of a path on pair j with the applied value of a weight set
    function pair_path extend(pair_path from, int frame, int j, int set, input longint gain [TERMS][2],
                              input int p_next [TERMS][TERMS][2]);
      pair_path to = new();
      int       applied [TERMS][2];
      longint   yr [2];
      longint   power;

      kept(set, applied);
      rls_arithmetic::applied_value(applied, basis[frame][j], yr);
      rls_arithmetic::weight_step(from.w, basis[frame][j], yr, gain, correction, error, to.w, power);
      to.p = p_next;
      to.term_before = from.w[0];
      to.pairs = from.pairs;
      to.pairs.push_back(j);
      to.powers = from.powers;
      to.powers.push_back(power);
      to.sets = from.sets;
      return to;
    endfunction

    // Returns the paths that explain the segment's updates, or a number of paths above
    // SEARCH_PATHS once they grow too many to follow. Paths with the same pairs share P, so
    // the steps that depend on P alone are made once for them.
    function int search(int frame, int updates, bit strict, output pair_path found [$], output int reached);
      pair_path paths [$];
      pair_path next [$];
      pair_path start = new();
      pair_path path;
      pair_step steps [longint];
      pair_step step;
      bit       kept_keys [longint];
      longint   key;
      longint   pi [TERMS][2];
      int       sets [$];
      bit       last;

      found.delete();
      reached = 0;
      start.w = start_w;
      rls_arithmetic::delta_start(int'(PAIR_DELTA), start.p);
      paths.push_back(start);
      active_until[frame_sets[frame_sets.size() - 1]] = made_until(0);

      for (int n = 1; n <= updates; n++) begin
        next.delete();
        kept_keys.delete();
        steps.delete();
        last = n == updates;
        foreach (paths[k]) begin
          sets = frame_sets;
          foreach (paths[k].sets[s])
            sets.push_back(paths[k].sets[s]);
          for (int j = oldest_candidate(n); j <= newest_candidate(n); j += 8) begin
            key = (pairs_key(paths[k]) ^ longint'(j)) * 64'h0000_0100_0000_01b3;
            if (!steps.exists(key)) begin
              step = new();
              step.valid = rls_arithmetic::gain_vector(paths[k].p, basis[frame][j], PAIR_LAMBDA, pi, step.gain);
              if (step.valid)
                rls_arithmetic::correlation_step(paths[k].p, pi, step.gain, PAIR_LAMBDA, longint'(PAIR_BOUND),
                                                 step.p);
              steps[key] = step;
            end
            step = steps[key];
            if (!step.valid)
              continue;
            foreach (sets[s]) begin
              if (!applied_while(sets[s], j))
                continue;
              path = extend(paths[k], frame, j, sets[s], step.gain, step.p);
              if (!powers_met(path, n, strict) || !weight_met(path, n))
                continue;
              if (last && !rls_arithmetic::same_weights(path.w, end_w))
                continue;
              if (kept_keys.exists(path_key(path)))
                continue;
              kept_keys[path_key(path)] = 1'b1;
              path.sets.push_back(keep(path.w, made_from(n), made_until(n)));
              next.push_back(path);
            end
          end
        end
        if (next.size() > SEARCH_PATHS)
          return next.size();
        if (next.size() == 0)
          break;
        reached = n;
        paths = next;
      end
      if (reached == updates)
        found = paths;
      return 0;
    endfunction
  endclass

  pair_record record = new();

  task automatic load_pair_case(output bit loaded);
    logic [31:0] word;

    for (int i = 0; i < PAIR_WORDS; i++)
      pair_words[i] = UNREAD;
    $readmemh("tests/cases/pairs.basis.hex", pair_words);
    loaded = pair_words[PAIR_WORDS - 1] != UNREAD;
    check(loaded, "tests/cases/pairs.basis.hex missing or short");
    record.error[0] = longint'(signed'(pair_words[11]));
    record.error[1] = longint'(signed'(pair_words[12]));
    for (int frame = 0; frame < 2; frame++) begin
      for (int j = 0; j < PAIR_VECTORS; j++) begin
        for (int t = 0; t < TERMS; t++) begin
          word = pair_words[PAIR_HEADER + (frame * PAIR_VECTORS + j) * TERMS + t];
          record.basis[frame][j][t][0] = longint'(signed'(word[15:0]));
          record.basis[frame][j][t][1] = longint'(signed'(word[31:16]));
        end
      end
    end
  endtask

  function automatic logic [63:0] pair_beat(int frame);
    return {pair_words[2 * frame + 1], pair_words[2 * frame]};
  endfunction

  // ACCESSES
  // Every access of the runs below goes through one process, so that the simulator builds
  // one copy of the APB host for them instead of one for each call.
  bit          access_asked = 1'b0;
  bit          access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  longint      access_setup = 0;             // tx cycle of a timed write's setup edge

  initial begin : pair_accesses
    forever begin
      wait (access_asked);
      if (access_setup != 0)
        write_register_at(access_address, access_data, access_setup);
      else if (access_write)
        write_register(access_address, access_data);
      else
        read_register(access_address, access_data);
      access_asked = 1'b0;
    end
  end

  task automatic pair_access(bit write, logic [11:0] address, inout logic [31:0] data);
    access_write = write;
    access_address = address;
    access_data = data;
    access_asked = 1'b1;
    wait (!access_asked);
    data = access_data;
  endtask

  task automatic pair_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] data = value;

    pair_access(1'b1, address, data);
  endtask

  task automatic pair_read(logic [11:0] address, output logic [31:0] value);
    value = '0;
    pair_access(1'b0, address, value);
  endtask

  task automatic band_write(logic [7:0] offset, logic [31:0] value);
    pair_write(band_register(0, offset), value);
  endtask

  task automatic band_write_at(logic [7:0] offset, logic [31:0] value, longint setup);
    logic [31:0] data = value;

    access_setup = setup;
    pair_access(1'b1, band_register(0, offset), data);
    access_setup = 0;
  endtask

  task automatic band_read(logic [7:0] offset, output logic [31:0] value);
    pair_read(band_register(0, offset), value);
  endtask

  task automatic band_count(output longint count);
    logic [31:0] value;

    band_read(BAND_UPDATE_COUNT, value);
    count = longint'(value);
  endtask

  task automatic band_rls(bit rls_enable);
    band_control[0][9] = rls_enable;
    band_write(BAND_CONTROL, band_control[0]);
  endtask

  task automatic band_correction();
    band_write(BAND_LOOP_CORR_I, {16'd0, correction_i[0]});
    band_write(BAND_LOOP_CORR_Q, {16'd0, correction_q[0]});
  endtask

  task automatic read_weights(output int w [TERMS][2]);
    logic [31:0] value;

    for (int t = 0; t < TERMS; t++) begin
      band_read(BAND_WEIGHT + 8'(8 * t), value);
      w[t][0] = int'(signed'(value));
      band_read(BAND_WEIGHT + 8'(8 * t + 4), value);
      w[t][1] = int'(signed'(value));
    end
  endtask

  task automatic load_start_weights();
    for (int t = 0; t < TERMS; t++) begin
      band_write(BAND_WEIGHT + 8'(8 * t), 32'(START_WEIGHTS[t][0]));
      band_write(BAND_WEIGHT + 8'(8 * t + 4), 32'(START_WEIGHTS[t][1]));
    end
    band_write(BAND_WEIGHT_COMMIT, 32'd1);
  endtask

  // UPDATE OBSERVATION
  // Polls alternate between the count and the error power, and a power read between two
  // equal counts is kept with that count.
  longint segment_base;                      // BAND_UPDATE_COUNT at the start of the segment
  longint segment_last;
  longint segment_read;                      // tx cycle of the latest count read

  task automatic begin_segment(longint sync_edge);
    record.new_segment(sync_edge);
    band_count(segment_base);
    segment_last = segment_base;
    segment_read = tx_cycle;
  endtask

  task automatic count_updates(output longint count);
    longint previous = segment_read;

    band_count(count);
    segment_read = tx_cycle;
    while (longint'(record.seen.size()) < count - segment_base) begin
      record.seen.push_back(tx_cycle);
      record.unseen.push_back(previous);
    end
  endtask

  task automatic poll_updates();
    longint      count;
    logic [31:0] power;

    if (segment_last == segment_base) begin
      count_updates(segment_last);
      return;
    end
    band_read(BAND_ERROR_POWER, power);
    count_updates(count);
    if (count == segment_last)
      record.observe(int'(count - segment_base), longint'(power));
    segment_last = count;
  endtask

  // Term 0 is kept with the count read after it when the count advanced by one at most.
  task automatic poll_weight();
    longint      first;
    longint      second;
    logic [31:0] value [2];

    count_updates(first);
    band_read(BAND_WEIGHT, value[0]);
    band_read(BAND_WEIGHT + 8'd4, value[1]);
    count_updates(second);
    if (second - first <= 1)
      record.observe_weight(int'(first - segment_base), int'(second - segment_base), int'(signed'(value[0])),
                            int'(signed'(value[1])));
    segment_last = second;
  endtask

  // polls until the segment has made a number of updates or until a tx cycle
  task automatic follow_updates(int updates, longint deadline);
    while (segment_last - segment_base < updates && tx_cycle < deadline)
      poll_updates();
  endtask

  // Stops the updates and reads back their outcome. The power read between two equal counts
  // after the stop belongs to the last update.
  task automatic end_segment(string what, output int updates);
    longint      first;
    longint      second;
    logic [31:0] power;
    int          w [TERMS][2];

    band_rls(1'b0);
    wait_tx(600);
    count_updates(first);
    read_weights(w);
    record.end_w = w;
    band_read(BAND_ERROR_POWER, power);
    count_updates(second);
    check(second == first, $sformatf("%s: %0d updates after rls_enable fell", what, second - first));
    updates = int'(first - segment_base);
    if (updates > 0)
      record.observe(updates, longint'(power));
  endtask

  function automatic string number_list(longint numbers [$]);
    string text = "";

    foreach (numbers[k])
      text = {text, k ? ", " : "", $sformatf("%0d", numbers[k])};
    return text;
  endfunction

  function automatic string pair_list(int pairs [$]);
    longint numbers [$];

    foreach (pairs[k])
      numbers.push_back(longint'(pairs[k]));
    return number_list(numbers);
  endfunction

  // Stops the segment and checks that one sequence of pairs of this frame explains it and
  // that no update took a pair index at or below one used since the sync. Returns the path,
  // or null.
  task automatic check_segment(string what, int frame, output pair_path chosen);
    pair_path found [$];
    longint   seen [$];
    string    others = "";
    int       updates;
    int       used = 0;
    int       overflow;
    int       reached;
    string    powers = "";

    chosen = null;
    end_segment(what, updates);
    check(updates > 0, $sformatf("%s: no update", what));
    if (updates == 0)
      return;
    foreach (record.seen[k])
      seen.push_back((record.seen[k] - record.sync_edge) / 32);
    note($sformatf("%s: updates seen by band samples %s after the sync", what, number_list(seen)));
    for (int k = 0; k < record.observed_update.size(); k++)
      powers = {powers, k ? ", " : "", $sformatf("%0d: %0d", record.observed_update[k], record.observed_power[k])};
    overflow = record.search(frame, updates, 1'b1, found, reached);
    if (overflow == 0 && found.size() == 0) begin
      note($sformatf("%s: %0d of %0d updates fit with each error power read between equal counts", what, reached,
                     updates));
      overflow = record.search(frame, updates, 1'b0, found, reached);
    end
    if (overflow != 0) begin
      fail($sformatf("%s: %0d sequences of pairs fit the updates, too many to follow", what, overflow));
      note($sformatf("%s: error powers read after update %s", what, powers));
      return;
    end
    if (found.size() == 0) begin
      fail($sformatf("%s: no sequence of %0d pairs of this frame gives the weights read back, %0d updates fit",
                     what, updates, reached));
      note($sformatf("%s: error powers read after update %s", what, powers));
      return;
    end
    chosen = found[0];
    for (int k = 1; k < found.size(); k++)
      if (pair_list(found[k].pairs) != pair_list(chosen.pairs))
        others = {others, " or ", pair_list(found[k].pairs)};
    note($sformatf("%s: pairs j = %s%s, error powers %s", what, pair_list(chosen.pairs), others,
                   number_list(chosen.powers)));
    check(others == "", $sformatf("%s: the weights read back fit more than one sequence of pairs", what));

    foreach (record.frame_pairs[k])
      if (record.frame_pairs[k] > used)
        used = record.frame_pairs[k];
    foreach (chosen.pairs[k]) begin
      check(chosen.pairs[k] > used,
            $sformatf("%s: update %0d took pair j = %0d after pairs up to j = %0d were used since the sync", what,
                      k + 1, chosen.pairs[k], used));
      if (chosen.pairs[k] > used)
        used = chosen.pairs[k];
    end
    foreach (chosen.pairs[k])
      record.frame_pairs.push_back(chosen.pairs[k]);
    foreach (chosen.sets[s])
      record.frame_sets.push_back(chosen.sets[s]);
  endtask

  // SETUP
  // Band 0 alone, with the case's words, a constant observation input and the open loop.
  task automatic pair_setup(int delay);
    reset_all();
    correction_i[0] = 16'h0e00;
    correction_q[0] = 16'h0300;
    record.correction[0] = longint'(signed'(correction_i[0]));
    record.correction[1] = longint'(signed'(correction_q[0]));
    loop_closed = 1'b0;
    obs_constant_i = pair_words[9][13:0];
    obs_constant_q = pair_words[10][13:0];
    pair_write(REG_CARRIER0_FREQ, pair_words[4]);
    pair_write(REG_CARRIER1_FREQ, pair_words[5]);
    band_control[0] = {22'd0, 2'b01, 6'd0, 2'(pair_words[7])};
    band_write(BAND_CONTROL, band_control[0]);
    band_write(BAND_FREQ, pair_words[6]);
    band_write(BAND_TERM_SHIFT, pair_words[8]);
    write_delay(delay);
    band_write(BAND_LAMBDA, 32'(PAIR_LAMBDA));
    band_write(BAND_DELTA, PAIR_DELTA);
    band_write(BAND_P_BOUND, PAIR_BOUND);
    band_write(BAND_LOOP_CORR_I, {16'd0, correction_i[0]});
    load_start_weights();
  endtask

  // A sync with the same words. With relock_first the lock is dropped and the grid restarts,
  // so that the first constant beat is the sync beat.
  task automatic pair_sync(int frame, bit relock_first, output longint sync_edge);
    if (relock_first) begin
      pair_write(REG_CONTROL, 32'h0);
      source = SOURCE_IDLE;
    end
    constant_beat = pair_beat(frame);
    pair_write(REG_CONTROL, 32'h3);
    sync_edge = apb_setup_cycle;
    if (source == SOURCE_IDLE) begin
      sync_edge = beat_origin;
      while (sync_edge < tx_cycle + 24)
        sync_edge += 32;
      start_beats(SOURCE_CONSTANT, sync_edge);
    end
  endtask

  // tx cycle by which the error of pair j reaches the tx side
  function automatic longint pair_arrival(longint sync_edge, int j, int delay);
    return sync_edge + 32 * (j + delay + 1) + PAIR_ARRIVAL;
  endfunction

  // Polls until shortly before a tx cycle and then writes, so that the write reaches the tx
  // side within a pclk period of that cycle.
  task automatic write_at(logic [7:0] offset, logic [31:0] value, longint land);
    if (land - 40 < tx_cycle)
      fail($sformatf("write of 0x%02h planned for tx cycle %0d, already at %0d", offset, land, tx_cycle));
    follow_updates(1000, land - 180);
    wait_until_tx(land - 40);
    band_write(offset, value);
  endtask

  task automatic rls_at(bit rls_enable, longint land);
    band_control[0][9] = rls_enable;
    write_at(BAND_CONTROL, band_control[0], land);
  endtask

  task automatic delay_at(int delay, longint land);
    record.delay_written(land - 40, delay);
    write_at(BAND_LOOP_DELAY, 32'(delay), land);
  endtask

  task automatic write_delay(int delay);
    record.delay_written(tx_cycle, delay);
    band_write(BAND_LOOP_DELAY, 32'(delay));
  endtask

  // STALE APPLIED VALUE AFTER A SYNC
  // With D = 0 the error of pair j can arrive before the frame has written yr[j] to the
  // ring. Frame B starts within 128 band samples of frame A, with another constant beat, so
  // frame A's entry for the same j still sits in the ring and holds another value.
  task automatic run_resync();
    bit       loaded;
    longint   sync_edge;
    longint   frame_a;
    pair_path chosen;
    int       sets_a [$];

    load_pair_case(loaded);
    if (!loaded)
      return;
    pair_setup(0);

    // frame A, until its count has advanced by one
    pair_sync(0, 1'b0, sync_edge);
    record.new_frame(START_WEIGHTS);
    frame_a = sync_edge;
    wait_until_tx(sync_edge + 40);
    band_write(BAND_LOOP_CORR_Q, {16'd0, correction_q[0]});
    begin_segment(sync_edge);
    band_rls(1'b1);
    follow_updates(1, sync_edge + 3000);
    check_segment("frame A", 0, chosen);
    sets_a = record.frame_sets;

    // frame B, the same words and a sync within 128 band samples of frame A's
    pair_sync(1, 1'b0, sync_edge);
    note($sformatf("frame B: sync written %0d band samples after frame A began", (sync_edge - frame_a) / 32));
    check(sync_edge + 100 < frame_a + 32 * 128,
          $sformatf("frame B: sync written %0d cycles after frame A began", sync_edge - frame_a));
    record.new_frame(record.end_w);
    band_write(BAND_LOOP_CORR_Q, {16'd0, correction_q[0]});
    begin_segment(sync_edge);
    band_rls(1'b1);
    follow_updates(1, sync_edge + 3000);
    check_segment("frame B", 1, chosen);
    if (chosen == null && record.seen.size() == 1)
      stale_explanation(sets_a);
  endtask

  // Names the pair whose update, with the applied value that frame A wrote for it, gives the
  // weights read back after frame B's one update.
  task automatic stale_explanation(int sets_a [$]);
    int     p_start [TERMS][TERMS][2];
    int     applied [TERMS][2];
    int     w_next [TERMS][2];
    longint yr [2];
    longint pi [TERMS][2];
    longint gain [TERMS][2];
    longint power;

    rls_arithmetic::delta_start(int'(PAIR_DELTA), p_start);
    for (int j = 8; j <= record.newest_candidate(1); j += 8) begin
      foreach (sets_a[s]) begin
        record.kept(sets_a[s], applied);
        rls_arithmetic::applied_value(applied, record.basis[0][j], yr);
        for (int frame = 0; frame < 2; frame++) begin
          if (!rls_arithmetic::gain_vector(p_start, record.basis[frame][j], PAIR_LAMBDA, pi, gain))
            continue;
          rls_arithmetic::weight_step(record.start_w, record.basis[frame][j], yr, gain, record.correction,
                                      record.error, w_next, power);
          if (rls_arithmetic::same_weights(w_next, record.end_w))
            note($sformatf("frame B: the weights are those of pair j = %0d with the yr[j] of frame A%s", j,
                           frame == 0 ? " and the basis vector of frame A" : ""));
        end
      end
    end
  endtask

  // PAIRS AFTER A CHANGE OF THE LOOP DELAY
  // Each frame starts from the same weights, after a relock. The pairs of every update are
  // found from the weights and error powers read back, and no pair index may be taken at or
  // below one used since the sync.
  task automatic delay_frame(int frame, int delay, output longint sync_edge);
    write_delay(delay);
    load_start_weights();
    wait_tx(100);
    pair_sync(frame, 1'b1, sync_edge);
    record.new_frame(START_WEIGHTS);
    wait_until_tx(sync_edge + 40);
    band_correction();
  endtask

  task automatic run_pairs();
    bit          loaded;
    longint      sync_edge;
    logic [31:0] status;
    pair_path    chosen;

    load_pair_case(loaded);
    if (!loaded)
      return;
    pair_setup(10);

    // D raised by 24 after two updates with rls_enable held
    pair_sync(0, 1'b0, sync_edge);
    record.new_frame(START_WEIGHTS);
    wait_until_tx(sync_edge + 40);
    band_correction();
    begin_segment(sync_edge);
    rls_at(1'b1, pair_arrival(sync_edge, 40, 10) + 80);
    follow_updates(2, pair_arrival(sync_edge, 56, 10) + 100);
    write_delay(34);
    wait_tx(150);
    band_read(BAND_STATUS, status);
    note($sformatf("D raised from 10 to 34 after %0d updates: BAND_STATUS 0x%02h", segment_last - segment_base,
                   status));
    check(status[4] && status[3:1] == 3'd5,
          $sformatf("D raised from 10 to 34: BAND_STATUS 0x%02h, no hold for a new pair", status));
    follow_updates(6, pair_arrival(sync_edge, 80, 34) + 400);
    check_segment("D raised from 10 to 34", 0, chosen);

    // D lowered by 1 and later raised by 8, each while the engine works on a pair, then
    // lowered by 3 while the band waits for a pair above the last one used
    delay_frame(0, 20, sync_edge);
    begin_segment(sync_edge);
    rls_at(1'b1, pair_arrival(sync_edge, 16, 20) + 80);
    delay_at(19, pair_arrival(sync_edge, 32, 20) + 80);
    delay_at(27, pair_arrival(sync_edge, 48, 19) + 100);
    delay_at(24, sync_edge + 32 * 80);
    follow_updates(8, pair_arrival(sync_edge, 72, 24) + 400);
    check_segment("D lowered from 20 to 19, raised to 27 and lowered to 24", 0, chosen);

    // two updates with D = 3, then D = 96 for a second run in the same frame
    delay_frame(0, 3, sync_edge);
    begin_segment(sync_edge);
    rls_at(1'b1, pair_arrival(sync_edge, 56, 3) + 80);
    follow_updates(2, pair_arrival(sync_edge, 80, 3));
    check_segment("D = 3 before the second run", 0, chosen);
    write_delay(96);
    begin_segment(sync_edge);
    band_rls(1'b1);
    follow_updates(3, pair_arrival(sync_edge, 88, 96) + 400);
    check_segment("second run with D = 96", 0, chosen);
  endtask

  // RAISES ACROSS THE START OF AN UPDATE
  // Band 0 updates once per pair period with a small loop delay. Each raise by 40 reaches the
  // band near the start of the update of pair j, and the delay is lowered again just after
  // pair j + 24 would have started, which the band then takes at once. That update ends before
  // pair j + 32 is due, so the next raise is timed on pair j + 32.
  //
  // The weights stay the same for several pair periods before each lowering, so its update
  // has the same error power whichever pair it takes. Term 0 is therefore read back during each
  // hold, which leaves the search only the pairs that give it.
  localparam int RAISE = 40;
  localparam int RAISE_FIRST = 64;           // pair of the first raised update
  localparam int RAISE_LANDINGS = 24;        // raises in a frame
  localparam int RAISE_EARLIEST = -13;       // first landing from the start of the update
  localparam int WRITE_LANDING = 16;         // setup edge to the tx cycle that takes the write
  localparam int LOWER_AFTER = 771;          // start of the update to the lowering

  // The engine starts an update one cycle after the pair's error arrives. The landings of a
  // frame run from 13 cycles before to 10 cycles after that start, one tx cycle apart, and the
  // second frame repeats them at another pclk phase. The pair period is 6 modulo the pclk
  // period, so pclk edges alone would reach every other cycle, and each setup edge is placed
  // by stretching pclk. The arrival can move by a cycle or two with the obs restart and the
  // error count's crossing, and the write by one with its own crossing, so the window keeps
  // ten cycles of margin on each side of the start and of the cycle before it.
  function automatic longint update_start(longint sync_edge, int j, int delay);
    return pair_arrival(sync_edge, j, delay) + 1;
  endfunction

  task automatic delay_on(int delay, longint setup);
    follow_updates(1000, setup - 250);
    record.delay_written(setup, delay);
    band_write_at(BAND_LOOP_DELAY, 32'(delay), setup);
  endtask

  // Moves pclk by part of a tx period to a phase that stays clear of both other clocks.
  task automatic move_pclk_phase();
    real obs_phase = fraction((obs_rise0 - tx_rise0) / tx_period);
    real apb_phase = fraction((apb_rise0 + apb_shift - tx_rise0) / tx_period);
    real moves [5] = '{0.5, 0.4, 0.6, 0.3, 0.7};

    foreach (moves[k]) begin
      if (phases_apart(obs_phase, fraction(apb_phase + moves[k]))) begin
        shift_pclk_part(moves[k]);
        note($sformatf("pclk moved from %.2f to %.2f of a tx_clk period after tx_clk", apb_phase,
                       fraction(apb_phase + moves[k])));
        return;
      end
    end
    fail($sformatf("no pclk phase clear of tx_clk and obs_clk besides %.2f", apb_phase));
  endtask

  task automatic raise_frame(int frame, int delay);
    longint   sync_edge;
    longint   start;
    longint   raised;
    longint   advance;
    int       j;
    int       land;
    int       held = 0;
    int       under_way = 0;
    bit       ordered = 1'b1;
    string    outcomes = "";
    string    what = $sformatf("D = %0d raised by %0d", delay, RAISE);
    pair_path chosen;

    delay_frame(frame, delay, sync_edge);
    begin_segment(sync_edge);
    rls_at(1'b1, pair_arrival(sync_edge, 16, delay) + 80);
    for (int n = 0; n < RAISE_LANDINGS; n++) begin
      j = RAISE_FIRST + 32 * n;
      land = RAISE_EARLIEST + n;
      start = update_start(sync_edge, j, delay);
      delay_on(delay + RAISE, start + land - WRITE_LANDING);
      poll_updates();
      raised = segment_last;

      // term 0 once an update under way has swapped its weights, then the lowering
      wait_until_tx(start + 260);
      poll_weight();
      delay_on(delay, start + LOWER_AFTER - WRITE_LANDING);
      poll_updates();
      advance = segment_last - raised;
      check(advance <= 1,
            $sformatf("%s, landing %0d cycles from the start of pair j = %0d: %0d updates before the lowering",
                      what, land, j, advance));
      outcomes = {outcomes, $sformatf("%0d", advance)};
      if (advance == 0) begin
        held++;
        ordered &= under_way == 0;
      end else begin
        under_way++;
      end
    end
    note($sformatf("%s at %0d to %0d cycles from the start of an update: updates %s", what, RAISE_EARLIEST,
                   RAISE_EARLIEST + RAISE_LANDINGS - 1, outcomes));
    check(held > 0 && under_way > 0 && ordered,
          $sformatf("%s: the landings do not straddle the start of an update, updates %s", what, outcomes));
    follow_updates(int'(segment_last - segment_base) + 1, tx_cycle + 600);
    check_segment(what, frame, chosen);
  endtask

  task automatic run_raises();
    raise_frame(0, 2);
    move_pclk_phase();
    raise_frame(1, 7);
  endtask

  // RUN
  // The runs go in a process of their own, which keeps the simulator's build of the bench's
  // main process from growing with them. The stale ring value comes first, then the pairs and
  // the raises across the start of an update.
  bit pair_test_start = 1'b0;
  bit pair_test_done = 1'b0;

  initial begin : pair_runs
    wait (pair_test_start);
    run_resync();
    run_pairs();
    run_raises();
    pair_test_done = 1'b1;
  end

  task automatic run_pair_test();
    watchdog_cycles = 200_000;
    pair_test_start = 1'b1;
    wait (pair_test_done);
  endtask
