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
  output logic [15:0]                       job_k,
  output logic [31:0]                       update_power,
  output logic [31:0]                       update_diagonal,
  output logic [48:0]                       probe_corr_re,
  output logic [48:0]                       probe_corr_im,
  output logic [48:0]                       probe_power,

  // NEIGHBOURS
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
  input  logic [NUM_BANDS-1:0][63:0]        p_read_data,      // registered beside each macro
  output logic [NUM_BANDS-1:0]              p_write_enable,
  output logic [5:0]                        p_write_address,
  output logic [63:0]                       p_write_data,

  // MULTIPLY-ACCUMULATE AND DIVIDER
  output logic                              mac_flush,
  output logic                              mac_valid,
  output logic [31:0]                       mac_a_re,
  output logic [31:0]                       mac_a_im,
  output logic [31:0]                       mac_b_re,
  output logic [31:0]                       mac_b_im,
  output logic [1:0]                        mac_form,
  output logic                              mac_accumulate,
  output logic                              mac_first,
  output logic                              mac_scale,
  output logic [2:0]                        mac_round_shift,
  output logic [1:0]                        mac_round_width,
  input  logic [64:0]                       mac_product_re,
  input  logic [64:0]                       mac_product_im,
  input  logic [32:0]                       mac_result_re,
  input  logic [32:0]                       mac_result_im,
  output logic                              divider_start,
  output logic [31:0]                       divider_divisor,
  input  logic                              divider_done,
  input  logic [30:0]                       divider_quotient
);

  localparam int BAND_BITS = (NUM_BANDS > 1) ? $clog2(NUM_BANDS) : 1;
  localparam int DEPTH = 11;                 // issue to the P write

  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_INIT = 4'd1;
  localparam logic [3:0] STATE_FETCH = 4'd2;
  localparam logic [3:0] STATE_PRODUCT = 4'd3;
  localparam logic [3:0] STATE_ALPHA = 4'd4;
  localparam logic [3:0] STATE_ERROR = 4'd5;
  localparam logic [3:0] STATE_RECIPROCAL = 4'd6;
  localparam logic [3:0] STATE_GAIN = 4'd7;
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

  typedef struct packed {
    logic       valid;
    logic [3:0] op;
    logic [2:0] row;
    logic [2:0] column;
    logic       last;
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

  function automatic logic [31:0] extend_16(logic [15:0] value);
    return 32'(signed'(value));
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
  logic [15:0]           job_c_re;
  logic [15:0]           job_c_im;
  logic [16:0]           job_lambda;
  logic [3:0]            job_m;
  logic                  job_bound;
  logic [31:0]           job_delta;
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

  // FETCH
  logic [3:0]            fetch_count;
  logic                  ring_ok;
  logic [23:0]           yr_re;
  logic [23:0]           yr_im;
  logic [15:0]           e_tag;
  logic [23:0]           e_re;
  logic [23:0]           e_im;
  logic                  basis_valid;
  logic [15:0]           u_re [8];
  logic [15:0]           u_im [8];
  logic                  pair_ok;

  assign pair_ok = ring_ok && (e_tag == job_k);

  // ISSUE
  logic [5:0]            issue_count;
  logic                  issue_valid;
  tag_t                  issue;
  tag_t                  tags [DEPTH];
  logic [2:0]            matrix_row;
  logic [2:0]            matrix_column;
  logic                  matrix_done;
  logic                  matrix_hold;            // second write of an off-diagonal entry
  logic [2:0]            weight_row;
  logic                  weight_done;
  logic                  power_issued;
  logic                  divider_started;
  logic                  tags_busy;
  logic                  mirror_valid;

  // RESULTS
  logic [7:0]            pi_valid;
  logic [31:0]           pi_re [8];
  logic [31:0]           pi_im [8];
  logic [7:0]            k_valid;
  logic [31:0]           k_re [8];
  logic [31:0]           k_im [8];
  logic [23:0]           ec_re;
  logic [23:0]           ec_im;
  logic                  ea_valid;
  logic [23:0]           ea_re;
  logic [23:0]           ea_im;
  logic                  alpha_valid;
  logic signed [33:0]    alpha;
  logic                  r_valid;
  logic [31:0]           power;
  logic [31:0]           largest_diagonal;

  always_comb begin
    tags_busy = 1'b0;
    for (int n = 0; n < DEPTH; n++)
      tags_busy = tags_busy || tags[n].valid;
  end

  assign drained = !tags_busy && !mirror_valid && !(|p_write_enable);
  assign skip = (state == STATE_RECIPROCAL) && alpha_valid && (alpha <= 0);
  assign flush = abort || skip;

  // ISSUE CHOICE
  always_comb begin
    issue = '0;
    case (state)
      STATE_PRODUCT: begin
        issue = '{1'b1, OP_PRODUCT, issue_count[5:3], issue_count[2:0], issue_count[2:0] == 3'd7};
      end
      STATE_ALPHA: begin
        if (pi_valid[issue_count[2:0]])
          issue = '{1'b1, OP_ALPHA, issue_count[2:0], 3'd0, issue_count[2:0] == 3'd7};
      end
      STATE_ERROR: begin
        if (issue_count[3:0] == 4'd0)
          issue = '{1'b1, OP_CORRECTION, 3'd0, 3'd0, 1'b0};
        else
          issue = '{1'b1, OP_CURRENT, 3'(issue_count - 6'd1), 3'd0, issue_count[3:0] == 4'd8};
      end
      STATE_RECIPROCAL: begin
        if (ea_valid && !power_issued && !skip)
          issue = '{1'b1, OP_POWER, 3'd0, 3'd0, 1'b0};
      end
      STATE_GAIN: begin
        issue = '{1'b1, OP_GAIN, issue_count[2:0], 3'd0, 1'b0};
      end
      STATE_WRITE_BACK: begin
        if (!matrix_done && !matrix_hold && k_valid[matrix_row])
          issue = '{1'b1, OP_MATRIX, matrix_row, matrix_column, 1'b0};
        else if (!weight_done && k_valid[weight_row])
          issue = '{1'b1, OP_WEIGHT, weight_row, 3'd0, 1'b0};
      end
      STATE_PROBE: begin
        if (issue_count[0] == 1'b0)
          issue = '{1'b1, OP_PROBE_CORR, 3'd0, 3'd0, 1'b0};
        else
          issue = '{1'b1, OP_PROBE_POWER, 3'd0, 3'd0, 1'b0};
      end
      default: issue = '0;
    endcase
  end

  assign issue_valid = issue.valid && !flush;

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
      matrix_row <= '0;
      matrix_column <= '0;
      matrix_done <= 1'b0;
      matrix_hold <= 1'b0;
      weight_row <= '0;
      weight_done <= 1'b0;
      power_issued <= 1'b0;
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
            matrix_row <= '0;
            matrix_column <= '0;
            matrix_done <= 1'b0;
            matrix_hold <= 1'b0;
            weight_row <= '0;
            weight_done <= 1'b0;
            power_issued <= 1'b0;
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

        STATE_FETCH: begin
          fetch_count <= fetch_count + 4'd1;
          if (fetch_count == 4'd3 && !pair_ok) begin
            state <= STATE_IDLE;
            idle_wait <= '0;
          end else if (fetch_count >= 4'd3 && job_kind == JOB_PROBE) begin
            state <= STATE_PROBE;
          end else if (fetch_count >= 4'd3 && basis_valid) begin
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
          if (issue.valid) begin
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
          if (issue.valid)
            power_issued <= 1'b1;
          if (r_valid && power_issued)
            state <= STATE_GAIN;
        end

        STATE_GAIN: begin
          issue_count <= issue_count + 6'd1;
          if (issue_count[2:0] == 3'd7) begin
            issue_count <= '0;
            state <= STATE_WRITE_BACK;
          end
        end

        STATE_WRITE_BACK: begin
          matrix_hold <= 1'b0;
          if (issue.valid && issue.op == OP_MATRIX) begin
            matrix_hold <= (matrix_row != matrix_column);
            if (matrix_column == 3'd7) begin
              matrix_done <= (matrix_row == 3'd7);
              matrix_row <= matrix_row + 3'd1;
              matrix_column <= matrix_row + 3'd1;
            end else begin
              matrix_column <= matrix_column + 3'd1;
            end
          end
          if (issue.valid && issue.op == OP_WEIGHT) begin
            weight_row <= weight_row + 3'd1;
            weight_done <= (weight_row == 3'd7);
          end
          if (matrix_done && weight_done)
            state <= STATE_DRAIN;
        end

        STATE_PROBE: begin
          issue_count <= issue_count + 6'd1;
          if (issue_count[0] == 1'b1)
            state <= STATE_DRAIN;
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

  // JOB WORDS
  always_ff @(posedge clk) begin
    if (start_job) begin
      job_k <= candidate_k[chosen_band];
      job_c_re <= band_config[chosen_band].loop_corr_i;
      job_c_im <= band_config[chosen_band].loop_corr_q;
      job_lambda <= lambda_of(band_config[chosen_band].lambda_shift);
      job_m <= band_config[chosen_band].lambda_shift;
      job_bound <= over_bound[chosen_band];
      job_delta <= band_config[chosen_band].delta;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_address <= '0;
      error_read_address <= '0;
      ring_index <= '0;
    end else if (start_fetch) begin
      history_address <= candidate_j[chosen_band][7:0];
      error_read_address <= candidate_k[chosen_band][6:0];
      ring_index <= candidate_j[chosen_band];
    end
  end

  // PAIR WORDS
  always_ff @(posedge clk) begin
    if (state == STATE_FETCH && fetch_count == 4'd1) begin
      ring_ok <= ring_hit[job_band];
      yr_re <= ring_data[job_band][23:0];
      yr_im <= ring_data[job_band][47:24];
    end
    if (state == STATE_FETCH && fetch_count == 4'd2) begin
      e_tag <= error_read_data[job_band][63:48];
      e_im <= error_read_data[job_band][47:24];
      e_re <= error_read_data[job_band][23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      basis_valid <= 1'b0;
    else if (state == STATE_IDLE)
      basis_valid <= 1'b0;
    else if (state == STATE_FETCH && history_valid[job_band])
      basis_valid <= 1'b1;
  end

  // The basis loads once per update, behind its own clock gate.
  logic basis_load;
  logic basis_clock;

  assign basis_load = (state == STATE_FETCH) && history_valid[job_band];

  clock_gate u_basis_gate (
    .clk         (clk),
    .enable      (basis_load),
    .test_enable (1'b0),
    .gated_clk   (basis_clock)
  );

  for (genvar t = 0; t < TERMS; t++) begin : gen_basis
    always_ff @(posedge basis_clock) begin
      u_re[t] <= history_data[job_band][32*t +: 16];
      u_im[t] <= history_data[job_band][32*t + 16 +: 16];
    end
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
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int n = 0; n < DEPTH; n++)
        tags[n] <= '0;
    end else begin
      tags[0] <= issue_valid ? issue : '0;
      for (int n = 1; n < DEPTH; n++)
        tags[n] <= tags[n-1];
    end
  end

  // MEMORY READS
  // A P read for step 4 leaves with the issue; one for step 9 leaves so that the word
  // meets the rounded product. A weight is asked for one cycle before it is needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_read_enable <= '0;
      p_read_address <= '0;
      weight_read_term <= '0;
    end else begin
      p_read_enable <= '0;
      if (issue_valid && issue.op == OP_PRODUCT) begin
        p_read_enable[job_band] <= 1'b1;
        p_read_address <= {issue.row, issue.column};
      end else if (tags[6].valid && tags[6].op == OP_MATRIX) begin
        p_read_enable[job_band] <= 1'b1;
        p_read_address <= {tags[6].row, tags[6].column};
      end
      if (tags[7].valid && tags[7].op == OP_WEIGHT)
        weight_read_term <= tags[7].row;
      else if (tags[0].valid && tags[0].op == OP_CURRENT)
        weight_read_term <= tags[0].row;
    end
  end

  // OPERANDS
  logic [63:0] p_word;
  logic [47:0] w_word;
  tag_t        operand_tag;

  assign p_word = p_read_data[job_band];
  assign w_word = weight_read_data[job_band];
  assign operand_tag = tags[2];

  always_comb begin
    mac_a_re = '0;
    mac_a_im = '0;
    mac_b_re = '0;
    mac_b_im = '0;
    mac_form = FORM_CONJ_B;
    mac_accumulate = 1'b0;
    mac_first = 1'b0;
    mac_scale = 1'b0;
    mac_round_shift = 3'd2;
    mac_round_width = 2'd2;
    case (operand_tag.op)
      OP_PRODUCT: begin
        mac_a_re = p_word[31:0];
        mac_a_im = p_word[63:32];
        mac_b_re = extend_16(u_re[operand_tag.column]);
        mac_b_im = extend_16(u_im[operand_tag.column]);
        mac_form = FORM_PLAIN;
        mac_accumulate = 1'b1;
        mac_first = (operand_tag.column == 3'd0);
        mac_scale = 1'b1;
        mac_round_shift = 3'd0;
      end
      OP_ALPHA: begin
        mac_a_re = extend_16(u_re[operand_tag.row]);
        mac_a_im = extend_16(u_im[operand_tag.row]);
        mac_b_re = pi_re[operand_tag.row];
        mac_b_im = pi_im[operand_tag.row];
        mac_form = FORM_CONJ_A;
        mac_accumulate = 1'b1;
        mac_first = (operand_tag.row == 3'd0);
        mac_scale = 1'b1;
        mac_round_shift = 3'd0;
      end
      OP_CORRECTION: begin
        mac_a_re = extend_16(job_c_re);
        mac_a_im = extend_16(job_c_im);
        mac_b_re = extend_24(e_re);
        mac_b_im = extend_24(e_im);
        mac_form = FORM_PLAIN;
        mac_round_shift = 3'd1;
        mac_round_width = 2'd0;
      end
      OP_CURRENT: begin
        mac_a_re = extend_24(w_word[23:0]);
        mac_a_im = extend_24(w_word[47:24]);
        mac_b_re = extend_16(u_re[operand_tag.row]);
        mac_b_im = extend_16(u_im[operand_tag.row]);
        mac_form = FORM_CONJ_A;
        mac_accumulate = 1'b1;
        mac_first = (operand_tag.row == 3'd0);
        mac_round_shift = 3'd1;
        mac_round_width = 2'd0;
      end
      OP_POWER: begin
        mac_a_re = extend_24(ea_re);
        mac_a_im = extend_24(ea_im);
        mac_b_re = extend_24(ea_re);
        mac_b_im = extend_24(ea_im);
      end
      OP_GAIN: begin
        mac_a_re = {1'b0, divider_quotient};
        mac_b_re = pi_re[operand_tag.row];
        mac_b_im = pi_im[operand_tag.row];
        mac_form = FORM_PLAIN;
        mac_round_shift = 3'd4;
      end
      OP_WEIGHT: begin
        mac_a_re = k_re[operand_tag.row];
        mac_a_im = k_im[operand_tag.row];
        mac_b_re = extend_24(ea_re);
        mac_b_im = extend_24(ea_im);
        mac_round_shift = 3'd3;
        mac_round_width = 2'd1;
      end
      OP_MATRIX: begin
        mac_a_re = k_re[operand_tag.row];
        mac_a_im = k_im[operand_tag.row];
        mac_b_re = pi_re[operand_tag.column];
        mac_b_im = pi_im[operand_tag.column];
        mac_round_width = 2'd3;
      end
      OP_PROBE_CORR: begin
        mac_a_re = extend_24(e_re);
        mac_a_im = extend_24(e_im);
        mac_b_re = extend_24(yr_re);
        mac_b_im = extend_24(yr_im);
      end
      default: begin
        mac_a_re = extend_24(yr_re);
        mac_a_im = extend_24(yr_im);
        mac_b_re = extend_24(yr_re);
        mac_b_im = extend_24(yr_im);
      end
    endcase
  end

  assign mac_valid = operand_tag.valid;
  assign mac_flush = flush;

  // PROBE SUMS
  always_comb begin
    probe_corr_add = '0;
    probe_power_add = '0;
    if (tags[7].valid && tags[7].op == OP_PROBE_CORR)
      probe_corr_add[job_band] = 1'b1;
    if (tags[7].valid && tags[7].op == OP_PROBE_POWER)
      probe_power_add[job_band] = 1'b1;
  end

  assign probe_corr_re = mac_product_re[48:0];
  assign probe_corr_im = mac_product_im[48:0];
  assign probe_power = mac_product_re[48:0];

  // WRITE-BACK
  tag_t               result_tag;
  logic signed [32:0] result_re;
  logic signed [32:0] result_im;

  assign result_tag = tags[9];
  assign result_re = signed'(mac_result_re);
  assign result_im = signed'(mac_result_im);

  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_IDLE) begin
      pi_valid <= '0;
      k_valid <= '0;
      ea_valid <= 1'b0;
      alpha_valid <= 1'b0;
    end else if (result_tag.valid) begin
      if (result_tag.op == OP_PRODUCT && result_tag.last)
        pi_valid[result_tag.row] <= 1'b1;
      if (result_tag.op == OP_GAIN)
        k_valid[result_tag.row] <= 1'b1;
      if (result_tag.op == OP_CURRENT && result_tag.last)
        ea_valid <= 1'b1;
      if (result_tag.op == OP_ALPHA && result_tag.last)
        alpha_valid <= 1'b1;
    end
  end

  // Each entry of pi and k loads once per update, behind its own clock gate.
  for (genvar i = 0; i < TERMS; i++) begin : gen_vectors
    logic pi_load;
    logic k_load;
    logic pi_clock;
    logic k_clock;

    assign pi_load = result_tag.valid && result_tag.op == OP_PRODUCT && result_tag.last && result_tag.row == 3'(i);
    assign k_load = result_tag.valid && result_tag.op == OP_GAIN && result_tag.row == 3'(i);

    clock_gate u_pi_gate (
      .clk         (clk),
      .enable      (pi_load),
      .test_enable (1'b0),
      .gated_clk   (pi_clock)
    );

    clock_gate u_k_gate (
      .clk         (clk),
      .enable      (k_load),
      .test_enable (1'b0),
      .gated_clk   (k_clock)
    );

    always_ff @(posedge pi_clock) begin
      pi_re[i] <= result_re[31:0];
      pi_im[i] <= result_im[31:0];
    end

    always_ff @(posedge k_clock) begin
      k_re[i] <= result_re[31:0];
      k_im[i] <= result_im[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (result_tag.valid && result_tag.op == OP_CORRECTION) begin
      ec_re <= result_re[23:0];
      ec_im <= result_im[23:0];
    end
    if (result_tag.valid && result_tag.op == OP_CURRENT && result_tag.last) begin
      ea_re <= clip_24(26'(signed'(ec_re)) + 26'(signed'(yr_re)) - 26'(result_re));
      ea_im <= clip_24(26'(signed'(ec_im)) + 26'(signed'(yr_im)) - 26'(result_im));
    end
    if (result_tag.valid && result_tag.op == OP_ALPHA && result_tag.last)
      alpha <= 34'(signed'({1'b0, job_lambda})) + 34'(result_re);
    if (result_tag.valid && result_tag.op == OP_POWER)
      power <= result_re[31:0];
  end

  // RECIPROCAL
  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_IDLE) begin
      divider_started <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      if (divider_start)
        divider_started <= 1'b1;
      if (divider_done && divider_started)
        r_valid <= 1'b1;
    end
  end

  assign divider_start = alpha_valid && !divider_started && (alpha > 0) && !flush && (state != STATE_IDLE);
  assign divider_divisor = alpha[31:0];

  // WEIGHTS
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      weight_write <= '0;
    end else begin
      weight_write <= '0;
      if (result_tag.valid && result_tag.op == OP_WEIGHT)
        weight_write[job_band] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_term <= '0;
      weight_data <= '0;
    end else if (result_tag.valid && result_tag.op == OP_WEIGHT) begin
      weight_term <= result_tag.row;
      weight_data[23:0] <= clip_24(26'(signed'(w_word[23:0])) + 26'(result_re));
      weight_data[47:24] <= clip_24(26'(signed'(w_word[47:24])) + 26'(result_im));
    end
  end

  // P WRITE-BACK
  // Step 9 subtracts in the write-back stage, applies 1/lambda as one shift and add in the
  // next, writes P_ij, and writes conj(P_ij) to P_ji one cycle later.
  logic signed [33:0] q_re;
  logic signed [33:0] q_im;
  logic signed [34:0] scaled_re;
  logic signed [34:0] scaled_im;
  logic [31:0]        entry_re;
  logic [31:0]        entry_im;
  logic [5:0]         mirror_address;
  logic [31:0]        mirror_re;
  logic [31:0]        mirror_im;
  tag_t               scale_tag;

  assign scale_tag = tags[10];

  always_ff @(posedge clk) begin
    if (result_tag.valid && result_tag.op == OP_MATRIX) begin
      q_re <= 34'(signed'(p_word[31:0])) - 34'(result_re);
      q_im <= 34'(signed'(p_word[63:32])) - 34'(result_im);
    end
  end

  always_comb begin
    scaled_re = 35'(q_re);
    scaled_im = 35'(q_im);
    if (!job_bound) begin
      scaled_re = 35'(q_re) + 35'(q_re >>> job_m);
      scaled_im = 35'(q_im) + 35'(q_im >>> job_m);
    end
    entry_re = clip_32(scaled_re);
    entry_im = (scale_tag.row == scale_tag.column) ? 32'd0 : clip_32(scaled_im);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      p_write_enable <= '0;
      mirror_valid <= 1'b0;
    end else begin
      p_write_enable <= '0;
      mirror_valid <= 1'b0;
      if (state == STATE_INIT) begin
        p_write_enable[job_band] <= 1'b1;
      end else if (scale_tag.valid && scale_tag.op == OP_MATRIX) begin
        p_write_enable[job_band] <= 1'b1;
        mirror_valid <= (scale_tag.row != scale_tag.column);
      end else if (mirror_valid) begin
        p_write_enable[job_band] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_INIT) begin
      p_write_address <= issue_count;
      p_write_data <= (issue_count[5:3] == issue_count[2:0]) ? {32'd0, job_delta} : 64'd0;
    end else if (scale_tag.valid && scale_tag.op == OP_MATRIX) begin
      p_write_address <= {scale_tag.row, scale_tag.column};
      p_write_data <= {entry_im, entry_re};
      mirror_address <= {scale_tag.column, scale_tag.row};
      mirror_re <= entry_re;
      mirror_im <= entry_im;
    end else if (mirror_valid) begin
      p_write_address <= mirror_address;
      p_write_data <= {clip_32(-35'(signed'(mirror_im))), mirror_re};
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE)
      largest_diagonal <= 32'h8000_0000;
    else if (scale_tag.valid && scale_tag.op == OP_MATRIX && scale_tag.row == scale_tag.column
             && signed'(entry_re) > signed'(largest_diagonal))
      largest_diagonal <= entry_re;
  end

endmodule
