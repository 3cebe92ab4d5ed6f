// Base product, magnitudes and band shift of each carrier beat on three shared complex multipliers.
module basis_products
  import albacore_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,                 // accepted beat, stage 2
  input  logic [63:0] beat_data,
  input  logic        beat_first,                 // sync beat
  input  logic        beat_last,                  // last beat of a band sample
  input  logic        beat_first_last,            // last beat of the frame's first band sample
  input  logic [31:0] carrier0_freq,
  input  logic [31:0] carrier1_freq,
  input  logic [1:0]  product,
  input  logic [31:0] band_freq,
  output logic        term_valid,                 // u0 to u3 of one beat in four cycles
  output logic        term_first,
  output logic        term_last,
  output logic        term_first_last,
  output logic [1:0]  term_index,
  output logic [31:0] term                        // {Q, I}
);

  // Beats are at least four cycles apart, so each multiplier serves four
  // operations per beat, one in each slot. A value is loaded into a hold
  // register at a fixed stage and read within the next four cycles.

  localparam int LAST_STAGE = 31;

  function automatic logic [15:0] negate_saturated(logic [15:0] value);
    return (value == 16'h8000) ? 16'h7fff : 16'(-signed'(value));
  endfunction

  function automatic logic [31:0] conjugate(logic [31:0] value);
    return {negate_saturated(value[31:16]), value[15:0]};
  endfunction

  // Swapping I and Q of the second factor makes Im(x * y) = xi xi + xq xq = |x|^2.
  function automatic logic [31:0] swap(logic [31:0] value);
    return {value[15:0], value[31:16]};
  endfunction

  // STAGE CONTROL
  logic [LAST_STAGE:3] stage_valid;              // bit k: a beat is at stage k
  logic [LAST_STAGE:3] stage_last;
  logic [LAST_STAGE:3] stage_first;
  logic [LAST_STAGE:3] stage_first_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      stage_first <= '0;
      stage_first_last <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:3], beat_valid};
      stage_last <= {stage_last[LAST_STAGE-1:3], beat_valid && beat_last};
      stage_first <= {stage_first[LAST_STAGE-1:3], beat_valid && beat_first};
      stage_first_last <= {stage_first_last[LAST_STAGE-1:3], beat_valid && beat_first_last};
    end
  end

  // SHIFT WORD
  // The words come from the configuration registers far away and are only
  // needed at the restart, so they are registered before any arithmetic.
  logic [29:0] word0;
  logic [29:0] word1;
  logic [29:0] word_band;
  logic [1:0]  word_product;
  logic [29:0] mixed_freq;
  logic [29:0] band_freq_3;
  logic [31:0] shift_word;

  always_ff @(posedge clk) begin
    word0 <= carrier0_freq[29:0];
    word1 <= carrier1_freq[29:0];
    word_band <= band_freq[29:0];
    word_product <= product;
  end

  always_ff @(posedge clk) begin
    case (word_product)
      2'd0: mixed_freq <= (word0 << 1) - word1;
      2'd1: mixed_freq <= (word1 << 1) - word0;
      2'd2: mixed_freq <= word0 + (word0 << 1) - (word1 << 1);
      default: mixed_freq <= word1 + (word1 << 1) - (word0 << 1);
    endcase
    band_freq_3 <= word_band + (word_band << 1);
    shift_word <= {mixed_freq - band_freq_3, 2'b00};
  end

  // BASIS NCO
  logic [15:0] cosine;
  logic [15:0] sine;

  nco u_nco (
    .clk      (clk),
    .rst_n    (rst_n),
    .advance  (stage_valid[19]),
    .restart  (stage_first[19]),
    .new_word (shift_word),
    .cosine   (cosine),
    .sine     (sine)
  );

  // MULTIPLIERS
  logic [15:0] first_a_i;
  logic [15:0] first_a_q;
  logic [15:0] first_b_i;
  logic [15:0] first_b_q;
  logic [15:0] first_y_i;
  logic [15:0] first_y_q;
  logic [15:0] second_a_i;
  logic [15:0] second_a_q;
  logic [15:0] second_b_i;
  logic [15:0] second_b_q;
  logic [15:0] second_y_i;
  logic [15:0] second_y_q;
  logic [15:0] third_a_i;
  logic [15:0] third_a_q;
  logic [15:0] third_b_i;
  logic [15:0] third_y_i;
  logic [15:0] third_y_q;
  logic [31:0] first_product;
  logic [31:0] second_product;
  logic [31:0] third_product;

  complex_multiplier u_first (
    .clk (clk),
    .a_i (first_a_i),
    .a_q (first_a_q),
    .b_i (first_b_i),
    .b_q (first_b_q),
    .y_i (first_y_i),
    .y_q (first_y_q)
  );

  complex_multiplier u_second (
    .clk (clk),
    .a_i (second_a_i),
    .a_q (second_a_q),
    .b_i (second_b_i),
    .b_q (second_b_q),
    .y_i (second_y_i),
    .y_q (second_y_q)
  );

  // The second factor is real, so its imaginary part is a constant and
  // half of the partial products fall away.
  complex_multiplier u_third (
    .clk (clk),
    .a_i (third_a_i),
    .a_q (third_a_q),
    .b_i (third_b_i),
    .b_q (16'h0000),
    .y_i (third_y_i),
    .y_q (third_y_q)
  );

  assign first_product = {first_y_q, first_y_i};
  assign second_product = {second_y_q, second_y_i};
  assign third_product = {third_y_q, third_y_i};

  // HOLD REGISTERS
  logic [63:0] carriers_a;                       // {x1, x0}, stages 3 to 6
  logic [63:0] carriers_b;                       // stages 7 to 10
  logic [31:0] primary_c;                        // stages 11 to 14
  logic [31:0] secondary_c;
  logic [31:0] secondary_d;                      // stages 15 to 18
  logic [1:0]  product_a;
  logic [1:0]  product_b;
  logic [1:0]  product_c;
  logic [31:0] square_a;
  logic [31:0] square_b;
  logic [31:0] other_a;
  logic [31:0] cube_a;
  logic [31:0] base_a;
  logic [31:0] shifted_a;
  logic [15:0] magnitude0 [4];
  logic [15:0] magnitude1 [4];
  logic [15:0] magnitude01 [3];

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      carriers_a <= beat_data;
    end

    if (stage_valid[6]) begin
      carriers_b <= carriers_a;
      product_a <= product;
    end

    if (stage_valid[10]) begin
      primary_c <= product_a[0] ? carriers_b[63:32] : carriers_b[31:0];
      secondary_c <= product_a[0] ? carriers_b[31:0] : carriers_b[63:32];
      product_b <= product_a;
      square_a <= first_product;
    end

    if (stage_valid[11]) begin
      magnitude0[0] <= second_y_q;
    end

    if (stage_valid[12]) begin
      magnitude1[0] <= second_y_q;
    end

    if (stage_valid[14]) begin
      secondary_d <= secondary_c;
      product_c <= product_b;
      square_b <= square_a;
      other_a <= second_product;
    end

    if (stage_valid[15]) begin
      cube_a <= first_product;
      magnitude0[1] <= magnitude0[0];
    end

    if (stage_valid[16]) begin
      magnitude1[1] <= magnitude1[0];
    end

    if (stage_valid[17]) begin
      magnitude01[0] <= second_y_q;
    end

    if (stage_valid[19]) begin
      magnitude0[2] <= magnitude0[1];
    end

    if (stage_valid[20]) begin
      base_a <= first_product;
      magnitude1[2] <= magnitude1[1];
    end

    if (stage_valid[21]) begin
      magnitude01[1] <= magnitude01[0];
    end

    if (stage_valid[23]) begin
      magnitude0[3] <= magnitude0[2];
    end

    if (stage_valid[24]) begin
      magnitude1[3] <= magnitude1[2];
    end

    if (stage_valid[25]) begin
      shifted_a <= first_product;
      magnitude01[2] <= magnitude01[1];
    end
  end

  // FIRST MULTIPLIER OPERANDS
  // Slot 3: x*x of the primary carrier. Slot 0: times the primary carrier.
  // Slot 1: base product. Slot 2: shift to the band.
  logic [31:0] primary_a;
  logic [31:0] secondary_b;
  logic [31:0] base_left;
  logic [31:0] base_right;

  assign primary_a = product[0] ? carriers_a[63:32] : carriers_a[31:0];
  assign secondary_b = product_a[0] ? carriers_b[31:0] : carriers_b[63:32];
  assign base_left = product_c[1] ? cube_a : square_b;
  assign base_right = product_c[1] ? other_a : conjugate(secondary_d);

  always_ff @(posedge clk) begin
    unique case (1'b1)
      stage_valid[6]: begin
        {first_a_q, first_a_i} <= primary_a;
        {first_b_q, first_b_i} <= primary_a;
      end
      stage_valid[11]: begin
        {first_a_q, first_a_i} <= square_a;
        {first_b_q, first_b_i} <= primary_c;
      end
      stage_valid[16]: begin
        {first_a_q, first_a_i} <= base_left;
        {first_b_q, first_b_i} <= base_right;
      end
      stage_valid[21]: begin
        {first_a_q, first_a_i} <= base_a;
        {first_b_q, first_b_i} <= {sine, cosine};
      end
      default: begin
        {first_a_q, first_a_i} <= '0;
        {first_b_q, first_b_i} <= '0;
      end
    endcase
  end

  // SECOND MULTIPLIER OPERANDS
  // Slots 0 and 1: |x0|^2 and |x1|^2. Slot 2: their product. Slot 3: conj(x)^2 of the other carrier.
  always_ff @(posedge clk) begin
    unique case (1'b1)
      stage_valid[7]: begin
        {second_a_q, second_a_i} <= carriers_b[31:0];
        {second_b_q, second_b_i} <= swap(carriers_b[31:0]);
      end
      stage_valid[8]: begin
        {second_a_q, second_a_i} <= carriers_b[63:32];
        {second_b_q, second_b_i} <= swap(carriers_b[63:32]);
      end
      stage_valid[10]: begin
        {second_a_q, second_a_i} <= conjugate(secondary_b);
        {second_b_q, second_b_i} <= conjugate(secondary_b);
      end
      stage_valid[13]: begin
        {second_a_q, second_a_i} <= {16'h0000, magnitude0[0]};
        {second_b_q, second_b_i} <= {magnitude1[0], 16'h0000};
      end
      default: begin
        {second_a_q, second_a_i} <= '0;
        {second_b_q, second_b_i} <= '0;
      end
    endcase
  end

  // THIRD MULTIPLIER OPERANDS
  // The shifted product times g0, g1 and g01, each component rounded alone.
  always_ff @(posedge clk) begin
    unique case (1'b1)
      stage_valid[25]: begin
        {third_a_q, third_a_i} <= first_product;
        third_b_i <= magnitude0[3];
      end
      stage_valid[26]: begin
        {third_a_q, third_a_i} <= shifted_a;
        third_b_i <= magnitude1[3];
      end
      stage_valid[27]: begin
        {third_a_q, third_a_i} <= shifted_a;
        third_b_i <= magnitude01[2];
      end
      default: begin
        {third_a_q, third_a_i} <= '0;
        third_b_i <= '0;
      end
    endcase
  end

  // TERM STREAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
      term_first_last <= 1'b0;
      term_index <= 2'd0;
    end else begin
      term_valid <= |stage_valid[31:28];
      term_first <= |(stage_valid[31:28] & stage_first[31:28]);
      term_last <= |(stage_valid[31:28] & stage_last[31:28]);
      term_first_last <= |(stage_valid[31:28] & stage_first_last[31:28]);
      term_index <= {stage_valid[30] || stage_valid[31], stage_valid[29] || stage_valid[31]};
    end
  end

  always_ff @(posedge clk) begin
    term <= stage_valid[28] ? shifted_a : third_product;
  end

endmodule
