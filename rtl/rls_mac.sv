// Complex multiply-accumulate of the RLS engine, 32 x 17 bits a pass, with its rounding.
module rls_mac (
  input  logic        clk,
  input  logic [31:0] a_re,
  input  logic [31:0] a_im,
  input  logic [16:0] b_re,              // signed 17-bit part of b for the pass
  input  logic [16:0] b_im,
  input  logic [1:0]  form,              // 0 a*b, 1 conj(a)*b, 2 a*conj(b)
  input  logic [1:0]  pass,              // 0 whole, 1 low half of b, 2 high half of b
  input  logic        first,             // term starts the sum
  input  logic        scale,             // floor shift by 8 and saturation to 40 bits
  input  logic [2:0]  round_shift,       // 0 to 4 for s = 7, 12, 16, 19, 30, the last three two-pass
  input  logic [1:0]  round_width,       // 0 to 3 for W = 24, 25, 32, 33
  output logic [48:0] product_re,        // exact two-pass product, four cycles after the operands
  output logic [48:0] product_im,
  output logic [32:0] result_re,         // rs(., s, W), five cycles after the operands
  output logic [32:0] result_im
);

  localparam logic [1:0] FORM_CONJ_A = 2'd1;
  localparam logic [1:0] FORM_CONJ_B = 2'd2;
  localparam logic [1:0] PASS_WHOLE = 2'd0;
  localparam logic [1:0] PASS_HIGH = 2'd2;

  typedef struct packed {
    logic       keep;                    // the term adds to the sum
    logic       scale;
  } sum_select_t;

  typedef struct packed {
    logic [2:0] shift;
    logic [1:0] width;
  } round_select_t;

  // A scaled term is below 2^40 and a scaled sum below 2^39 before the add, so the new sum
  // lies within 42 bits and its bits 41 to 39 alone tell an overflow of 40 bits.
  function automatic logic signed [48:0] saturate_40(logic signed [48:0] sum);
    if (!sum[41] && sum[40:39] != 2'b00)
      return 49'sh0_007F_FFFF_FFFF;
    else if (sum[41] && sum[40:39] != 2'b11)
      return -49'sh0_0080_0000_0000;
    else
      return sum;
  endfunction

  // The sum is taken to s - 1 bits first, so that one increment and one shift finish it.
  // A two-pass product stands as {sum, low}, 16 bits further left.
  function automatic logic signed [49:0] shift_right(logic signed [48:0] sum, logic [15:0] low, logic [2:0] select);
    case (select)
      3'd0:    return 50'(sum >>> 6);
      3'd1:    return 50'(sum >>> 11);
      3'd2:    return {sum, low[15]};
      3'd3:    return 50'(sum >>> 2);
      default: return 50'(sum >>> 13);
    endcase
  endfunction

  function automatic logic [32:0] clip(logic signed [49:0] value, logic [1:0] select);
    logic signed [49:0] high;
    case (select)
      2'd0:    high = (50'sd1 <<< 23) - 1;
      2'd1:    high = (50'sd1 <<< 24) - 1;
      2'd2:    high = (50'sd1 <<< 31) - 1;
      default: high = (50'sd1 <<< 32) - 1;
    endcase
    if (value > high)
      return 33'(high);
    else if (value < -high - 1)
      return 33'(-high - 1);
    else
      return 33'(value);
  endfunction

  // OPERANDS
  // Each multiplier has its own copy of a and its own b, with the sign of the form
  // already applied, so that no operand bit drives more than one multiplier. A 17-bit
  // slice of b keeps its range when negated.
  sum_select_t              operand_select;
  logic [1:0]               operand_high;      // one copy for each word
  round_select_t            operand_round;
  logic signed [31:0]       re_a_re;
  logic signed [31:0]       re_a_im;
  logic signed [31:0]       im_a_re;
  logic signed [31:0]       im_a_im;
  logic signed [16:0]       re_b_re;
  logic signed [16:0]       re_b_im;
  logic signed [16:0]       im_b_im;
  logic signed [16:0]       im_b_re;

  always_ff @(posedge clk) begin
    operand_select <= '{pass == PASS_WHOLE && !first, scale};
    operand_high <= {2{pass == PASS_HIGH}};
    operand_round <= '{round_shift, round_width};
    re_a_re <= a_re;
    re_a_im <= a_im;
    im_a_re <= a_re;
    im_a_im <= a_im;
    re_b_re <= b_re;
    re_b_im <= (form == FORM_CONJ_A || form == FORM_CONJ_B) ? b_im : -b_im;
    im_b_im <= (form == FORM_CONJ_B) ? -b_im : b_im;
    im_b_re <= (form == FORM_CONJ_A) ? -b_re : b_re;
  end

  // COMPLEX PRODUCT
  // The high pass adds the low pass, which the term register still holds, shifted by 16.
  // The low 16 bits of the low pass go on through the sum into low. The selects of the sum
  // are held once for each quarter of each word, so that none drives more than 13 bits of
  // the accumulator loop.
  sum_select_t              term_select [8];
  round_select_t            term_round;
  logic signed [48:0]       term_re;
  logic signed [48:0]       term_im;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++)
      term_select[n] <= operand_select;
    term_round <= operand_round;
    term_re <= 49'(re_a_re * re_b_re) + 49'(re_a_im * re_b_im) + (operand_high[0] ? term_re >>> 16 : 49'sd0);
    term_im <= 49'(im_a_re * im_b_im) + 49'(im_a_im * im_b_re) + (operand_high[1] ? term_im >>> 16 : 49'sd0);
  end

  // ACCUMULATOR
  // The add and saturate below is the one loop that cannot be pipelined. After the high
  // pass of a two-pass product the exact product is {sum, low}.
  round_select_t            sum_round_re;
  round_select_t            sum_round_im;
  logic signed [48:0]       sum_re;
  logic signed [48:0]       sum_im;
  logic [15:0]              low_re;
  logic [15:0]              low_im;
  logic signed [48:0]       next_re;
  logic signed [48:0]       next_im;

  function automatic logic signed [48:0] base_of(logic signed [48:0] sum, sum_select_t select [4]);
    logic signed [48:0] base;
    for (int bit_index = 0; bit_index < 49; bit_index++)
      base[bit_index] = select[bit_index / 13].keep && sum[bit_index];
    return base;
  endfunction

  function automatic logic signed [48:0] addend_of(logic signed [48:0] term, sum_select_t select [4]);
    logic signed [48:0] scaled;
    logic signed [48:0] addend;
    scaled = term >>> 8;
    for (int bit_index = 0; bit_index < 49; bit_index++)
      addend[bit_index] = select[bit_index / 13].scale ? scaled[bit_index] : term[bit_index];
    return addend;
  endfunction

  always_comb begin
    next_re = base_of(sum_re, term_select[0:3]) + addend_of(term_re, term_select[0:3]);
    next_im = base_of(sum_im, term_select[4:7]) + addend_of(term_im, term_select[4:7]);
    if (term_select[3].scale)
      next_re = saturate_40(next_re);
    if (term_select[7].scale)
      next_im = saturate_40(next_im);
  end

  always_ff @(posedge clk) begin
    sum_round_re <= term_round;
    sum_round_im <= term_round;
    sum_re <= next_re;
    sum_im <= next_im;
    low_re <= sum_re[15:0];
    low_im <= sum_im[15:0];
  end

  assign product_re = {sum_re[32:0], low_re};
  assign product_im = {sum_im[32:0], low_im};

  // ROUNDING
  logic signed [49:0]       shifted_re;
  logic signed [49:0]       shifted_im;

  assign shifted_re = shift_right(sum_re, low_re, sum_round_re.shift);
  assign shifted_im = shift_right(sum_im, low_im, sum_round_im.shift);

  always_ff @(posedge clk) begin
    result_re <= clip((shifted_re + 50'sd1) >>> 1, sum_round_re.width);
    result_im <= clip((shifted_im + 50'sd1) >>> 1, sum_round_im.width);
  end

endmodule
