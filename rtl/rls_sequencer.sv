// Job sequencer of the RLS engine: band choice, operand issue and write-back.
module rls_sequencer
  import albacore_pkg::*;
#(
  parameter int NUM_BANDS = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              frame_start,
  input  band_config_t [NUM_BANDS-1:0]      band_config,

  // BAND CONTROL
  input  logic [NUM_BANDS-1:0]              update_ready,
  input  logic [NUM_BANDS-1:0]              probe_ready,
  input  logic [NUM_BANDS-1:0]              init_ready,
  input  logic [NUM_BANDS-1:0]              over_bound,
  input  logic [NUM_BANDS-1:0][15:0]        candidate_j,
  input  logic [NUM_BANDS-1:0][15:0]        candidate_k,
  output logic [NUM_BANDS-1:0]              pair_used,
  output logic [NUM_BANDS-1:0]              pair_failed,
  output logic [NUM_BANDS-1:0]              init_done,
  output logic [NUM_BANDS-1:0]              update_done,
  output logic [NUM_BANDS-1:0]              probe_corr_add,
  output logic [NUM_BANDS-1:0]              probe_power_add,
  output logic [15:0]                       job_j,
  output logic [15:0]                       job_k,
  output logic [31:0]                       update_power,
  output logic [31:0]                       update_diagonal,
  output logic [48:0]                       probe_corr_re,
  output logic [48:0]                       probe_corr_im,
  output logic [48:0]                       probe_power,

  // NEIGHBOURS
  // The basis history is read once per job and held by its source until the engine's
  // next read, so it is used where it is.
  output logic [NUM_BANDS-1:0]              history_request,
  output logic [7:0]                        history_address,
  input  logic [NUM_BANDS-1:0]              history_valid,
  input  logic [NUM_BANDS-1:0][255:0]       history_data,
  output logic [NUM_BANDS-1:0]              error_read_enable,
  output logic [6:0]                        error_read_address,
  input  logic [NUM_BANDS-1:0][63:0]        error_read_data,
  output logic [15:0]                       ring_index,
  input  logic [NUM_BANDS-1:0][47:0]        ring_data,
  input  logic [NUM_BANDS-1:0]              ring_hit,
  output logic [2:0]                        weight_read_term,
  input  logic [NUM_BANDS-1:0][47:0]        weight_read_data,
  output logic [NUM_BANDS-1:0]              weight_write,
  output logic [2:0]                        weight_term,
  output logic [47:0]                       weight_data,
  output logic [NUM_BANDS-1:0]              weight_commit,

  // P MEMORIES
  output logic [NUM_BANDS-1:0]              p_read_enable,
  output logic [5:0]                        p_read_address,
  input  logic [NUM_BANDS-1:0][63:0]        p_read_data,      // straight from each macro
  output logic [NUM_BANDS-1:0]              p_write_enable,
  output logic [5:0]                        p_write_address,
  output logic [63:0]                       p_write_data,

  // MULTIPLY-ACCUMULATE AND DIVIDER
  output logic [31:0]                       mac_a_re,
  output logic [31:0]                       mac_a_im,
  output logic [16:0]                       mac_b_re,
  output logic [16:0]                       mac_b_im,
  output logic [1:0]                        mac_form,
  output logic [1:0]                        mac_pass,
  output logic                              mac_first,
  output logic                              mac_scale,
  output logic [2:0]                        mac_round_shift,
  output logic [1:0]                        mac_round_width,
  input  logic [48:0]                       mac_product_re,
  input  logic [48:0]                       mac_product_im,
  input  logic [32:0]                       mac_result_re,
  input  logic [32:0]                       mac_result_im,
  output logic                              divider_flush,
  output logic                              divider_start,
  output logic [31:0]                       divider_divisor,
  input  logic                              divider_ready,
  input  logic [30:0]                       divider_quotient
);

  localparam int BAND_BITS = (NUM_BANDS > 1) ? $clog2(NUM_BANDS) : 1;
  localparam int DEPTH = 5;                  // issue to the result

  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_INIT = 4'd1;
  localparam logic [3:0] STATE_FETCH = 4'd2;
  localparam logic [3:0] STATE_PRODUCT = 4'd3;
  localparam logic [3:0] STATE_ALPHA = 4'd4;
  localparam logic [3:0] STATE_ERROR = 4'd5;
  localparam logic [3:0] STATE_RECIPROCAL = 4'd6;
  localparam logic [3:0] STATE_WRITE_BACK = 4'd8;
  localparam logic [3:0] STATE_PROBE = 4'd9;
  localparam logic [3:0] STATE_DRAIN = 4'd10;

  localparam logic [1:0] JOB_INIT = 2'd0;
  localparam logic [1:0] JOB_UPDATE = 2'd1;
  localparam logic [1:0] JOB_PROBE = 2'd2;

  localparam logic [3:0] OP_PRODUCT = 4'd0;      // step 4, pi = P u
  localparam logic [3:0] OP_ALPHA = 4'd1;        // step 5
  localparam logic [3:0] OP_CORRECTION = 4'd2;   // step 1, c e
  localparam logic [3:0] OP_CURRENT = 4'd3;      // step 2, conj(w) u
  localparam logic [3:0] OP_POWER = 4'd4;        // |ea|^2
  localparam logic [3:0] OP_GAIN = 4'd5;         // step 7, pi r
  localparam logic [3:0] OP_WEIGHT = 4'd6;       // step 8, k conj(ea)
  localparam logic [3:0] OP_MATRIX = 4'd7;       // step 9, k conj(pi)
  localparam logic [3:0] OP_PROBE_CORR = 4'd8;   // e conj(yr)
  localparam logic [3:0] OP_PROBE_POWER = 4'd9;  // |yr|^2

  localparam logic [1:0] FORM_PLAIN = 2'd0;
  localparam logic [1:0] FORM_CONJ_A = 2'd1;
  localparam logic [1:0] FORM_CONJ_B = 2'd2;

  localparam logic [1:0] PASS_WHOLE = 2'd0;
  localparam logic [1:0] PASS_LOW = 2'd1;
  localparam logic [1:0] PASS_HIGH = 2'd2;

  typedef struct packed {
    logic       valid;
    logic [3:0] op;
    logic [2:0] row;
    logic [2:0] column;
    logic       high;                        // second pass of a two-pass product
    logic       last;                        // last term of a sum
  } tag_t;

  // lambda = round(2^16 / (1 + 2^-m)) in Q16.16
  function automatic logic [16:0] lambda_of(logic [3:0] m);
    case (m)
      4'd0:    return 17'd32768;
      4'd1:    return 17'd43691;
      4'd2:    return 17'd52429;
      4'd3:    return 17'd58254;
      4'd4:    return 17'd61681;
      4'd5:    return 17'd63550;
      4'd6:    return 17'd64528;
      4'd7:    return 17'd65028;
      4'd8:    return 17'd65281;
      4'd9:    return 17'd65408;
      4'd10:   return 17'd65472;
      4'd11:   return 17'd65504;
      4'd12:   return 17'd65520;
      4'd13:   return 17'd65528;
      4'd14:   return 17'd65532;
      default: return 17'd65534;
    endcase
  endfunction

  // A product whose b is wider than 16 bits takes a low and a high pass.
  function automatic logic two_pass(logic [3:0] op);
    return op == OP_POWER || op == OP_GAIN || op == OP_WEIGHT || op == OP_MATRIX
           || op == OP_PROBE_CORR || op == OP_PROBE_POWER;
  endfunction

  // The 17-bit signed part of b for a pass: all of a 16-bit value, or one half of 32 bits.
  function automatic logic [16:0] slice_of(logic [31:0] value, logic [1:0] pass);
    case (pass)
      PASS_LOW:  return {1'b0, value[15:0]};
      PASS_HIGH: return {value[31], value[31:16]};
      default:   return {value[15], value[15:0]};
    endcase
  endfunction

  function automatic logic [23:0] clip_24(logic signed [25:0] value);
    if (value > 26'sd8388607)
      return 24'h7F_FFFF;
    else if (value < -26'sd8388608)
      return 24'h80_0000;
    else
      return value[23:0];
  endfunction

  function automatic logic [31:0] clip_32(logic signed [34:0] value);
    if (value > 35'sh0_7FFF_FFFF)
      return 32'h7FFF_FFFF;
    else if (value < -35'sh0_8000_0000)
      return 32'h8000_0000;
    else
      return value[31:0];
  endfunction

  function automatic logic [31:0] extend_24(logic [23:0] value);
    return 32'(signed'(value));
  endfunction

  // JOB
  logic [3:0]            state;
  logic [1:0]            idle_wait;
  logic [1:0]            job_kind;
  logic [BAND_BITS-1:0]  job_band;
  logic [BAND_BITS-1:0]  last_band;
  logic                  chosen_valid;
  logic [BAND_BITS-1:0]  chosen_band;
  logic                  start_job;
  logic                  abort;
  logic                  skip;
  logic                  flush;
  logic                  drained;

  // ROUND ROBIN
  logic [(1 << BAND_BITS)-1:0] band_ready;

  assign band_ready = (1 << BAND_BITS)'(init_ready | update_ready | probe_ready);

  always_comb begin
    chosen_valid = 1'b0;
    chosen_band = '0;
    for (int offset = 1; offset <= NUM_BANDS; offset++) begin
      logic [BAND_BITS:0] band;
      band = (BAND_BITS + 1)'(last_band) + (BAND_BITS + 1)'(offset);
      if (band >= (BAND_BITS + 1)'(NUM_BANDS))
        band = band - (BAND_BITS + 1)'(NUM_BANDS);
      if (!chosen_valid && band_ready[band[BAND_BITS-1:0]]) begin
        chosen_valid = 1'b1;
        chosen_band = band[BAND_BITS-1:0];
      end
    end
  end

  assign start_job = (state == STATE_IDLE) && (idle_wait >= 2'd2) && chosen_valid && !frame_start;

  // A sync discards the job. So does rls_enable going low during an update or a P write,
  // since P is written anew when it rises again.
  assign abort = (state != STATE_IDLE) && (frame_start || (job_kind != JOB_PROBE && !band_config[job_band].rls_enable));

  // JOB WORDS
  logic [15:0]           job_c_re;
  logic [15:0]           job_c_im;
  logic [16:0]           job_lambda;
  logic [3:0]            job_m_re;               // one copy for each shifter of step 9
  logic [3:0]            job_m_im;
  logic                  job_bound;
  logic [31:0]           job_delta;
  logic [BAND_BITS-1:0]  basis_band;             // copies of the band for the wide selects
  logic [BAND_BITS-1:0]  matrix_band;
  logic [BAND_BITS-1:0]  pair_band;
  logic [BAND_BITS-1:0]  weight_band;
  logic                  job_clock;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (start_job),
    .test_enable (1'b0),
    .gated_clk   (job_clock)
  );

  always_ff @(posedge job_clock) begin
    job_j <= candidate_j[chosen_band];
    job_k <= candidate_k[chosen_band];
    job_c_re <= band_config[chosen_band].loop_corr_i;
    job_c_im <= band_config[chosen_band].loop_corr_q;
    job_lambda <= lambda_of(band_config[chosen_band].lambda_shift);
    job_m_re <= band_config[chosen_band].lambda_shift;
    job_m_im <= band_config[chosen_band].lambda_shift;
    job_bound <= over_bound[chosen_band];
    job_delta <= band_config[chosen_band].delta;
    basis_band <= chosen_band;
    matrix_band <= chosen_band;
    pair_band <= chosen_band;
    weight_band <= chosen_band;
  end

  // PAIR
  // The error entry, the ring word and their tag check are registered in the cycle in which
  // the entry arrives, so that the band select ends at these registers and no operand waits
  // for it. The check then acts one cycle later.
  logic [3:0]            fetch_count;
  logic                  basis_arrived;
  logic                  basis_ready;
  logic                  pair_arrived;
  logic                  pair_clock;
  logic                  pair_ok;
  logic [23:0]           e_re;
  logic [23:0]           e_im;
  logic [23:0]           yr_re;
  logic [23:0]           yr_im;
  logic [255:0]          u_word;

  assign pair_arrived = (state == STATE_FETCH) && (fetch_count == 4'd2);

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_arrived),
    .test_enable (1'b0),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    e_re <= error_read_data[pair_band][23:0];
    e_im <= error_read_data[pair_band][47:24];
    yr_re <= ring_data[pair_band][23:0];
    yr_im <= ring_data[pair_band][47:24];
    pair_ok <= ring_hit[pair_band] && (error_read_data[pair_band][63:48] == job_k);
  end

  assign u_word = history_data[basis_band];
  assign basis_ready = basis_arrived || history_valid[job_band];

  // ISSUE
  logic [5:0]            issue_count;
  tag_t                  choice;
  tag_t                  issue;
  logic                  replay;
  logic                  fresh;
  tag_t                  tags [DEPTH];
  logic                  power_issued;
  logic [3:0]            gain_next;              // next k to form, at most one row ahead
  logic [2:0]            row_next;               // row of step 9 in work
  logic [2:0]            column_next;
  logic                  weight_next;            // the row's weight is due
  logic                  rows_done;
  logic [3:0]            k_count;                // entries of k formed
  logic                  divider_started;
  logic                  tags_busy;

  // RESULTS
  logic [7:0]            pi_valid;
  logic [31:0]           pi_re [8];
  logic [31:0]           pi_im [8];
  logic [31:0]           k_re [2];
  logic [31:0]           k_im [2];
  logic [24:0]           ecy_re;                 // ec + yr of steps 1 and 3
  logic [24:0]           ecy_im;
  logic                  ea_valid;
  logic [23:0]           ea_re;
  logic [23:0]           ea_im;
  logic                  alpha_valid;
  logic signed [33:0]    alpha;
  logic [31:0]           power;
  logic [31:0]           largest_diagonal;

  always_comb begin
    tags_busy = 1'b0;
    for (int n = 0; n < DEPTH; n++)
      tags_busy = tags_busy || tags[n].valid;
  end

  assign skip = (state != STATE_IDLE) && alpha_valid && (alpha <= 0);
  assign flush = abort || skip;
  assign divider_flush = flush;

  // ISSUE CHOICE
  // The high pass of a two-pass product follows its low pass at once, as a copy of the
  // low pass's tag.
  assign replay = tags[0].valid && two_pass(tags[0].op) && !tags[0].high;

  always_comb begin
    choice = '0;
    case (state)
      STATE_PRODUCT: begin
        choice = '{1'b1, OP_PRODUCT, issue_count[5:3], issue_count[2:0], 1'b0, issue_count[2:0] == 3'd7};
      end
      STATE_ALPHA: begin
        if (pi_valid[issue_count[2:0]])
          choice = '{1'b1, OP_ALPHA, issue_count[2:0], 3'd0, 1'b0, issue_count[2:0] == 3'd7};
      end
      STATE_ERROR: begin
        if (issue_count[3:0] == 4'd0)
          choice = '{1'b1, OP_CORRECTION, 3'd0, 3'd0, 1'b0, 1'b1};
        else
          choice = '{1'b1, OP_CURRENT, 3'(issue_count - 6'd1), 3'd0, 1'b0, issue_count[3:0] == 4'd8};
      end
      STATE_RECIPROCAL: begin
        if (ea_valid && !power_issued)
          choice = '{1'b1, OP_POWER, 3'd0, 3'd0, 1'b0, 1'b0};
      end
      STATE_WRITE_BACK: begin
        if (gain_next <= 4'(row_next) + 4'd1 && gain_next != 4'd8)
          choice = '{1'b1, OP_GAIN, gain_next[2:0], 3'd0, 1'b0, 1'b0};
        else if (k_count > 4'(row_next) && !rows_done)
          choice = '{1'b1, weight_next ? OP_WEIGHT : OP_MATRIX, row_next, column_next, 1'b0, 1'b0};
      end
      STATE_PROBE: begin
        choice = '{1'b1, issue_count[0] ? OP_PROBE_POWER : OP_PROBE_CORR, 3'd0, 3'd0, 1'b0, 1'b0};
      end
      default: choice = '0;
    endcase
  end

  always_comb begin
    issue = choice;
    if (replay) begin
      issue = tags[0];
      issue.high = 1'b1;
    end
  end

  assign fresh = choice.valid && !replay && !flush;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      idle_wait <= '0;
      last_band <= BAND_BITS'(NUM_BANDS - 1);
      job_kind <= JOB_INIT;
      job_band <= '0;
      fetch_count <= '0;
      issue_count <= '0;
      power_issued <= 1'b0;
      gain_next <= '0;
      row_next <= '0;
      column_next <= '0;
      weight_next <= 1'b0;
      rows_done <= 1'b0;
    end else if (flush) begin
      state <= STATE_IDLE;
      idle_wait <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (idle_wait != 2'd3)
            idle_wait <= idle_wait + 2'd1;
          if (start_job) begin
            last_band <= chosen_band;
            job_band <= chosen_band;
            fetch_count <= '0;
            issue_count <= '0;
            power_issued <= 1'b0;
            gain_next <= '0;
            row_next <= '0;
            column_next <= '0;
            weight_next <= 1'b0;
            rows_done <= 1'b0;
            if (init_ready[chosen_band]) begin
              job_kind <= JOB_INIT;
              state <= STATE_INIT;
            end else if (probe_ready[chosen_band]) begin
              job_kind <= JOB_PROBE;
              state <= STATE_FETCH;
            end else begin
              job_kind <= JOB_UPDATE;
              state <= STATE_FETCH;
            end
          end
        end

        STATE_INIT: begin
          issue_count <= issue_count + 6'd1;
          if (issue_count == 6'd63)
            state <= STATE_DRAIN;
        end

        // The pair is checked in the cycle after the error entry arrives.
        STATE_FETCH: begin
          fetch_count <= fetch_count + 4'd1;
          if (fetch_count == 4'd3 && !pair_ok) begin
            state <= STATE_IDLE;
            idle_wait <= '0;
          end else if (fetch_count >= 4'd3 && job_kind == JOB_PROBE) begin
            state <= STATE_PROBE;
          end else if (fetch_count >= 4'd3 && basis_ready) begin
            state <= STATE_PRODUCT;
          end else if (fetch_count == 4'd9) begin
            state <= STATE_IDLE;
            idle_wait <= '0;
          end
        end

        STATE_PRODUCT: begin
          issue_count <= issue_count + 6'd1;
          if (issue_count == 6'd63) begin
            issue_count <= '0;
            state <= STATE_ALPHA;
          end
        end

        STATE_ALPHA: begin
          if (fresh) begin
            issue_count <= issue_count + 6'd1;
            if (issue_count[2:0] == 3'd7) begin
              issue_count <= '0;
              state <= STATE_ERROR;
            end
          end
        end

        STATE_ERROR: begin
          issue_count <= issue_count + 6'd1;
          if (issue_count[3:0] == 4'd8) begin
            issue_count <= '0;
            state <= STATE_RECIPROCAL;
          end
        end

        STATE_RECIPROCAL: begin
          if (fresh)
            power_issued <= 1'b1;
          if (divider_ready && divider_started && power_issued)
            state <= STATE_WRITE_BACK;
        end

        // Row i of step 9 takes k_i and pi_i to pi_7, then the weight of term i. k_(i+1)
        // is formed at the start of row i into the other entry of k.
        STATE_WRITE_BACK: begin
          if (fresh && choice.op == OP_GAIN)
            gain_next <= gain_next + 4'd1;
          if (fresh && choice.op == OP_MATRIX) begin
            if (column_next == 3'd7)
              weight_next <= 1'b1;
            else
              column_next <= column_next + 3'd1;
          end
          if (fresh && choice.op == OP_WEIGHT) begin
            weight_next <= 1'b0;
            row_next <= row_next + 3'd1;
            column_next <= row_next + 3'd1;
            if (row_next == 3'd7) begin
              rows_done <= 1'b1;
              state <= STATE_DRAIN;
            end
          end
        end

        STATE_PROBE: begin
          if (fresh) begin
            issue_count <= issue_count + 6'd1;
            if (issue_count[0])
              state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (drained) begin
            state <= STATE_IDLE;
            idle_wait <= '0;
          end
        end

        default: begin
          state <= STATE_IDLE;
          idle_wait <= '0;
        end
      endcase
    end
  end

  // REQUESTS TO THE NEIGHBOURS
  logic start_fetch;

  assign start_fetch = start_job && !init_ready[chosen_band];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_request <= '0;
      error_read_enable <= '0;
    end else begin
      history_request <= '0;
      error_read_enable <= '0;
      if (start_fetch) begin
        error_read_enable[chosen_band] <= 1'b1;
        history_request[chosen_band] <= !probe_ready[chosen_band];
      end
    end
  end

  logic address_clock;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (!rst_n || start_fetch),
    .test_enable (1'b0),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (!rst_n) begin
      error_read_address <= '0;
      ring_index <= '0;
    end else begin
      error_read_address <= candidate_k[chosen_band][6:0];
      ring_index <= candidate_j[chosen_band];
    end
  end

  assign history_address = ring_index[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_IDLE)
      basis_arrived <= 1'b0;
    else if (state == STATE_FETCH && history_valid[job_band])
      basis_arrived <= 1'b1;
  end

  // BAND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_used <= '0;
      pair_failed <= '0;
      init_done <= '0;
      update_done <= '0;
      weight_commit <= '0;
    end else begin
      pair_used <= '0;
      pair_failed <= '0;
      init_done <= '0;
      update_done <= '0;
      weight_commit <= '0;
      if (!flush && state == STATE_FETCH && fetch_count == 4'd3) begin
        pair_used[job_band] <= pair_ok;
        pair_failed[job_band] <= !pair_ok;
      end
      if (!flush && state == STATE_DRAIN && drained) begin
        init_done[job_band] <= (job_kind == JOB_INIT);
        update_done[job_band] <= (job_kind == JOB_UPDATE);
        weight_commit[job_band] <= (job_kind == JOB_UPDATE);
      end
    end
  end

  assign update_power = power;
  assign update_diagonal = largest_diagonal;

  // TAG PIPELINE
  // tags[0] chooses the operands, tags[3] sees the exact product and tags[4] the result.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int n = 0; n < DEPTH; n++)
        tags[n] <= '0;
    end else begin
      tags[0] <= issue.valid ? issue : '0;
      for (int n = 1; n < DEPTH; n++)
        tags[n] <= tags[n-1];
    end
  end

  // MEMORY READS
  // Step 4 reads P one cycle ahead of its issue, so that the word leaves the macro as the
  // operands are chosen. Step 9 reads P_ij early enough for the register beside the result
  // to hold it. Weights are asked for one cycle before they are needed, by step 2 as
  // operands and by step 8 for its sum.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_read_enable <= '0;
      p_read_address <= '0;
      weight_read_term <= '0;
    end else begin
      p_read_enable <= '0;
      if (state == STATE_FETCH || state == STATE_PRODUCT) begin
        p_read_enable[job_band] <= 1'b1;
        p_read_address <= (state == STATE_PRODUCT) ? issue_count + 6'd1 : 6'd0;
      end else if (tags[1].valid && tags[1].op == OP_MATRIX && tags[1].high) begin
        p_read_enable[job_band] <= 1'b1;
        p_read_address <= {tags[1].row, tags[1].column};
      end
      if (state == STATE_ERROR)
        weight_read_term <= issue_count[2:0];
      else if (tags[2].valid && tags[2].op == OP_WEIGHT && tags[2].high)
        weight_read_term <= tags[2].row;
    end
  end

  // OPERANDS
  tag_t        operand_tag;
  logic [63:0] p_word;
  logic [47:0] w_word;
  logic [1:0]  operand_pass;
  logic [2:0]  pi_index;
  logic [31:0] pi_a_re;
  logic [31:0] pi_a_im;

  assign operand_tag = tags[0];
  assign p_word = p_read_data[matrix_band];
  assign w_word = weight_read_data[weight_band];
  assign operand_pass = !two_pass(operand_tag.op) ? PASS_WHOLE : operand_tag.high ? PASS_HIGH : PASS_LOW;
  assign pi_index = (operand_tag.op == OP_MATRIX) ? operand_tag.column : operand_tag.row;
  assign pi_a_re = pi_re[pi_index];
  assign pi_a_im = pi_im[pi_index];

  always_comb begin
    mac_a_re = '0;
    mac_a_im = '0;
    mac_form = FORM_CONJ_B;
    mac_first = 1'b0;
    mac_scale = 1'b0;
    mac_round_shift = 3'd2;
    mac_round_width = 2'd2;
    case (operand_tag.op)
      OP_PRODUCT: begin
        mac_a_re = p_word[31:0];
        mac_a_im = p_word[63:32];
        mac_form = FORM_PLAIN;
        mac_first = (operand_tag.column == 3'd0);
        mac_scale = 1'b1;
        mac_round_shift = 3'd0;
      end
      OP_ALPHA: begin
        mac_a_re = pi_a_re;
        mac_a_im = pi_a_im;
        mac_first = (operand_tag.row == 3'd0);
        mac_scale = 1'b1;
        mac_round_shift = 3'd0;
      end
      OP_CORRECTION: begin
        mac_a_re = extend_24(e_re);
        mac_a_im = extend_24(e_im);
        mac_form = FORM_PLAIN;
        mac_first = 1'b1;
        mac_round_shift = 3'd1;
        mac_round_width = 2'd0;
      end
      OP_CURRENT: begin
        mac_a_re = extend_24(w_word[23:0]);
        mac_a_im = extend_24(w_word[47:24]);
        mac_form = FORM_CONJ_A;
        mac_first = (operand_tag.row == 3'd0);
        mac_round_shift = 3'd1;
        mac_round_width = 2'd0;
      end
      OP_POWER: begin
        mac_a_re = extend_24(ea_re);
        mac_a_im = extend_24(ea_im);
      end
      OP_GAIN: begin
        mac_a_re = pi_a_re;
        mac_a_im = pi_a_im;
        mac_form = FORM_PLAIN;
        mac_round_shift = 3'd4;
      end
      OP_WEIGHT: begin
        mac_a_re = extend_24(ea_re);
        mac_a_im = extend_24(ea_im);
        mac_form = FORM_CONJ_A;
        mac_round_shift = 3'd3;
        mac_round_width = 2'd1;
      end
      OP_MATRIX: begin
        mac_a_re = pi_a_re;
        mac_a_im = pi_a_im;
        mac_form = FORM_CONJ_A;
        mac_round_width = 2'd3;
      end
      OP_PROBE_CORR: begin
        mac_a_re = extend_24(e_re);
        mac_a_im = extend_24(e_im);
      end
      default: begin
        mac_a_re = extend_24(yr_re);
        mac_a_im = extend_24(yr_im);
      end
    endcase
  end

  // B OPERAND
  // b is read from its source in the cycle in which its operation is chosen, a cycle before
  // a, and the high pass of a two-pass product reuses it. Only the slice for the pass and
  // the sign of the form then lie between this register and the multipliers. Each source
  // is valid by the cycle in which its flag lets the operation be chosen.
  logic [2:0]  u_index;
  logic [15:0] u_re;
  logic [15:0] u_im;
  logic [31:0] k_b_re;
  logic [31:0] k_b_im;
  logic [31:0] b_next_re;
  logic [31:0] b_next_im;
  logic [31:0] b_re;
  logic [31:0] b_im;

  assign u_index = (choice.op == OP_PRODUCT) ? choice.column : choice.row;
  assign u_re = u_word[32*u_index +: 16];
  assign u_im = u_word[32*u_index + 16 +: 16];
  assign k_b_re = k_re[choice.row[0]];
  assign k_b_im = k_im[choice.row[0]];

  always_comb begin
    case (choice.op)
      OP_PRODUCT, OP_ALPHA, OP_CURRENT: begin
        b_next_re = 32'(u_re);
        b_next_im = 32'(u_im);
      end
      OP_CORRECTION: begin
        b_next_re = 32'(job_c_re);
        b_next_im = 32'(job_c_im);
      end
      OP_POWER: begin
        b_next_re = extend_24(ea_re);
        b_next_im = extend_24(ea_im);
      end
      OP_GAIN: begin
        b_next_re = {1'b0, divider_quotient};
        b_next_im = '0;
      end
      OP_WEIGHT, OP_MATRIX: begin
        b_next_re = k_b_re;
        b_next_im = k_b_im;
      end
      default: begin
        b_next_re = extend_24(yr_re);
        b_next_im = extend_24(yr_im);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!replay) begin
      b_re <= b_next_re;
      b_im <= b_next_im;
    end
  end

  assign mac_b_re = slice_of(b_re, operand_pass);
  assign mac_b_im = slice_of(b_im, operand_pass);
  assign mac_pass = operand_pass;

  // PROBE SUMS
  tag_t product_tag;

  assign product_tag = tags[3];

  always_comb begin
    probe_corr_add = '0;
    probe_power_add = '0;
    if (product_tag.valid && product_tag.high && product_tag.op == OP_PROBE_CORR)
      probe_corr_add[job_band] = 1'b1;
    if (product_tag.valid && product_tag.high && product_tag.op == OP_PROBE_POWER)
      probe_power_add[job_band] = 1'b1;
  end

  assign probe_corr_re = mac_product_re;
  assign probe_corr_im = mac_product_im;
  assign probe_power = mac_product_re;

  // RESULTS
  tag_t               result_tag;
  logic signed [32:0] result_re;
  logic signed [32:0] result_im;
  logic               result_final;

  assign result_tag = tags[4];
  assign result_re = signed'(mac_result_re);
  assign result_im = signed'(mac_result_im);
  assign result_final = result_tag.valid && (two_pass(result_tag.op) ? result_tag.high : result_tag.last);

  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_IDLE) begin
      pi_valid <= '0;
      ea_valid <= 1'b0;
      alpha_valid <= 1'b0;
      k_count <= '0;
    end else begin
      if (result_final && result_tag.op == OP_PRODUCT)
        pi_valid[result_tag.row] <= 1'b1;
      if (result_final && result_tag.op == OP_CURRENT)
        ea_valid <= 1'b1;
      if (result_final && result_tag.op == OP_ALPHA)
        alpha_valid <= 1'b1;
      if (result_final && result_tag.op == OP_GAIN)
        k_count <= k_count + 4'd1;
    end
  end

  // Each entry of pi loads once per update and each of the two entries of k four times,
  // behind their own clock gates.
  for (genvar i = 0; i < TERMS; i++) begin : gen_pi
    logic pi_clock;

    clock_gate u_pi_gate (
      .clk         (clk),
      .enable      (result_final && result_tag.op == OP_PRODUCT && result_tag.row == 3'(i)),
      .test_enable (1'b0),
      .gated_clk   (pi_clock)
    );

    // Each entry is a register of its own behind its own gate, and the array only reads them,
    // so that no entry shares a memory with others on other clocks.
    logic [31:0] product_re;
    logic [31:0] product_im;

    always_ff @(posedge pi_clock) begin
      product_re <= result_re[31:0];
      product_im <= result_im[31:0];
    end

    assign pi_re[i] = product_re;
    assign pi_im[i] = product_im;
  end

  for (genvar s = 0; s < 2; s++) begin : gen_k
    logic k_clock;

    clock_gate u_k_gate (
      .clk         (clk),
      .enable      (result_final && result_tag.op == OP_GAIN && result_tag.row[0] == 1'(s)),
      .test_enable (1'b0),
      .gated_clk   (k_clock)
    );

    logic [31:0] gain_re;
    logic [31:0] gain_im;

    always_ff @(posedge k_clock) begin
      gain_re <= result_re[31:0];
      gain_im <= result_im[31:0];
    end

    assign k_re[s] = gain_re;
    assign k_im[s] = gain_im;
  end

  // SCALARS
  // ec + yr, ea, alpha and the error power each load once per update.
  logic ec_clock;
  logic ea_clock;
  logic alpha_clock;
  logic power_clock;

  clock_gate u_ec_gate (
    .clk         (clk),
    .enable      (result_final && result_tag.op == OP_CORRECTION),
    .test_enable (1'b0),
    .gated_clk   (ec_clock)
  );

  clock_gate u_ea_gate (
    .clk         (clk),
    .enable      (result_final && result_tag.op == OP_CURRENT),
    .test_enable (1'b0),
    .gated_clk   (ea_clock)
  );

  clock_gate u_alpha_gate (
    .clk         (clk),
    .enable      (result_final && result_tag.op == OP_ALPHA),
    .test_enable (1'b0),
    .gated_clk   (alpha_clock)
  );

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (result_final && result_tag.op == OP_POWER),
    .test_enable (1'b0),
    .gated_clk   (power_clock)
  );

  always_ff @(posedge ec_clock) begin
    ecy_re <= 25'(result_re) + 25'(signed'(yr_re));
    ecy_im <= 25'(result_im) + 25'(signed'(yr_im));
  end

  always_ff @(posedge ea_clock) begin
    ea_re <= clip_24(26'(signed'(ecy_re)) - 26'(result_re));
    ea_im <= clip_24(26'(signed'(ecy_im)) - 26'(result_im));
  end

  always_ff @(posedge alpha_clock) begin
    alpha <= 34'(signed'({1'b0, job_lambda})) + 34'(result_re);
  end

  always_ff @(posedge power_clock) begin
    power <= result_re[31:0];
  end

  // RECIPROCAL
  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_IDLE)
      divider_started <= 1'b0;
    else if (divider_start)
      divider_started <= 1'b1;
  end

  // The division starts whatever the sign of alpha. At alpha <= 0 the skip flushes it in
  // the same cycle, which keeps the skip logic off the divider's loop.
  assign divider_start = alpha_valid && !divider_started && (state != STATE_IDLE);
  assign divider_divisor = alpha[31:0];

  // WEIGHTS
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      weight_write <= '0;
    end else begin
      weight_write <= '0;
      if (result_final && result_tag.op == OP_WEIGHT)
        weight_write[job_band] <= 1'b1;
    end
  end

  logic weight_clock;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (!rst_n || (result_final && result_tag.op == OP_WEIGHT)),
    .test_enable (1'b0),
    .gated_clk   (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    if (!rst_n) begin
      weight_term <= '0;
      weight_data <= '0;
    end else begin
      weight_term <= result_tag.row;
      weight_data[23:0] <= clip_24(26'(signed'(w_word[23:0])) + 26'(result_re));
      weight_data[47:24] <= clip_24(26'(signed'(w_word[47:24])) + 26'(result_im));
    end
  end

  // P WRITE-BACK
  // Step 9 takes P_ij from the register beside the result, subtracts, applies 1/lambda as
  // one shift and add, and holds the entry for two writes: P_ij, then conj(P_ij) to P_ji.
  localparam logic [1:0] WRITE_INIT = 2'd0;
  localparam logic [1:0] WRITE_ENTRY = 2'd1;
  localparam logic [1:0] WRITE_MIRROR = 2'd2;

  logic [63:0]        p_held;
  logic signed [33:0] q_re;
  logic signed [33:0] q_im;
  logic signed [34:0] scaled_re;
  logic signed [34:0] scaled_im;
  logic [31:0]        entry_re;
  logic [31:0]        entry_im;
  logic               entry_clock;
  logic [1:0]         write_kind;
  logic               write_diagonal;
  logic               entry_diagonal;

  always_ff @(posedge clk) begin
    p_held <= p_word;
  end

  always_comb begin
    q_re = 34'(signed'(p_held[31:0])) - 34'(result_re);
    q_im = 34'(signed'(p_held[63:32])) - 34'(result_im);
    scaled_re = 35'(q_re);
    scaled_im = 35'(q_im);
    if (!job_bound) begin
      scaled_re = 35'(q_re) + 35'(q_re >>> job_m_re);
      scaled_im = 35'(q_im) + 35'(q_im >>> job_m_im);
    end
  end

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (result_final && result_tag.op == OP_MATRIX),
    .test_enable (1'b0),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_re <= clip_32(scaled_re);
    entry_im <= (result_tag.row == result_tag.column) ? 32'd0 : clip_32(scaled_im);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      p_write_enable <= '0;
      write_kind <= WRITE_INIT;
      write_diagonal <= 1'b0;
      entry_diagonal <= 1'b0;
    end else begin
      p_write_enable <= '0;
      entry_diagonal <= 1'b0;
      if (state == STATE_INIT) begin
        p_write_enable[job_band] <= 1'b1;
        p_write_address <= issue_count;
        write_kind <= WRITE_INIT;
        write_diagonal <= (issue_count[5:3] == issue_count[2:0]);
      end else if (result_final && result_tag.op == OP_MATRIX) begin
        p_write_enable[job_band] <= 1'b1;
        p_write_address <= {result_tag.row, result_tag.column};
        write_kind <= WRITE_ENTRY;
        write_diagonal <= (result_tag.row == result_tag.column);
        entry_diagonal <= (result_tag.row == result_tag.column);
      end else if (p_write_enable[job_band] && write_kind == WRITE_ENTRY && !write_diagonal) begin
        p_write_enable[job_band] <= 1'b1;
        p_write_address <= {p_write_address[2:0], p_write_address[5:3]};
        write_kind <= WRITE_MIRROR;
        write_diagonal <= 1'b0;
      end
    end
  end

  always_comb begin
    case (write_kind)
      WRITE_INIT:   p_write_data = write_diagonal ? {32'd0, job_delta} : 64'd0;
      WRITE_ENTRY:  p_write_data = {entry_im, entry_re};
      default:      p_write_data = {clip_32(-35'(signed'(entry_im))), entry_re};
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE)
      largest_diagonal <= 32'h8000_0000;
    else if (entry_diagonal && signed'(entry_re) > signed'(largest_diagonal))
      largest_diagonal <= entry_re;
  end

  assign drained = !tags_busy && !(|p_write_enable);

endmodule
