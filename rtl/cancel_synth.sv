// Weighted anti-signal of one band, interpolated to the composite rate and mixed up to the band.
module cancel_synth
  import albacore_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_start,
  input  logic         basis_valid,
  input  logic [15:0]  basis_index,
  input  logic [255:0] basis,
  input  band_config_t band_config,
  output logic [31:0]  anti_signal,
  input  logic         apb_weight_write,
  input  logic [2:0]   apb_weight_term,
  input  logic [47:0]  apb_weight_data,
  input  logic         apb_weight_commit,
  input  logic [2:0]   weight_read_term,
  output logic [47:0]  weight_read_data,
  input  logic         rls_weight_write,
  input  logic [2:0]   rls_weight_term,
  input  logic [47:0]  rls_weight_data,
  input  logic         rls_weight_commit,
  input  logic [2:0]   rls_read_term,
  output logic [47:0]  rls_read_data,
  output logic         weight_swapped,
  input  logic [15:0]  ring_index,
  output logic [47:0]  ring_data,
  output logic         ring_hit
);

  // Cycles are counted from the cycle in which basis_valid is high. The
  // vector is read from the generator's register in cycles 16 to 23, which
  // ends before the next vector can start to move in (cycle 28), and the
  // comb output enters the interpolator in cycle 59.
  localparam logic [4:0] VECTOR_START = 5'd14;   // counter value in cycle 15
  localparam int INSERT_DELAY = 29;              // from ya in cycle 30
  localparam int RESTART_DELAY = 221;            // frame_start to the band NCO restart

  // FRAME STATE
  logic frame_running;
  logic first_armed;                             // the first vector of the new frame is still to come
  logic clear_armed;                             // and it clears the weights if the words changed

  // VECTOR SEQUENCE
  logic [4:0]  sequence_count;
  logic        sequence_active;
  logic        vector_start;
  logic        vector_clear;
  logic [15:0] vector_index;
  logic        vector_first;

  assign vector_start = sequence_active && (sequence_count == VECTOR_START);
  assign vector_first = first_armed && (vector_index == 16'd0);
  assign vector_clear = clear_armed && vector_first && band_config.words_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_count <= '0;
      sequence_active <= 1'b0;
      frame_running <= 1'b0;
      first_armed <= 1'b0;
      clear_armed <= 1'b0;
    end else begin
      if (basis_valid) begin
        sequence_count <= '0;
        sequence_active <= 1'b1;
      end else if (sequence_active) begin
        sequence_count <= sequence_count + 5'd1;
        sequence_active <= !vector_start;
      end

      if (frame_start) begin
        frame_running <= 1'b1;
      end

      // The first sync after reset has no earlier capture to differ from, so
      // weights loaded before it stand.
      if (frame_start) begin
        first_armed <= 1'b1;
        clear_armed <= frame_running;
      end else if (vector_start && vector_first) begin
        first_armed <= 1'b0;
        clear_armed <= 1'b0;
      end
    end
  end

  logic index_clk;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (basis_valid),
    .test_enable (1'b0),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    vector_index <= basis_index;
  end

  // WEIGHT BANKS
  logic [2:0]  mac_term;
  logic        mac_active;
  logic [47:0] vector_weight;

  weight_banks u_weights (
    .clk           (clk),
    .rst_n         (rst_n),
    .rls_write     (rls_weight_write),
    .rls_term      (rls_weight_term),
    .rls_data      (rls_weight_data),
    .apb_write     (apb_weight_write),
    .apb_term      (apb_weight_term),
    .apb_data      (apb_weight_data),
    .commit        (rls_weight_commit || apb_weight_commit),
    .frame_running (frame_running),
    .vector_start  (vector_start),
    .clear         (vector_clear),
    .swapped       (weight_swapped),
    .vector_term   (mac_term),
    .vector_weight (vector_weight),
    .rls_read_term (rls_read_term),
    .rls_read_data (rls_read_data),
    .apb_read_term (weight_read_term),
    .apb_read_data (weight_read_data)
  );

  // WEIGHTING
  // Each term of y = sum of conj(w) * U takes three real products. With
  // w = a + jb and U = c + jd, k1 = c (a - b), k2 = a (d - c) and
  // k3 = b (c + d) give Re = k1 + k3 and Im = k1 + k2. The differences and
  // sums are formed before the operand registers, and the products are
  // registered before they are accumulated.
  logic signed [24:0] operand_difference;        // a - b
  logic signed [15:0] operand_c;
  logic signed [23:0] operand_a;
  logic signed [16:0] operand_d_minus_c;
  logic signed [23:0] operand_b;
  logic signed [16:0] operand_c_plus_d;
  logic signed [40:0] k1;
  logic signed [40:0] k2;
  logic signed [40:0] k3;
  logic [1:0]         product_valid;
  logic [1:0]         product_first;
  logic [3:0]         product_last;
  logic signed [15:0] vector_term_i;
  logic signed [15:0] vector_term_q;
  logic signed [23:0] vector_weight_i;
  logic signed [23:0] vector_weight_q;

  assign vector_term_i = basis[32*mac_term +: 16];
  assign vector_term_q = basis[32*mac_term + 16 +: 16];
  assign vector_weight_i = vector_weight[23:0];
  assign vector_weight_q = vector_weight[47:24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_term <= '0;
      mac_active <= 1'b0;
      product_valid <= '0;
      product_first <= '0;
      product_last <= '0;
    end else begin
      if (vector_start) begin
        mac_active <= 1'b1;
        mac_term <= '0;
      end else if (mac_active) begin
        mac_term <= mac_term + 3'd1;
        mac_active <= (mac_term != 3'd7);
      end
      product_valid <= {product_valid[0], mac_active};
      product_first <= {product_first[0], mac_active && (mac_term == 3'd0)};
      product_last <= {product_last[2:0], mac_active && (mac_term == 3'd7)};
    end
  end

  always_ff @(posedge clk) begin
    operand_difference <= 25'(vector_weight_i) - 25'(vector_weight_q);
    operand_c <= vector_term_i;
    operand_a <= vector_weight_i;
    operand_d_minus_c <= 17'(vector_term_q) - 17'(vector_term_i);
    operand_b <= vector_weight_q;
    operand_c_plus_d <= 17'(vector_term_i) + 17'(vector_term_q);
  end

  always_ff @(posedge clk) begin
    k1 <= operand_difference * operand_c;
    k2 <= operand_a * operand_d_minus_c;
    k3 <= operand_b * operand_c_plus_d;
  end

  // ACCUMULATION
  // Eight products of up to 2^39 need 44 bits. The sum is complete in cycle
  // 26 and is rounded in cycle 29. It stays until the next vector's first
  // product.
  logic signed [43:0] sum_i;
  logic signed [43:0] sum_q;
  logic               sum_done;
  logic               sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid[1]),
    .test_enable (1'b0),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= (product_first[1] ? 44'sd0 : sum_i) + 44'(k1) + 44'(k3);
    sum_q <= (product_first[1] ? 44'sd0 : sum_q) + 44'(k1) + 44'(k2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= product_last[3];
    end
  end

  // ROUNDING
  logic        rounded;
  logic        anti_valid;
  logic [31:0] anti_sample;                      // ya, {Q, I}
  logic [47:0] applied_n;                        // yr, {Q, I}, complemented
  logic        rounded_clk;

  function automatic logic [15:0] saturate16(logic signed [24:0] value);
    if (value > 25'sd32767)
      return 16'h7fff;
    else if (value < -25'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  function automatic logic [23:0] saturate24(logic signed [32:0] value);
    if (value > 33'sd8388607)
      return 24'h7fffff;
    else if (value < -33'sd8388608)
      return 24'h800000;
    else
      return value[23:0];
  endfunction

  function automatic logic [15:0] anti_round(logic signed [43:0] sum);
    return saturate16(25'((45'sd524288 - 45'(sum)) >>> 20));
  endfunction

  function automatic logic [23:0] applied_round(logic signed [43:0] sum);
    return saturate24(33'((45'(sum) + 45'sd2048) >>> 12));
  endfunction

  clock_gate u_rounded_gate (
    .clk         (clk),
    .enable      (rounded),
    .test_enable (1'b0),
    .gated_clk   (rounded_clk)
  );

  // The applied value is kept as its complement, so that the ring entries
  // load it from the inverted outputs without inverters.
  always_ff @(posedge rounded_clk) begin
    anti_sample <= {anti_round(sum_q), anti_round(sum_i)};
    applied_n <= ~{applied_round(sum_q), applied_round(sum_i)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded <= 1'b0;
      anti_valid <= 1'b0;
    end else begin
      rounded <= sum_done;
      anti_valid <= rounded;
    end
  end

  // APPLIED VALUE RING
  // Only indices with j mod 8 = 0 are kept, so entry (j >> 3) mod 16 needs
  // j[15:7] as its tag. An entry is written once in 256 cycles and sits
  // behind its own clock gate.
  logic [47:0]             ring_value [RING_ENTRIES];
  logic [8:0]              ring_tag [RING_ENTRIES];
  logic [RING_ENTRIES-1:0] ring_filled;
  logic [RING_ENTRIES-1:0] ring_write;
  logic [15:0]             applied_index;
  logic                    applied_first;
  logic [3:0]              read_entry;

  logic applied_clk;

  clock_gate u_applied_gate (
    .clk         (clk),
    .enable      (vector_start),
    .test_enable (1'b0),
    .gated_clk   (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    applied_index <= vector_index;
    applied_first <= vector_first;
  end

  always_comb begin
    ring_write = '0;
    if (anti_valid && (applied_index[2:0] == 3'd0)) begin
      ring_write[applied_index[6:3]] = 1'b1;
    end
  end

  // Indices start again at 0 after a sync, so the first vector of a frame drops
  // every entry of the frames before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_filled <= '0;
    end else if (anti_valid && applied_first) begin
      ring_filled <= ring_write;
    end else begin
      ring_filled <= ring_filled | ring_write;
    end
  end

  for (genvar e = 0; e < RING_ENTRIES; e++) begin : gen_ring
    logic [47:0] value;
    logic [8:0]  tag;
    logic        entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_write[e]),
      .test_enable (1'b0),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= ~applied_n;
      tag <= applied_index[15:7];
    end

    assign ring_value[e] = value;
    assign ring_tag[e] = tag;
  end

  assign read_entry = ring_index[6:3];

  // The read data is held as its complement, as the output needs no inverter then.
  logic [47:0] ring_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_hit <= 1'b0;
      ring_data_n <= '1;
    end else begin
      ring_hit <= ring_filled[read_entry] && (ring_tag[read_entry] == ring_index[15:7]) && (ring_index[2:0] == 3'd0);
      ring_data_n <= ~(ring_filled[read_entry] ? ring_value[read_entry] : '0);
    end
  end

  assign ring_data = ~ring_data_n;

  // INTERPOLATOR
  logic [31:0] interpolated;

  cic_interpolator #(
    .INSERT_DELAY (INSERT_DELAY)
  ) u_interpolator (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (anti_valid),
    .sample_first (applied_first),
    .sample       (anti_sample),
    .interpolated (interpolated)
  );

  // BAND NCO
  logic [7:0]  restart_count;
  logic        restart_pending;
  logic        restart;
  logic [31:0] band_freq;                        // registered next to its use
  logic [31:0] band_word;
  logic [15:0] cosine;
  logic [15:0] sine;

  assign restart = restart_pending && (restart_count == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_count <= '0;
      restart_pending <= 1'b0;
    end else if (frame_start) begin
      restart_count <= 8'(RESTART_DELAY - 1);
      restart_pending <= 1'b1;
    end else if (restart_pending) begin
      restart_count <= restart_count - 8'd1;
      restart_pending <= !restart;
    end
  end

  always_ff @(posedge clk) begin
    band_freq <= band_config.band_freq;
    band_word <= band_freq + (band_freq << 1);
  end

  nco u_nco (
    .clk      (clk),
    .rst_n    (rst_n),
    .advance  (1'b1),
    .restart  (restart),
    .new_word (band_word),
    .cosine   (cosine),
    .sine     (sine)
  );

  // MIXER AND OUTPUT
  // The exact product and the rounding constant are summed in one cycle and
  // shifted and saturated into the output register in the next.
  logic signed [15:0] interpolated_i;
  logic signed [15:0] interpolated_q;
  logic signed [15:0] cosine_value;
  logic signed [15:0] sine_value;
  logic signed [33:0] mixed_i;
  logic signed [33:0] mixed_q;
  logic               band_enable;
  logic [31:0]        anti_signal_n;             // complemented, for the inverted outputs

  function automatic logic [15:0] saturate_mixed(logic signed [33:0] sum);
    return saturate16(25'(sum >>> 15));
  endfunction

  assign interpolated_i = interpolated[15:0];
  assign interpolated_q = interpolated[31:16];
  assign cosine_value = cosine;
  assign sine_value = sine;

  always_ff @(posedge clk) begin
    mixed_i <= interpolated_i * cosine_value - interpolated_q * sine_value + 34'sd16384;
    mixed_q <= interpolated_i * sine_value + interpolated_q * cosine_value + 34'sd16384;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_enable <= 1'b0;
      anti_signal_n <= '1;
    end else begin
      band_enable <= band_config.band_enable;
      anti_signal_n <= ~(band_enable ? {saturate_mixed(mixed_q), saturate_mixed(mixed_i)} : '0);
    end
  end

  assign anti_signal = ~anti_signal_n;

endmodule
