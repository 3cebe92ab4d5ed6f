// RLS engine that learns the cancellation weights of every band, round robin.
module rls_engine
  import albacore_pkg::*;
#(
  parameter int NUM_BANDS = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          frame_start,
  input  logic [15:0]                   sample_index,
  input  logic                          obs_acknowledged,
  input  band_config_t [NUM_BANDS-1:0]  band_config,
  output band_status_t [NUM_BANDS-1:0]  band_status,
  output logic [NUM_BANDS-1:0]          history_request,
  output logic [7:0]                    history_address,
  input  logic [NUM_BANDS-1:0]          history_valid,
  input  logic [NUM_BANDS-1:0][255:0]   history_data,
  output logic [NUM_BANDS-1:0]          error_read_enable,
  output logic [6:0]                    error_read_address,
  input  logic [NUM_BANDS-1:0][63:0]    error_read_data,
  input  logic [NUM_BANDS-1:0][7:0]     error_count_gray,
  output logic [15:0]                   ring_index,
  input  logic [NUM_BANDS-1:0][47:0]    ring_data,
  input  logic [NUM_BANDS-1:0]          ring_hit,
  output logic [2:0]                    weight_read_term,
  input  logic [NUM_BANDS-1:0][47:0]    weight_read_data,
  output logic [NUM_BANDS-1:0]          weight_write,
  output logic [2:0]                    weight_term,
  output logic [47:0]                   weight_data,
  output logic [NUM_BANDS-1:0]          weight_commit,
  input  logic [NUM_BANDS-1:0]          weight_swapped
);

  // FRAME INPUTS
  logic        frame_start_held;
  logic [15:0] sample_index_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start_held <= 1'b0;
      sample_index_held <= '0;
    end else begin
      frame_start_held <= frame_start;
      sample_index_held <= sample_index;
    end
  end

  // BAND CONTROL
  logic [NUM_BANDS-1:0]         update_ready;
  logic [NUM_BANDS-1:0]         probe_ready;
  logic [NUM_BANDS-1:0]         init_ready;
  logic [NUM_BANDS-1:0]         over_bound;
  logic [NUM_BANDS-1:0][15:0]   candidate_j;
  logic [NUM_BANDS-1:0][15:0]   candidate_k;
  logic [NUM_BANDS-1:0]         pair_used;
  logic [NUM_BANDS-1:0]         pair_failed;
  logic [NUM_BANDS-1:0]         init_done;
  logic [NUM_BANDS-1:0]         update_done;
  logic [NUM_BANDS-1:0]         probe_corr_add;
  logic [NUM_BANDS-1:0]         probe_power_add;
  logic [15:0]                  job_j;
  logic [15:0]                  job_k;
  logic [31:0]                  update_power;
  logic [31:0]                  update_diagonal;
  logic [48:0]                  probe_corr_re;
  logic [48:0]                  probe_corr_im;
  logic [48:0]                  probe_power;

  for (genvar b = 0; b < NUM_BANDS; b++) begin : gen_band
    rls_band_control u_band_control (
      .clk              (clk),
      .rst_n            (rst_n),
      .band_config      (band_config[b]),
      .frame_start      (frame_start_held),
      .sample_index     (sample_index_held),
      .obs_acknowledged (obs_acknowledged),
      .error_count_gray (error_count_gray[b]),
      .pair_used        (pair_used[b]),
      .pair_failed      (pair_failed[b]),
      .job_j            (job_j),
      .job_k            (job_k),
      .init_done        (init_done[b]),
      .update_done      (update_done[b]),
      .update_power     (update_power),
      .update_diagonal  (update_diagonal),
      .probe_corr_add   (probe_corr_add[b]),
      .probe_corr_re    (probe_corr_re),
      .probe_corr_im    (probe_corr_im),
      .probe_power_add  (probe_power_add[b]),
      .probe_power      (probe_power),
      .weight_commit    (weight_commit[b]),
      .weight_swapped   (weight_swapped[b]),
      .update_ready     (update_ready[b]),
      .probe_ready      (probe_ready[b]),
      .init_ready       (init_ready[b]),
      .candidate_j      (candidate_j[b]),
      .candidate_k      (candidate_k[b]),
      .over_bound       (over_bound[b]),
      .band_status      (band_status[b])
    );
  end

  // CORRELATION MATRICES
  logic [NUM_BANDS-1:0]         p_read_enable;
  logic [5:0]                   p_read_address;
  logic [NUM_BANDS-1:0][63:0]   p_read_data;
  logic [NUM_BANDS-1:0]         p_write_enable;
  logic [5:0]                   p_write_address;
  logic [63:0]                  p_write_data;

  for (genvar b = 0; b < NUM_BANDS; b++) begin : gen_p
    rf2_64x64 u_p_matrix (
      .write_clk     (clk),
      .write_enable  (p_write_enable[b]),
      .write_address (p_write_address),
      .write_data    (p_write_data),
      .read_clk      (clk),
      .read_enable   (p_read_enable[b]),
      .read_address  (p_read_address),
      .read_data     (p_read_data[b])
    );
  end

  // MULTIPLY-ACCUMULATE
  logic [31:0] mac_a_re;
  logic [31:0] mac_a_im;
  logic [16:0] mac_b_re;
  logic [16:0] mac_b_im;
  logic [1:0]  mac_form;
  logic [1:0]  mac_pass;
  logic        mac_first;
  logic        mac_scale;
  logic [2:0]  mac_round_shift;
  logic [1:0]  mac_round_width;
  logic [48:0] mac_product_re;
  logic [48:0] mac_product_im;
  logic [32:0] mac_result_re;
  logic [32:0] mac_result_im;

  rls_mac u_mac (
    .clk         (clk),
    .a_re        (mac_a_re),
    .a_im        (mac_a_im),
    .b_re        (mac_b_re),
    .b_im        (mac_b_im),
    .form        (mac_form),
    .pass        (mac_pass),
    .first       (mac_first),
    .scale       (mac_scale),
    .round_shift (mac_round_shift),
    .round_width (mac_round_width),
    .product_re  (mac_product_re),
    .product_im  (mac_product_im),
    .result_re   (mac_result_re),
    .result_im   (mac_result_im)
  );

  // RECIPROCAL
  logic        divider_flush;
  logic        divider_start;
  logic [31:0] divider_divisor;
  logic        divider_ready;
  logic [30:0] divider_quotient;

  rls_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (divider_flush),
    .start    (divider_start),
    .divisor  (divider_divisor),
    .ready    (divider_ready),
    .quotient (divider_quotient)
  );

  // SEQUENCER
  rls_sequencer #(
    .NUM_BANDS (NUM_BANDS)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .frame_start        (frame_start_held),
    .band_config        (band_config),
    .update_ready       (update_ready),
    .probe_ready        (probe_ready),
    .init_ready         (init_ready),
    .over_bound         (over_bound),
    .candidate_j        (candidate_j),
    .candidate_k        (candidate_k),
    .pair_used          (pair_used),
    .pair_failed        (pair_failed),
    .init_done          (init_done),
    .update_done        (update_done),
    .probe_corr_add     (probe_corr_add),
    .probe_power_add    (probe_power_add),
    .job_j              (job_j),
    .job_k              (job_k),
    .update_power       (update_power),
    .update_diagonal    (update_diagonal),
    .probe_corr_re      (probe_corr_re),
    .probe_corr_im      (probe_corr_im),
    .probe_power        (probe_power),
    .history_request    (history_request),
    .history_address    (history_address),
    .history_valid      (history_valid),
    .history_data       (history_data),
    .error_read_enable  (error_read_enable),
    .error_read_address (error_read_address),
    .error_read_data    (error_read_data),
    .ring_index         (ring_index),
    .ring_data          (ring_data),
    .ring_hit           (ring_hit),
    .weight_read_term   (weight_read_term),
    .weight_read_data   (weight_read_data),
    .weight_write       (weight_write),
    .weight_term        (weight_term),
    .weight_data        (weight_data),
    .weight_commit      (weight_commit),
    .p_read_enable      (p_read_enable),
    .p_read_address     (p_read_address),
    .p_read_data        (p_read_data),
    .p_write_enable     (p_write_enable),
    .p_write_address    (p_write_address),
    .p_write_data       (p_write_data),
    .mac_a_re           (mac_a_re),
    .mac_a_im           (mac_a_im),
    .mac_b_re           (mac_b_re),
    .mac_b_im           (mac_b_im),
    .mac_form           (mac_form),
    .mac_pass           (mac_pass),
    .mac_first          (mac_first),
    .mac_scale          (mac_scale),
    .mac_round_shift    (mac_round_shift),
    .mac_round_width    (mac_round_width),
    .mac_product_re     (mac_product_re),
    .mac_product_im     (mac_product_im),
    .mac_result_re      (mac_result_re),
    .mac_result_im      (mac_result_im),
    .divider_flush      (divider_flush),
    .divider_start      (divider_start),
    .divider_divisor    (divider_divisor),
    .divider_ready      (divider_ready),
    .divider_quotient   (divider_quotient)
  );

endmodule
