module rls_engine_tb;
  import albacore_pkg::*;

  parameter int NUM_BANDS = 2;
  localparam int B = NUM_BANDS;

  typedef logic signed [127:0] wide_t;

  localparam int MODE_RANDOM = 0;            // random basis, random error
  localparam int MODE_ZERO = 1;              // no basis, random error
  localparam int MODE_PHASE = 2;             // term 0 only, at a set or random phase, closed loop
  localparam int MODE_TERMS = 3;             // all terms random, closed loop

  localparam int FRAME_LAG = 12;             // obs restart and entry writes after the tx boundary
  localparam int BASIS_LAG = 10;             // history and ring written after the sample's end
  localparam int ACK_LAG = 20;

  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_WRITE_BACK = 4'd8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #500 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("cycle %0d: %s", cycle, what);
    end
  endtask

  // DEVICE
  logic                         frame_start;
  logic [15:0]                  sample_index;
  logic                         obs_acknowledged;
  band_config_t [B-1:0]         band_config;
  band_status_t [B-1:0]         band_status;
  logic [B-1:0]                 history_request;
  logic [7:0]                   history_address;
  logic [B-1:0]                 history_valid;
  logic [B-1:0][255:0]          history_data;
  logic [B-1:0]                 error_read_enable;
  logic [6:0]                   error_read_address;
  logic [B-1:0][63:0]           error_read_data;
  logic [B-1:0][7:0]            error_count_gray;
  logic [15:0]                  ring_index;
  logic [B-1:0][47:0]           ring_data;
  logic [B-1:0]                 ring_hit;
  logic [2:0]                   weight_read_term;
  logic [B-1:0][47:0]           weight_read_data;
  logic [B-1:0]                 weight_write;
  logic [2:0]                   weight_term;
  logic [47:0]                  weight_data;
  logic [B-1:0]                 weight_commit;
  logic [B-1:0]                 weight_swapped;

  rls_engine #(
    .NUM_BANDS (B)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .frame_start        (frame_start),
    .sample_index       (sample_index),
    .obs_acknowledged   (obs_acknowledged),
    .band_config        (band_config),
    .band_status        (band_status),
    .history_request    (history_request),
    .history_address    (history_address),
    .history_valid      (history_valid),
    .history_data       (history_data),
    .error_read_enable  (error_read_enable),
    .error_read_address (error_read_address),
    .error_read_data    (error_read_data),
    .error_count_gray   (error_count_gray),
    .ring_index         (ring_index),
    .ring_data          (ring_data),
    .ring_hit           (ring_hit),
    .weight_read_term   (weight_read_term),
    .weight_read_data   (weight_read_data),
    .weight_write       (weight_write),
    .weight_term        (weight_term),
    .weight_data        (weight_data),
    .weight_commit      (weight_commit),
    .weight_swapped     (weight_swapped)
  );

  // ARITHMETIC OF THE SPECIFICATION
  function automatic wide_t sat(wide_t value, int width);
    wide_t high;
    high = (wide_t'(1) <<< (width - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic wide_t rs(wide_t value, int shift, int width);
    return sat((value + (wide_t'(1) <<< (shift - 1))) >>> shift, width);
  endfunction

  function automatic int field(logic [255:0] bits, int low, int width);
    wide_t value;
    value = wide_t'(bits >> low) & ((wide_t'(1) <<< width) - 1);
    if (value >= (wide_t'(1) <<< (width - 1)))
      value = value - (wide_t'(1) <<< width);
    return int'(value);
  endfunction

  function automatic int lambda_of(int m);
    return int'($floor(65536.0 / (1.0 + 2.0 ** (-m)) + 0.5));
  endfunction

  // ENVIRONMENT STATE
  int          frame_cycle = -1;             // cycle of the sync beat, -1 before the first
  int          current_index;
  logic [255:0] history [B][256];
  int          yr_re [B][1024];
  int          yr_im [B][1024];
  int          leak_re [B][1024];
  int          leak_im [B][1024];
  logic [15:0] ring_tag [B][16];
  logic [47:0] ring_word [B][16];
  logic [63:0] error_entry [B][128];
  int          error_written [B][128];
  int          error_count [B];
  int          obs_first_index;              // first index the obs side writes, -1 while stopped
  int          obs_restart_cycle;
  int          ack_cycle;
  int          last_ack = -1;
  int          entries_since_ack [B];
  int          corrupt_index [B];
  int          last_entry_cycle [B];
  int          failed_k [B];                 // pair that failed its tag check, -1 if none
  int          failed_cycle [B];
  int          weight_re [B][2][8];
  int          weight_im [B][2][8];
  int          active [B];
  bit          swap_pending [B];
  int          mode [B];
  int          phase_kind [B];
  int          plant_re [B][8];
  int          plant_im [B][8];
  int          gain_re [B];                  // loop gain, Q2.14
  int          gain_im [B];

  // MODEL OF P
  int          model_saturations = 0;        // sums of steps 4 and 5 that saturated
  int          model_clips = 0;              // reciprocals clipped to 2^31 - 1
  int          model_p_re [B][8][8];
  int          model_p_im [B][8][8];
  bit          model_p_valid [B];
  int          model_largest [B];
  int          model_count [B];
  int          model_power [B];

  // STATISTICS
  int          update_cycles_most = 0;
  int          updates_done [B];
  int          last_update_start [B];
  int          gap_reset [B];                // updates that start before it end no gap
  int          available_since [B];          // status first showed a new pair without a hold
  int          service_most [B];
  int          updates_since_enable [B];
  int          powers [B][64];               // error power of each update since rls_enable rose
  int          update_gap_most [B];
  int          reason_seen [B][6];

  function automatic logic [47:0] pack(int re, int im);
    return {im[23:0], re[23:0]};
  endfunction

  function automatic logic [255:0] make_basis(int b, int j);
    logic [255:0] bits = '0;
    int re;
    int im;
    real angle;
    case (mode[b])
      MODE_RANDOM: begin
        for (int t = 0; t < TERMS; t++)
          bits[32*t +: 32] = $urandom;
      end
      MODE_PHASE: begin
        case (phase_kind[b])
          0: begin re = 16384; im = 0; end
          1: begin re = 0; im = 16384; end
          2: begin re = -16384; im = 0; end
          3: begin re = 0; im = -16384; end
          default: begin
            angle = 2.0 * 3.14159265358979 * real'($urandom_range(0, 9999)) / 10000.0;
            re = int'($floor(16384.0 * $cos(angle) + 0.5));
            im = int'($floor(16384.0 * $sin(angle) + 0.5));
          end
        endcase
        bits[15:0] = re[15:0];
        bits[31:16] = im[15:0];
      end
      MODE_TERMS: begin
        for (int t = 0; t < TERMS; t++) begin
          re = $urandom_range(0, 16383) - 8192;
          im = $urandom_range(0, 16383) - 8192;
          bits[32*t +: 16] = re[15:0];
          bits[32*t + 16 +: 16] = im[15:0];
        end
      end
      default: bits = '0;
    endcase
    return bits;
  endfunction

  // The value that weights w would apply to basis u, rs(sum conj(w) u, 12, 24).
  function automatic void apply(logic [255:0] u, input int w_re [8], input int w_im [8], output int out_re, output int out_im);
    wide_t sum_re = 0;
    wide_t sum_im = 0;
    for (int t = 0; t < TERMS; t++) begin
      sum_re += wide_t'(w_re[t]) * field(u, 32*t, 16) + wide_t'(w_im[t]) * field(u, 32*t + 16, 16);
      sum_im += wide_t'(w_re[t]) * field(u, 32*t + 16, 16) - wide_t'(w_im[t]) * field(u, 32*t, 16);
    end
    out_re = int'(rs(sum_re, 12, 24));
    out_im = int'(rs(sum_im, 12, 24));
  endfunction

  function automatic logic [63:0] make_error(int b, int i);
    int j;
    wide_t residual_re;
    wide_t residual_im;
    int e_re;
    int e_im;
    j = i - int'(band_config[b].loop_delay);
    if (mode[b] == MODE_RANDOM || mode[b] == MODE_ZERO) begin
      e_re = $urandom_range(0, 16777215) - 8388608;
      e_im = $urandom_range(0, 16777215) - 8388608;
    end else begin
      residual_re = (j >= 0) ? wide_t'(leak_re[b][j % 1024] - yr_re[b][j % 1024]) : 0;
      residual_im = (j >= 0) ? wide_t'(leak_im[b][j % 1024] - yr_im[b][j % 1024]) : 0;
      e_re = int'(rs(gain_re[b] * residual_re - gain_im[b] * residual_im, 14, 24));
      e_im = int'(rs(gain_re[b] * residual_im + gain_im[b] * residual_re, 14, 24));
    end
    return {i[15:0], e_im[23:0], e_re[23:0]};
  endfunction

  // FRAME, BASIS, RING AND ERROR BUFFER
  logic [B-1:0]   ring_hit_next;
  int             history_delay [B];
  logic [63:0]    error_stage [B];

  always @(posedge clk) begin
    int relative;
    int j;
    cycle++;
    frame_start <= 1'b0;
    obs_acknowledged <= 1'b0;
    weight_swapped <= '0;

    if (frame_cycle >= 0) begin
      relative = cycle - frame_cycle;
      current_index = relative / 32;
      sample_index <= 16'(current_index);
      if (relative == 0)
        frame_start <= 1'b1;

      // basis of sample j, its applied value and its ring entry
      if (relative >= 32 + BASIS_LAG && (relative - BASIS_LAG) % 32 == 0) begin
        j = (relative - BASIS_LAG) / 32 - 1;
        for (int b = 0; b < B; b++) begin
          int value_re;
          int value_im;
          int plant_w_re [8];
          int plant_w_im [8];
          int active_re [8];
          int active_im [8];
          history[b][j % 256] = make_basis(b, j);
          if (swap_pending[b]) begin
            active[b] ^= 1;
            swap_pending[b] = 1'b0;
            weight_swapped[b] <= 1'b1;
          end
          active_re = weight_re[b][active[b]];
          active_im = weight_im[b][active[b]];
          apply(history[b][j % 256], active_re, active_im, value_re, value_im);
          yr_re[b][j % 1024] = value_re;
          yr_im[b][j % 1024] = value_im;
          plant_w_re = plant_re[b];
          plant_w_im = plant_im[b];
          apply(history[b][j % 256], plant_w_re, plant_w_im, value_re, value_im);
          leak_re[b][j % 1024] = value_re;
          leak_im[b][j % 1024] = value_im;
          if (j % 8 == 0) begin
            ring_tag[b][(j / 8) % 16] = 16'(j);
            ring_word[b][(j / 8) % 16] = pack(yr_re[b][j % 1024], yr_im[b][j % 1024]);
          end
        end
      end

      // error entry of obs index i
      if (obs_first_index >= 0 && relative >= 32 + FRAME_LAG && (relative - FRAME_LAG) % 32 == 0) begin
        j = (relative - FRAME_LAG) / 32 - 1;
        if (j >= obs_first_index) begin
          for (int b = 0; b < B; b++) begin
            error_entry[b][j % 128] = make_error(b, j);
            if (corrupt_index[b] == j)
              error_entry[b][j % 128][63:48] = 16'(j + 1);
            error_written[b][j % 128] = cycle;
            last_entry_cycle[b] = cycle;
            error_count[b]++;
            if (last_ack >= 0 && cycle > last_ack)
              entries_since_ack[b]++;
            error_count_gray[b] <= 8'(error_count[b]) ^ (8'(error_count[b]) >> 1);
          end
        end
      end
    end

    if (cycle == obs_restart_cycle)
      obs_first_index = (cycle - FRAME_LAG - frame_cycle + 31) / 32;
    if (cycle == ack_cycle) begin
      obs_acknowledged <= 1'b1;
      last_ack = cycle;
      for (int b = 0; b < B; b++)
        entries_since_ack[b] = 0;
    end
  end

  // history: one pulse two to six cycles after the request
  always @(posedge clk) begin
    for (int b = 0; b < B; b++) begin
      history_valid[b] <= 1'b0;
      if (history_request[b]) begin
        history_delay[b] = $urandom_range(2, 6) - 1;
        history_data[b] <= 'x;
      end else if (history_delay[b] > 0) begin
        history_delay[b]--;
        if (history_delay[b] == 0) begin
          history_valid[b] <= 1'b1;
          history_data[b] <= history[b][history_address];
        end
      end
    end
  end

  // error buffer: macro read, then the register beside it
  always @(posedge clk) begin
    for (int b = 0; b < B; b++) begin
      if (error_read_enable[b])
        error_stage[b] <= error_entry[b][error_read_address];
      error_read_data[b] <= error_stage[b];
    end
  end

  // ring and weights, registered one cycle after the index or term
  always @(posedge clk) begin
    for (int b = 0; b < B; b++) begin
      ring_data[b] <= ring_word[b][(ring_index >> 3) % 16];
      ring_hit[b] <= (ring_tag[b][(ring_index >> 3) % 16] == ring_index);
      weight_read_data[b] <= pack(weight_re[b][active[b]][weight_read_term], weight_im[b][active[b]][weight_read_term]);
    end
  end

  // P MEMORY DUMP
  int dump_band = -1;
  logic [63:0] p_dump [B][64];

  for (genvar g = 0; g < B; g++) begin : gen_dump
    always @(negedge clk) begin
      if (dump_band == g)
        for (int a = 0; a < 64; a++)
          p_dump[g][a] = dut.gen_p[g].u_p_matrix.u_macro.memory[a];
    end
  end

  task automatic read_p(int b);
    dump_band = b;
    @(negedge clk);
    #1;
    dump_band = -1;
  endtask

  task automatic check_p(int b, string what);
    int wrong = 0;
    read_p(b);
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++)
        if (p_dump[b][8*i + j] != {model_p_im[b][i][j], model_p_re[b][i][j]})
          wrong++;
    check(wrong == 0, $sformatf("band %0d %s: %0d P entries differ", b, what, wrong));
  endtask

  // REFERENCE UPDATE, STEPS 1 TO 9
  typedef struct {
    bit skip;
    int w_re [8];
    int w_im [8];
    int p_re [8][8];
    int p_im [8][8];
    int power;
    int largest;
  } update_t;

  function automatic update_t model_update(int b, logic [255:0] u, logic [63:0] entry, logic [47:0] ring);
    update_t x;
    wide_t ur [8];
    wide_t ui [8];
    wide_t pr [8];
    wide_t pim [8];
    wide_t kr [8];
    wide_t ki [8];
    wide_t e_re;
    wide_t e_im;
    wide_t c_re;
    wide_t c_im;
    wide_t ec_re;
    wide_t ec_im;
    wide_t sum_re;
    wide_t sum_im;
    wide_t ea_re;
    wide_t ea_im;
    wide_t alpha;
    wide_t r;
    wide_t t_re;
    wide_t t_im;
    wide_t q_re;
    wide_t q_im;
    int m;
    bit bound;
    m = band_config[b].lambda_shift;
    bound = model_largest[b] > int'(band_config[b].p_bound);
    for (int t = 0; t < TERMS; t++) begin
      ur[t] = field(u, 32*t, 16);
      ui[t] = field(u, 32*t + 16, 16);
    end
    e_re = field(256'(entry), 0, 24);
    e_im = field(256'(entry), 24, 24);
    c_re = signed'(band_config[b].loop_corr_i);
    c_im = signed'(band_config[b].loop_corr_q);

    // steps 1 to 3
    ec_re = rs(c_re * e_re - c_im * e_im, 12, 24);
    ec_im = rs(c_re * e_im + c_im * e_re, 12, 24);
    sum_re = 0;
    sum_im = 0;
    for (int t = 0; t < TERMS; t++) begin
      sum_re += wide_t'(weight_re[b][active[b]][t]) * ur[t] + wide_t'(weight_im[b][active[b]][t]) * ui[t];
      sum_im += wide_t'(weight_re[b][active[b]][t]) * ui[t] - wide_t'(weight_im[b][active[b]][t]) * ur[t];
    end
    ea_re = sat(ec_re + field(256'(ring), 0, 24) - rs(sum_re, 12, 24), 24);
    ea_im = sat(ec_im + field(256'(ring), 24, 24) - rs(sum_im, 12, 24), 24);
    x.power = int'(rs(ea_re * ea_re + ea_im * ea_im, 16, 32));

    // step 4
    for (int i = 0; i < TERMS; i++) begin
      sum_re = 0;
      sum_im = 0;
      for (int t = 0; t < TERMS; t++) begin
        t_re = sum_re + ((wide_t'(model_p_re[b][i][t]) * ur[t] - wide_t'(model_p_im[b][i][t]) * ui[t]) >>> 8);
        t_im = sum_im + ((wide_t'(model_p_re[b][i][t]) * ui[t] + wide_t'(model_p_im[b][i][t]) * ur[t]) >>> 8);
        sum_re = sat(t_re, 40);
        sum_im = sat(t_im, 40);
        if (sum_re != t_re || sum_im != t_im)
          model_saturations++;
      end
      pr[i] = rs(sum_re, 7, 32);
      pim[i] = rs(sum_im, 7, 32);
    end

    // step 5
    sum_re = 0;
    for (int i = 0; i < TERMS; i++) begin
      t_re = sum_re + ((ur[i] * pr[i] + ui[i] * pim[i]) >>> 8);
      sum_re = sat(t_re, 40);
      if (sum_re != t_re)
        model_saturations++;
    end
    alpha = wide_t'(lambda_of(m)) + rs(sum_re, 7, 32);
    x.skip = (alpha <= 0);
    if (x.skip)
      return x;

    // steps 6 to 8
    r = (wide_t'(1) <<< 46) / alpha;
    if (r > 64'sd2147483647) begin
      r = 64'sd2147483647;
      model_clips++;
    end
    for (int i = 0; i < TERMS; i++) begin
      kr[i] = rs(pr[i] * r, 30, 32);
      ki[i] = rs(pim[i] * r, 30, 32);
      x.w_re[i] = int'(sat(weight_re[b][active[b]][i] + rs(kr[i] * ea_re + ki[i] * ea_im, 19, 25), 24));
      x.w_im[i] = int'(sat(weight_im[b][active[b]][i] + rs(ki[i] * ea_re - kr[i] * ea_im, 19, 25), 24));
    end

    // step 9
    x.largest = int'(32'h8000_0000);
    for (int i = 0; i < TERMS; i++) begin
      for (int j = i; j < TERMS; j++) begin
        t_re = rs(kr[i] * pr[j] + ki[i] * pim[j], 16, 33);
        t_im = rs(ki[i] * pr[j] - kr[i] * pim[j], 16, 33);
        q_re = wide_t'(model_p_re[b][i][j]) - t_re;
        q_im = wide_t'(model_p_im[b][i][j]) - t_im;
        if (!bound) begin
          q_re = q_re + (q_re >>> m);
          q_im = q_im + (q_im >>> m);
        end
        x.p_re[i][j] = int'(sat(q_re, 32));
        x.p_im[i][j] = (i == j) ? 0 : int'(sat(q_im, 32));
        x.p_re[j][i] = x.p_re[i][j];
        x.p_im[j][i] = int'(sat(-wide_t'(x.p_im[i][j]), 32));
        if (i == j && x.p_re[i][i] > x.largest)
          x.largest = x.p_re[i][i];
      end
    end
    return x;
  endfunction

  // JOB MONITOR
  // Every job of the engine starts with an error read (pair jobs) or a P write (P
  // initialization). The monitor takes the pair, predicts the job and checks it at its end.
  int          job_band = -1;
  bit          job_update;
  bit          job_expect;
  bit          job_aborted;
  int          job_start;
  int          job_k;
  update_t     job_result;
  int          job_writes;
  bit [7:0]    job_terms;
  int          job_wrong_writes;
  int          job_commits;
  int          job_commit_cycle;
  int          used_k [B];
  int          enable_fall [B];
  logic [47:0] probe_ring;
  logic [63:0] probe_entry;
  wide_t       probe_corr_re [B];
  wide_t       probe_corr_im [B];
  wide_t       probe_power_sum [B];
  int          probe_pairs [B];
  bit          frame_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < B; b++) begin
        if (dut.init_done[b]) begin
          for (int i = 0; i < 8; i++)
            for (int j = 0; j < 8; j++) begin
              model_p_re[b][i][j] = (i == j) ? int'(band_config[b].delta) : 0;
              model_p_im[b][i][j] = 0;
            end
          model_p_valid[b] = 1'b1;
          model_largest[b] = int'(band_config[b].delta);
          fork
            automatic int band = b;
            begin
              @(posedge clk);
              check_p(band, "after P initialization");
            end
          join_none
        end

        if (error_read_enable[b])
          start_job(b, history_request[b]);

        if (weight_write[b]) begin
          check(job_band == b && job_update, $sformatf("band %0d weight write outside its update", b));
          weight_re[b][1 - active[b]][weight_term] = field(256'(weight_data), 0, 24);
          weight_im[b][1 - active[b]][weight_term] = field(256'(weight_data), 24, 24);
          job_writes++;
          job_terms[weight_term] = 1'b1;
          if (job_expect && (field(256'(weight_data), 0, 24) != job_result.w_re[weight_term]
                             || field(256'(weight_data), 24, 24) != job_result.w_im[weight_term]))
            job_wrong_writes++;
        end

        if (weight_commit[b]) begin
          check(job_band == b && job_update, $sformatf("band %0d commit outside its update", b));
          if (available_since[b] >= 0 && last_update_start[b] >= 0 && corrupt_index[b] < 0
              && cycle - available_since[b] > service_most[b])
            service_most[b] = cycle - available_since[b];
          available_since[b] = -1;
          swap_pending[b] = 1'b1;
          job_commits++;
          job_commit_cycle = cycle;
        end
      end
    end
  end

  task automatic start_job(int b, bit update);
    int j;
    int s;
    logic [255:0] u;
    logic [63:0] entry;
    logic [47:0] ring;
    bit pair_ok;
    j = ring_index;
    job_k = j + int'(band_config[b].loop_delay);
    s = current_index;
    entry = error_entry[b][job_k % 128];
    ring = ring_word[b][(j / 8) % 16];
    u = history[b][j % 256];
    pair_ok = (entry[63:48] == 16'(job_k)) && (ring_tag[b][(j / 8) % 16] == 16'(j));

    // a job that starts as a sync or a falling rls_enable arrives is discarded by it
    if (cycle - frame_cycle < 4 || (update && cycle - enable_fall[b] < 4)) begin
      job_band = b;
      job_update = update;
      job_aborted = 1'b1;
      job_writes = 0;
      job_commits = 0;
      job_expect = 1'b0;
      fork
        finish_job(b, update, 1'b0);
      join_none
      return;
    end

    // pair choice and holds
    check(j % 8 == 0, $sformatf("band %0d basis index %0d is not a multiple of 8", b, j));
    check(history_address == 8'(j), $sformatf("band %0d history address %0d for j %0d", b, history_address, j));
    check(error_read_address == 7'(job_k), $sformatf("band %0d error address for k %0d", b, job_k));
    check(job_k <= s - 2 && job_k >= s - 11, $sformatf("band %0d pair k %0d is not the newest at index %0d", b, job_k, s));
    check(job_k > used_k[b], $sformatf("band %0d pair k %0d was used before (last %0d)", b, job_k, used_k[b]));
    check(entries_since_ack[b] >= int'(band_config[b].loop_delay) + 8,
          $sformatf("band %0d pair taken with %0d entries since the acknowledge", b, entries_since_ack[b]));
    check(j >= 8, $sformatf("band %0d pair taken while the basis settles (j %0d)", b, j));
    check(!pair_ok || error_written[b][job_k % 128] > last_ack,
          $sformatf("band %0d entry %0d was written before the acknowledge", b, job_k));

    // A pair that failed its tag check is tried again only after another entry, an acknowledge or
    // a sync. An entry written up to six cycles before the failure may still reach the band after it.
    check(!(failed_k[b] == job_k && last_entry_cycle[b] < failed_cycle[b] - 6 && last_ack < failed_cycle[b]
            && frame_cycle < failed_cycle[b]),
          $sformatf("band %0d pair k %0d tried again with no entry since it failed", b, job_k));
    failed_k[b] = pair_ok ? -1 : job_k;
    failed_cycle[b] = cycle;
    if (update) begin
      check(band_config[b].rls_enable && band_config[b].loop_corr_valid && !band_config[b].probe_enable,
            $sformatf("band %0d update while held", b));
      check(model_p_valid[b], $sformatf("band %0d update before P was initialized", b));
    end else begin
      check(band_config[b].probe_enable, $sformatf("band %0d probe pair without the probe", b));
    end

    job_band = b;
    job_update = update;
    job_aborted = 1'b0;
    job_start = cycle;
    job_writes = 0;
    job_terms = '0;
    job_wrong_writes = 0;
    job_commits = 0;
    job_expect = 1'b0;
    if (pair_ok) begin
      used_k[b] = job_k;
      if (update) begin
        job_result = model_update(b, u, entry, ring);
        job_expect = !job_result.skip;
      end else begin
        probe_entry = entry;
        probe_ring = ring;
      end
    end
    fork
      finish_job(b, update, pair_ok);
    join_none
  endtask

  task automatic finish_job(int b, bit update, bit pair_ok);
    @(posedge clk);
    while (dut.u_sequencer.state != STATE_IDLE)
      @(posedge clk);
    @(posedge clk);
    if (job_aborted) begin
      check(job_commits == 0, $sformatf("band %0d discarded update committed", b));
    end else if (update && job_expect) begin
      check(job_writes == 8 && job_terms == 8'hFF && job_wrong_writes == 0 && job_commits == 1,
            $sformatf("band %0d update: %0d writes, %0d wrong, %0d commits", b, job_writes, job_wrong_writes, job_commits));
      model_p_re[b] = job_result.p_re;
      model_p_im[b] = job_result.p_im;
      model_largest[b] = job_result.largest;
      model_count[b]++;
      model_power[b] = job_result.power;
      if (job_commit_cycle - job_start > update_cycles_most)
        update_cycles_most = job_commit_cycle - job_start;
      if (job_start > gap_reset[b] && corrupt_index[b] < 0) begin
        if (last_update_start[b] >= 0 && job_start - last_update_start[b] > update_gap_most[b])
          update_gap_most[b] = job_start - last_update_start[b];
        last_update_start[b] = job_start;
      end
      if (updates_since_enable[b] < 64)
        powers[b][updates_since_enable[b]] = job_result.power;
      updates_since_enable[b]++;
      job_band = -1;
      check_p(b, "after an update");
      @(posedge clk);
      check(band_status[b].update_count == 32'(model_count[b]) && band_status[b].error_power == 32'(model_power[b]),
            $sformatf("band %0d status: count %0d power %0d, expected %0d %0d", b, band_status[b].update_count,
                      band_status[b].error_power, model_count[b], model_power[b]));
      updates_done[b]++;
      return;
    end else begin
      check(job_writes == 0 && job_commits == 0,
            $sformatf("band %0d job without an update wrote %0d weights", b, job_writes));
      // a skipped or failed pair is no pair for the update interval
      if (update)
        restart_gap(b);
      if (!update && pair_ok) begin
        probe_corr_re[b] += field(256'(probe_entry), 0, 24) * wide_t'(field(256'(probe_ring), 0, 24))
                          + field(256'(probe_entry), 24, 24) * wide_t'(field(256'(probe_ring), 24, 24));
        probe_corr_im[b] += field(256'(probe_entry), 24, 24) * wide_t'(field(256'(probe_ring), 0, 24))
                          - field(256'(probe_entry), 0, 24) * wide_t'(field(256'(probe_ring), 24, 24));
        probe_power_sum[b] += field(256'(probe_ring), 0, 24) * wide_t'(field(256'(probe_ring), 0, 24))
                            + field(256'(probe_ring), 24, 24) * wide_t'(field(256'(probe_ring), 24, 24));
        probe_pairs[b]++;
      end
    end
    job_band = -1;
  endtask

  always @(posedge clk) begin
    for (int b = 0; b < B; b++)
      if (rst_n) begin
        reason_seen[b][band_status[b].hold_reason]++;
        if (!band_status[b].holding && available_since[b] < 0)
          available_since[b] = cycle;
      end
  end

  // STIMULUS HELPERS
  task automatic restart_gap(int b);
    last_update_start[b] = -1;
    gap_reset[b] = cycle;
    available_since[b] = -1;
  endtask

  task automatic sync();
    if (job_band >= 0)
      job_aborted = 1'b1;
    @(posedge clk);
    frame_cycle = cycle + 1;
    obs_first_index = -1;
    obs_restart_cycle = frame_cycle + FRAME_LAG;
    ack_cycle = frame_cycle + ACK_LAG;
    for (int b = 0; b < B; b++) begin
      model_p_valid[b] = 1'b0;
      used_k[b] = -1;
      restart_gap(b);
    end
  endtask

  // The obs side loses its count and its frame, then realigns at the next tx boundary.
  task automatic realign();
    @(posedge clk);
    obs_first_index = -1;
    for (int b = 0; b < B; b++) begin
      error_count[b] = 0;
      error_count_gray[b] <= '0;
      restart_gap(b);
    end
    repeat (200) @(posedge clk);
    obs_restart_cycle = cycle + 40;
    ack_cycle = cycle + 48;
  endtask

  task automatic set_enable(int b, bit enable);
    if (enable && !band_config[b].rls_enable) begin
      model_p_valid[b] = 1'b0;
      updates_since_enable[b] = 0;
    end
    if (!enable && job_band == b && job_update)
      job_aborted = 1'b1;
    if (!enable) begin
      restart_gap(b);
      enable_fall[b] = cycle;
    end
    band_config[b].rls_enable <= enable;
  endtask

  task automatic set_weights(int b, int re, int im);
    for (int bank = 0; bank < 2; bank++)
      for (int t = 0; t < TERMS; t++) begin
        weight_re[b][bank][t] = re;
        weight_im[b][bank][t] = im;
      end
  endtask

  task automatic wait_samples(int count);
    repeat (32 * count) @(posedge clk);
  endtask

  task automatic wait_updates(int b, int count);
    int target;
    target = updates_done[b] + count;
    while (updates_done[b] < target)
      @(posedge clk);
  endtask

  task automatic wait_idle();
    while (job_band >= 0 || dut.u_sequencer.state != STATE_IDLE)
      @(posedge clk);
  endtask

  // TESTS
  initial begin
    int previous;
    int stalled;
    real c_norm;

    for (int b = 0; b < B; b++) begin
      band_config[b] = '0;
      band_config[b].loop_delay = 8'(3 + 9 * b);
      band_config[b].lambda_shift = 4'(6 - 2 * (b % 2));
      band_config[b].delta = 32'(64 << 16);
      band_config[b].p_bound = 32'h7FFF_FFFF;
      band_config[b].loop_corr_i = 16'd4096;
      band_config[b].loop_corr_q = 16'd0;
      mode[b] = MODE_RANDOM;
      gain_re[b] = 16384;
      gain_im[b] = 0;
      active[b] = 0;
      swap_pending[b] = 1'b0;
      error_count[b] = 0;
      entries_since_ack[b] = 0;
      corrupt_index[b] = -1;
      last_entry_cycle[b] = -1;
      failed_k[b] = -1;
      failed_cycle[b] = -1;
      used_k[b] = -1;
      enable_fall[b] = -100;
      updates_done[b] = 0;
      restart_gap(b);
      update_gap_most[b] = 0;
      available_since[b] = -1;
      service_most[b] = 0;
      model_p_valid[b] = 1'b0;
      model_count[b] = 0;
      probe_pairs[b] = 0;
      for (int r = 0; r < 6; r++)
        reason_seen[b][r] = 0;
      for (int t = 0; t < TERMS; t++) begin
        plant_re[b][t] = 0;
        plant_im[b][t] = 0;
      end
      for (int a = 0; a < 128; a++) begin
        error_entry[b][a] = '0;
        error_written[b][a] = 0;
      end
      for (int a = 0; a < 16; a++) begin
        ring_tag[b][a] = 16'hFFFF;
        ring_word[b][a] = '0;
      end
      for (int a = 0; a < 256; a++)
        history[b][a] = '0;
    end
    set_weights(0, 0, 0);
    if (B > 1)
      for (int b = 1; b < B; b++)
        set_weights(b, 0, 0);
    obs_first_index = -1;
    obs_restart_cycle = -1;
    ack_cycle = -1;
    frame_start = 1'b0;
    sample_index = '0;
    obs_acknowledged = 1'b0;
    history_valid = '0;
    error_count_gray = '0;
    weight_swapped = '0;

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;

    // OUTPUTS OUT OF RESET
    repeat (2) @(posedge clk);
    check(!$isunknown({band_status, history_request, history_address, error_read_enable, error_read_address,
                       ring_index, weight_read_term, weight_write, weight_term, weight_data, weight_commit}),
          "no output is unknown after reset");

    // HOLDS BEFORE THE FRAME
    wait_samples(2);
    for (int b = 0; b < B; b++)
      check(band_status[b].holding && band_status[b].hold_reason == 3'd1, $sformatf("band %0d holds with reason 1 out of reset", b));
    for (int b = 0; b < B; b++)
      set_enable(b, 1'b1);
    wait_samples(8);
    for (int b = 0; b < B; b++) begin
      check(model_p_valid[b], $sformatf("band %0d P initialized after rls_enable rose", b));
      check(band_status[b].hold_reason == 3'd1, $sformatf("band %0d holds with reason 1 before the frame", b));
    end

    // LOOP CORRECTION STALE
    sync();
    wait_samples(40);
    for (int b = 0; b < B; b++) begin
      check(band_status[b].hold_reason == 3'd2, $sformatf("band %0d holds with reason 2 while the correction is stale", b));
      check(band_status[b].update_count == 0, $sformatf("band %0d updated while the correction is stale", b));
    end

    // SETTLING AFTER A SYNC
    for (int b = 0; b < B; b++) begin
      band_config[b].loop_corr_valid <= 1'b1;
      for (int r = 0; r < 6; r++)
        reason_seen[b][r] = 0;
    end
    sync();
    wait_samples(1);
    for (int b = 0; b < B; b++)
      check(band_status[b].hold_reason == 3'd3, $sformatf("band %0d holds with reason 3 after a sync", b));
    for (int b = 0; b < B; b++)
      wait_updates(b, 1);
    for (int b = 0; b < B; b++)
      check(reason_seen[b][3] > 0 && reason_seen[b][4] > 0, $sformatf("band %0d showed reasons 3 and 4 before its first update", b));

    // UPDATES AGAINST THE MODEL
    for (int b = 0; b < B; b++)
      wait_updates(b, 6);
    for (int b = 0; b < B; b++)
      check(reason_seen[b][5] > 0, $sformatf("band %0d showed reason 5 between pairs", b));

    // P BOUND WITHOUT EXCITATION
    // With u = 0, k is zero and each update multiplies P by exactly 1 + 2^-m until the
    // largest diagonal passes the bound.
    mode[0] = MODE_ZERO;
    band_config[0].p_bound <= 32'(66 << 16);
    set_enable(0, 1'b0);
    wait_samples(16);
    set_enable(0, 1'b1);
    wait_updates(0, 1);
    read_p(0);
    check(p_dump[0][0] == 64'((64 << 16) + ((64 << 16) >>> band_config[0].lambda_shift)),
          $sformatf("P00 after one update without excitation is %0d, not delta (1 + 2^-m)", p_dump[0][0]));
    wait_updates(0, 4);
    read_p(0);
    previous = int'(p_dump[0][0][31:0]);
    check(previous > (66 << 16) && previous <= (66 << 16) + ((66 << 16) >>> band_config[0].lambda_shift),
          $sformatf("P00 %0d stops just above the bound", previous));
    wait_updates(0, 2);
    read_p(0);
    check(int'(p_dump[0][0][31:0]) == previous, "P is not divided by lambda above the bound");
    band_config[0].p_bound <= 32'h7FFF_FFFF;
    mode[0] = MODE_RANDOM;

    // DISCARD ON A SYNC
    while (!(dut.u_sequencer.state == STATE_WRITE_BACK && job_band >= 0))
      @(posedge clk);
    sync();
    wait_idle();
    for (int b = 0; b < B; b++)
      wait_updates(b, 2);

    // HOLD WHILE RLS_ENABLE IS LOW
    set_enable(0, 1'b0);
    wait_samples(1);
    previous = int'(band_status[0].update_count);
    wait_samples(40);
    check(band_status[0].hold_reason == 3'd1 && int'(band_status[0].update_count) == previous,
          "band 0 holds with reason 1 while rls_enable is low");
    set_enable(0, 1'b1);
    wait_updates(0, 3);

    // ENTRY WITH A WRONG TAG
    // Each band gets one, and its pair fails until the candidate moves on.
    previous = current_index + 8;
    for (int b = 0; b < B; b++) begin
      corrupt_index[b] = previous - (((previous - int'(band_config[b].loop_delay)) % 8) + 8) % 8;
      restart_gap(b);
    end
    wait_samples(24 + 8 * B);
    for (int b = 0; b < B; b++) begin
      check(used_k[b] > corrupt_index[b], $sformatf("band %0d went on past the entry with a wrong tag", b));
      corrupt_index[b] = -1;
      restart_gap(b);
    end

    // REALIGNMENT OF THE OBS SIDE
    realign();
    wait_samples(4);
    for (int b = 0; b < B; b++)
      check(band_status[b].hold_reason == 3'd3, $sformatf("band %0d holds with reason 3 during the realignment", b));
    for (int b = 0; b < B; b++)
      wait_updates(b, 2);

    // SATURATED SUMS
    // With P near full scale the sums of steps 4 and 5 pass 40 bits.
    previous = model_saturations;
    band_config[0].delta <= 32'h7FFF_0000;
    set_enable(0, 1'b0);
    wait_samples(2);
    set_enable(0, 1'b1);
    wait_updates(0, 3);
    check(model_saturations > previous, "the sums of steps 4 and 5 saturated");

    // RECIPROCAL AT ITS LIMIT
    // A small negative delta brings alpha to 2^15 or below, where r is clipped.
    previous = model_clips;
    band_config[0].delta <= -32'(9830);
    for (int attempt = 0; attempt < 8 && model_clips == previous; attempt++) begin
      set_enable(0, 1'b0);
      wait_samples(2);
      set_enable(0, 1'b1);
      wait_samples(8 * 3);
    end
    check(model_clips > previous, "r was clipped to 2^31 - 1");

    // UPDATE SKIPPED FOR ALPHA AT OR BELOW ZERO
    band_config[0].delta <= -32'(1000 << 16);
    set_enable(0, 1'b0);
    wait_samples(2);
    set_enable(0, 1'b1);
    previous = int'(band_status[0].update_count);
    wait_samples(80);
    check(int'(band_status[0].update_count) == previous, "band 0 skipped every update with alpha at or below zero");
    band_config[0].delta <= 32'(64 << 16);
    set_enable(0, 1'b0);
    wait_samples(2);
    set_enable(0, 1'b1);
    wait_updates(0, 2);

    // LOOP PROBE
    set_enable(0, 1'b0);
    band_config[0].probe_enable <= 1'b1;
    probe_corr_re[0] = 0;
    probe_corr_im[0] = 0;
    probe_power_sum[0] = 0;
    probe_pairs[0] = 0;
    stalled = 0;
    while (probe_pairs[0] < 64 && stalled < 32 * 8 * 64 * B) begin
      @(posedge clk);
      stalled++;
    end
    wait_samples(8 * 2 * B);
    check(probe_pairs[0] == 64, $sformatf("probe took %0d pairs", probe_pairs[0]));
    check(band_status[0].probe_corr_i == 32'(sat(probe_corr_re[0] >>> 16, 32))
          && band_status[0].probe_corr_q == 32'(sat(probe_corr_im[0] >>> 16, 32))
          && band_status[0].probe_power == 32'(sat(probe_power_sum[0] >>> 16, 32)),
          "probe sums match e conj(yr) and |yr|^2");
    band_config[0].probe_enable <= 1'b0;

    // CONVERGENCE
    // e = G (d - yr) with the applied value from the weights in use; c = 1/G. Each band
    // starts from zero weights and a new P, and the error power has to fall by 30 dB.
    for (int kind = 0; kind < 6; kind++) begin
      for (int b = 0; b < B; b++) begin
        set_enable(b, 1'b0);
        mode[b] = (kind == 5) ? MODE_TERMS : MODE_PHASE;
        phase_kind[b] = (kind + b) % 5;
        for (int t = 0; t < TERMS; t++) begin
          plant_re[b][t] = $urandom_range(0, 400000) - 200000;
          plant_im[b][t] = $urandom_range(0, 400000) - 200000;
        end
        gain_re[b] = 9000 + 3000 * b;
        gain_im[b] = -7000 + 5000 * kind;
        c_norm = real'(gain_re[b]) ** 2 + real'(gain_im[b]) ** 2;
        band_config[b].loop_corr_i <= 16'(int'($floor(real'(gain_re[b]) / c_norm * 67108864.0 + 0.5)));
        band_config[b].loop_corr_q <= 16'(int'($floor(-real'(gain_im[b]) / c_norm * 67108864.0 + 0.5)));
        band_config[b].lambda_shift <= 4'd6;
        band_config[b].delta <= 32'(256 << 16);
        band_config[b].p_bound <= 32'(4096 << 16);
      end
      wait_idle();
      // the pairs of the first update come after the change
      for (int b = 0; b < B; b++)
        set_weights(b, 0, 0);
      wait_samples(16 + 9 * B);
      for (int b = 0; b < B; b++)
        set_enable(b, 1'b1);
      // mean error power of the first four updates against the last four
      for (int b = 0; b < B; b++) begin
        int count;
        real early;
        real late;
        count = (mode[b] == MODE_TERMS) ? 40 : 12;
        while (updates_since_enable[b] < count)
          @(posedge clk);
        early = 0.0;
        late = 0.0;
        for (int n = 0; n < 4; n++) begin
          early += real'(powers[b][n]) / 4.0;
          late += real'(powers[b][count - 4 + n]) / 4.0;
        end
        $display("rls_engine: band %0d %s phase %0d, mean error power %0.0f in the first four updates and %0.1f in updates %0d to %0d",
                 b, (mode[b] == MODE_TERMS) ? "all terms" : "term 0", phase_kind[b], early, late, count - 3, count);
        check(early > 0.0 && late < early / 1000.0,
              $sformatf("band %0d %s phase %0d: mean error power %0.0f falls to %0.1f", b,
                        (mode[b] == MODE_TERMS) ? "all terms" : "term 0", phase_kind[b], early, late));
      end
    end

    // UPDATE INTERVAL
    // From the first cycle in which the status shows a new pair without a hold to the commit
    // of the update, in steady state (not the first update after a hold).
    for (int b = 0; b < B; b++) begin
      check(service_most[b] > 0 && service_most[b] <= 256 * B,
            $sformatf("band %0d longest wait from a new pair to its commit %0d cycles", b, service_most[b]));
      $display("rls_engine: band %0d longest wait from a new pair to its commit %0d cycles, longest gap between update starts %0d",
               b, service_most[b], update_gap_most[b]);
    end
    check(update_cycles_most <= 256, $sformatf("longest update %0d cycles", update_cycles_most));
    $display("rls_engine: longest update %0d cycles, from the error read to the commit", update_cycles_most);

    $display("rls_engine: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // A run that stops short of the summary is a failure.
  initial begin
    #(2_000_000_000);
    $error("rls_engine: time-out");
    $display("rls_engine: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
