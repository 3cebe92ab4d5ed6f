// Pair selection, holds and status of one band of the RLS engine.
module rls_band_control
  import albacore_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  band_config_t band_config,
  input  logic         frame_start,
  input  logic [15:0]  sample_index,
  input  logic         obs_acknowledged,
  input  logic [7:0]   error_count_gray,

  input  logic         pair_used,          // from the sequencer, for the job's pair
  input  logic         pair_failed,
  input  logic [15:0]  job_j,
  input  logic [15:0]  job_k,
  input  logic         init_done,
  input  logic         update_done,
  input  logic [31:0]  update_power,
  input  logic [31:0]  update_diagonal,    // largest diagonal real part written
  input  logic         probe_corr_add,
  input  logic [48:0]  probe_corr_re,
  input  logic [48:0]  probe_corr_im,
  input  logic         probe_power_add,
  input  logic [48:0]  probe_power,
  input  logic         weight_commit,
  input  logic         weight_swapped,

  output logic         update_ready,
  output logic         probe_ready,
  output logic         init_ready,
  output logic [15:0]  candidate_j,
  output logic [15:0]  candidate_k,
  output logic         over_bound,         // largest diagonal above BAND_P_BOUND
  output band_status_t band_status
);

  localparam int PROBE_PAIRS = 64;
  localparam int PROBE_WIDTH = 55;

  function automatic logic [7:0] gray_to_binary(logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  function automatic logic [31:0] probe_status(logic signed [PROBE_WIDTH-1:0] sum);
    logic signed [PROBE_WIDTH-17:0] shifted;
    shifted = sum[PROBE_WIDTH-1:16];
    if (shifted > 39'sh00_7FFF_FFFF)
      return 32'h7FFF_FFFF;
    else if (shifted < -39'sh00_8000_0000)
      return 32'h8000_0000;
    else
      return shifted[31:0];
  endfunction

  // FRAME
  logic        frame_started;
  logic        frame_old;                  // index has passed every settling bound
  logic        basis_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
      frame_old <= 1'b0;
    end else if (frame_start) begin
      frame_started <= 1'b1;
      frame_old <= 1'b0;
    end else if (sample_index[15:9] != '0) begin
      frame_old <= 1'b1;
    end
  end

  assign basis_settled = frame_old || (sample_index >= 16'(band_config.loop_delay) + 16'd10);

  // CANDIDATE PAIR
  // The newest basis index j = 0 mod 8 with j + D at least two samples behind the running
  // index. Its ring entry may not hold yr[j] yet, and the pair then fails the ring check.
  logic [15:0] newest_basis;
  logic [15:0] next_candidate_j;
  logic [15:0] next_candidate_k;
  logic        candidate_changing;

  assign newest_basis = sample_index - 16'd2 - 16'(band_config.loop_delay);
  assign next_candidate_j = {newest_basis[15:3], 3'b000};
  assign next_candidate_k = next_candidate_j + 16'(band_config.loop_delay);
  assign candidate_changing = (next_candidate_j != candidate_j) || (next_candidate_k != candidate_k);

  always_ff @(posedge clk) begin
    candidate_j <= next_candidate_j;
    candidate_k <= next_candidate_k;
  end

  // ERROR ENTRIES SINCE THE ACKNOWLEDGE
  // Only a step of one is a new entry. Any other change of the count means that the obs
  // side was reset, so the entries before it no longer count and a realignment will follow.
  logic [7:0]  count_synchronized;
  logic [7:0]  count;
  logic [7:0]  count_before;
  logic [7:0]  count_step;
  logic        awaiting_acknowledge;
  logic [6:0]  entries;
  logic        new_entry;
  logic        settled;

  sync_cell #(
    .WIDTH (8)
  ) u_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (error_count_gray),
    .q     (count_synchronized)
  );

  assign count = gray_to_binary(count_synchronized);
  assign count_step = count - count_before;
  assign new_entry = (count_step == 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_before <= '0;
      awaiting_acknowledge <= 1'b1;
      entries <= '0;
    end else begin
      count_before <= count;
      if (frame_start) begin
        awaiting_acknowledge <= 1'b1;
        entries <= '0;
      end else if (obs_acknowledged) begin
        awaiting_acknowledge <= 1'b0;
        entries <= '0;
      end else if (count_step > 8'd1) begin
        awaiting_acknowledge <= 1'b1;
        entries <= '0;
      end else if (new_entry && !awaiting_acknowledge && entries != '1) begin
        entries <= entries + 7'd1;
      end
    end
  end

  assign settled = !awaiting_acknowledge && (9'(entries) >= 9'(band_config.loop_delay) + 9'd8);

  // USED AND FAILED PAIRS
  // Only a j above the last used one is new, whatever the loop delay was then. Indices
  // compare modulo 2^16, so the used j is dropped once the candidate is 2^14 past it.
  // A pair whose error entry or ring entry did not carry its index is tried again once
  // another entry arrives.
  logic        used_valid;
  logic [15:0] used_j;
  logic [15:0] used_distance;
  logic        used_passed;
  logic        failed_valid;
  logic [15:0] failed_k;
  logic        pair_new;

  assign used_distance = candidate_j - used_j;
  assign used_passed = (used_distance != '0) && !used_distance[15];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_valid <= 1'b0;
      failed_valid <= 1'b0;
    end else begin
      if (frame_start)
        used_valid <= 1'b0;
      else if (pair_used)
        used_valid <= 1'b1;
      else if (used_distance[15:14] == 2'b01)
        used_valid <= 1'b0;
      if (frame_start || obs_acknowledged || new_entry)
        failed_valid <= 1'b0;
      else if (pair_failed)
        failed_valid <= 1'b1;
    end
  end

  logic        used_clock;
  logic        failed_clock;

  clock_gate u_used_gate (
    .clk         (clk),
    .enable      (pair_used),
    .test_enable (1'b0),
    .gated_clk   (used_clock)
  );

  clock_gate u_failed_gate (
    .clk         (clk),
    .enable      (pair_failed),
    .test_enable (1'b0),
    .gated_clk   (failed_clock)
  );

  always_ff @(posedge used_clock) begin
    used_j <= job_j;
  end

  always_ff @(posedge failed_clock) begin
    failed_k <= job_k;
  end

  assign pair_new = (!used_valid || used_passed) && !(failed_valid && candidate_k == failed_k);

  // P AND WEIGHT BANK STATE
  logic        rls_enable_before;
  logic        init_pending;
  logic        swap_pending;
  logic [31:0] largest_diagonal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rls_enable_before <= 1'b0;
      init_pending <= 1'b1;
      swap_pending <= 1'b0;
    end else begin
      rls_enable_before <= band_config.rls_enable;
      if (frame_start || (band_config.rls_enable && !rls_enable_before))
        init_pending <= 1'b1;
      else if (init_done)
        init_pending <= 1'b0;
      if (frame_start || weight_swapped)
        swap_pending <= 1'b0;
      else if (weight_commit)
        swap_pending <= 1'b1;
    end
  end

  logic        largest_clock;

  clock_gate u_largest_gate (
    .clk         (clk),
    .enable      (!rst_n || init_done || update_done),
    .test_enable (1'b0),
    .gated_clk   (largest_clock)
  );

  always_ff @(posedge largest_clock) begin
    if (!rst_n)
      largest_diagonal <= '0;
    else if (init_done)
      largest_diagonal <= band_config.delta;
    else
      largest_diagonal <= update_diagonal;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      over_bound <= 1'b0;
    else
      over_bound <= signed'(largest_diagonal) > signed'(band_config.p_bound);
  end

  // HOLDS
  logic [2:0]  hold_reason;

  always_comb begin
    if (!band_config.rls_enable || !frame_started)
      hold_reason = 3'd1;
    else if (!band_config.loop_corr_valid)
      hold_reason = 3'd2;
    else if (!settled)
      hold_reason = 3'd3;
    else if (!basis_settled)
      hold_reason = 3'd4;
    else if (!pair_new)
      hold_reason = 3'd5;
    else
      hold_reason = 3'd0;
  end

  // PROBE
  // The sums load only on a probe product, a rising probe_enable or a reset, each group
  // behind its own clock gate.
  logic [6:0]                     probe_count;
  logic                           probe_enable_before;
  logic                           probe_start;
  logic signed [PROBE_WIDTH-1:0]  corr_re_sum;
  logic signed [PROBE_WIDTH-1:0]  corr_im_sum;
  logic signed [PROBE_WIDTH-1:0]  power_sum;
  logic                           corr_clock;
  logic                           power_clock;

  assign probe_start = band_config.probe_enable && !probe_enable_before;

  always_ff @(posedge clk) begin
    if (!rst_n)
      probe_enable_before <= 1'b0;
    else
      probe_enable_before <= band_config.probe_enable;
  end

  clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (!rst_n || probe_start || probe_corr_add),
    .test_enable (1'b0),
    .gated_clk   (corr_clock)
  );

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (!rst_n || probe_start || probe_power_add),
    .test_enable (1'b0),
    .gated_clk   (power_clock)
  );

  always_ff @(posedge corr_clock) begin
    if (!rst_n || probe_start) begin
      corr_re_sum <= '0;
      corr_im_sum <= '0;
    end else begin
      corr_re_sum <= corr_re_sum + PROBE_WIDTH'(signed'(probe_corr_re));
      corr_im_sum <= corr_im_sum + PROBE_WIDTH'(signed'(probe_corr_im));
    end
  end

  always_ff @(posedge power_clock) begin
    if (!rst_n || probe_start) begin
      power_sum <= '0;
      probe_count <= '0;
    end else begin
      power_sum <= power_sum + PROBE_WIDTH'(signed'(probe_power));
      probe_count <= probe_count + 7'd1;
    end
  end

  // READINESS
  // The sequencer takes the pair from the candidate register in the cycle that it sees a
  // ready flag. Both flags therefore stay low while the register loads another pair, so
  // that a flag always belongs to the pair beside it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_ready <= 1'b0;
      probe_ready <= 1'b0;
      init_ready <= 1'b0;
    end else begin
      update_ready <= (hold_reason == 3'd0) && rls_enable_before && !band_config.probe_enable && !init_pending
                      && !swap_pending && !frame_start && !candidate_changing;
      probe_ready <= band_config.probe_enable && probe_enable_before && (probe_count < 7'(PROBE_PAIRS))
                     && frame_started && settled && basis_settled && pair_new && !frame_start
                     && !candidate_changing;
      init_ready <= init_pending && band_config.rls_enable;
    end
  end

  // STATUS
  logic        holding;
  logic [2:0]  reason;
  logic [31:0] update_count;
  logic [31:0] error_power;

  logic        count_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b1;
      reason <= 3'd1;
    end else begin
      holding <= (hold_reason != 3'd0);
      reason <= hold_reason;
    end
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!rst_n || update_done),
    .test_enable (1'b0),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n) begin
      update_count <= '0;
      error_power <= '0;
    end else begin
      update_count <= update_count + 32'd1;
      error_power <= update_power;
    end
  end

  assign band_status = '{
    holding:      holding,
    hold_reason:  reason,
    update_count: update_count,
    error_power:  error_power,
    probe_corr_i: probe_status(corr_re_sum),
    probe_corr_q: probe_status(corr_im_sum),
    probe_power:  probe_status(power_sum)
  };

endmodule
