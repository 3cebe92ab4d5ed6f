// Complex multiply-accumulate of the RLS engine, with its rounding stages.
module rls_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        operand_valid,
  input  logic [31:0] a_re,
  input  logic [31:0] a_im,
  input  logic [31:0] b_re,
  input  logic [31:0] b_im,
  input  logic [1:0]  form,              // 0 a*b, 1 conj(a)*b, 2 a*conj(b)
  input  logic        accumulate,
  input  logic        first,             // term loads the accumulator
  input  logic        scale,             // floor shift by 8 and saturation to 40 bits
  input  logic [2:0]  round_shift,       // 0 to 4 for s = 7, 12, 16, 19, 30
  input  logic [1:0]  round_width,       // 0 to 3 for W = 24, 25, 32, 33
  output logic [64:0] product_re,        // exact product, seven cycles after the operands
  output logic [64:0] product_im,
  output logic [32:0] result_re,         // rs(., s, W), nine cycles after the operands
  output logic [32:0] result_im
);

  localparam logic [1:0] FORM_PLAIN = 2'd0;
  localparam logic [1:0] FORM_CONJ_A = 2'd1;

  typedef struct packed {
    logic       accumulate;
    logic       first;
    logic       scale;
    logic [2:0] round_shift;
    logic [1:0] round_width;
  } control_t;

  typedef struct packed {
    logic signed [42:0] low;                 // a * b[10:0]
    logic signed [42:0] middle;              // a * b[21:11]
    logic signed [41:0] high;                // a * b[31:22], signed
  } parts_t;

  function automatic parts_t split_product(logic [31:0] a, logic [31:0] b);
    parts_t parts;
    parts.low = signed'(a) * signed'({1'b0, b[10:0]});
    parts.middle = signed'(a) * signed'({1'b0, b[21:11]});
    parts.high = signed'(a) * signed'(b[31:22]);
    return parts;
  endfunction

  function automatic logic signed [63:0] join_parts(parts_t parts);
    return (64'(parts.high) <<< 22) + (64'(parts.middle) <<< 11) + 64'(parts.low);
  endfunction

  function automatic logic signed [43:0] saturate_40(logic signed [43:0] sum);
    if (sum > 44'sh07F_FFFF_FFFF)
      return 44'sh07F_FFFF_FFFF;
    else if (sum < -44'sh080_0000_0000)
      return -44'sh080_0000_0000;
    else
      return sum;
  endfunction

  function automatic logic signed [64:0] rounding(logic [2:0] select);
    case (select)
      3'd0:    return 65'sd1 <<< 6;
      3'd1:    return 65'sd1 <<< 11;
      3'd2:    return 65'sd1 <<< 15;
      3'd3:    return 65'sd1 <<< 18;
      default: return 65'sd1 <<< 29;
    endcase
  endfunction

  function automatic logic signed [64:0] shift_right(logic signed [64:0] value, logic [2:0] select);
    case (select)
      3'd0:    return value >>> 7;
      3'd1:    return value >>> 12;
      3'd2:    return value >>> 16;
      3'd3:    return value >>> 19;
      default: return value >>> 30;
    endcase
  endfunction

  function automatic logic [32:0] clip(logic signed [64:0] value, logic [1:0] select);
    logic signed [64:0] high;
    case (select)
      2'd0:    high = (65'sd1 <<< 23) - 1;
      2'd1:    high = (65'sd1 <<< 24) - 1;
      2'd2:    high = (65'sd1 <<< 31) - 1;
      default: high = (65'sd1 <<< 32) - 1;
    endcase
    if (value > high)
      return 33'(high);
    else if (value < -high - 1)
      return 33'(-high - 1);
    else
      return 33'(value);
  endfunction

  // OPERANDS
  logic                     operand_live;
  control_t                 operand_control;
  logic [1:0]               operand_form;
  logic [31:0]              operand_a_re;
  logic [31:0]              operand_a_im;
  logic [31:0]              operand_b_re;
  logic [31:0]              operand_b_im;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      operand_live <= 1'b0;
    else
      operand_live <= operand_valid;
  end

  always_ff @(posedge clk) begin
    operand_control <= '{accumulate, first, scale, round_shift, round_width};
    operand_form <= form;
    operand_a_re <= a_re;
    operand_a_im <= a_im;
    operand_b_re <= b_re;
    operand_b_im <= b_im;
  end

  // PARTIAL PRODUCTS
  // Each 32 x 32 product is split into three slices of b, so that one stage holds a
  // 32 x 11 multiply. A 32 x 16 slice left no margin at the slow corner.
  logic                     partial_live;
  control_t                 partial_control;
  logic [1:0]               partial_form;
  parts_t                   rr_parts;
  parts_t                   ii_parts;
  parts_t                   ri_parts;
  parts_t                   ir_parts;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      partial_live <= 1'b0;
    else
      partial_live <= operand_live;
  end

  always_ff @(posedge clk) begin
    partial_control <= operand_control;
    partial_form <= operand_form;
    rr_parts <= split_product(operand_a_re, operand_b_re);
    ii_parts <= split_product(operand_a_im, operand_b_im);
    ri_parts <= split_product(operand_a_re, operand_b_im);
    ir_parts <= split_product(operand_a_im, operand_b_re);
  end

  // REAL PRODUCTS
  logic                     real_live;
  control_t                 real_control;
  logic [1:0]               real_form;
  logic signed [63:0]       rr;
  logic signed [63:0]       ii;
  logic signed [63:0]       ri;
  logic signed [63:0]       ir;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      real_live <= 1'b0;
    else
      real_live <= partial_live;
  end

  always_ff @(posedge clk) begin
    real_control <= partial_control;
    real_form <= partial_form;
    rr <= join_parts(rr_parts);
    ii <= join_parts(ii_parts);
    ri <= join_parts(ri_parts);
    ir <= join_parts(ir_parts);
  end

  // COMPLEX PRODUCT
  logic                     complex_live;
  control_t                 complex_control;
  logic signed [64:0]       complex_re;
  logic signed [64:0]       complex_im;
  logic signed [43:0]       term_re;
  logic signed [43:0]       term_im;
  logic signed [64:0]       combined_re;
  logic signed [64:0]       combined_im;

  always_comb begin
    if (real_form == FORM_PLAIN) begin
      combined_re = 65'(rr) - 65'(ii);
      combined_im = 65'(ri) + 65'(ir);
    end else if (real_form == FORM_CONJ_A) begin
      combined_re = 65'(rr) + 65'(ii);
      combined_im = 65'(ri) - 65'(ir);
    end else begin
      combined_re = 65'(rr) + 65'(ii);
      combined_im = 65'(ir) - 65'(ri);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      complex_live <= 1'b0;
    else
      complex_live <= real_live;
  end

  always_ff @(posedge clk) begin
    complex_control <= real_control;
    complex_re <= combined_re;
    complex_im <= combined_im;
    term_re <= real_control.scale ? 44'(combined_re >>> 8) : 44'(combined_re);
    term_im <= real_control.scale ? 44'(combined_im >>> 8) : 44'(combined_im);
  end

  // ACCUMULATOR
  // The add and saturate below is the one loop that cannot be pipelined. The register holds
  // 44 bits so that the exact sum of eight weight products fits; scaled sums saturate to 40.
  control_t                 sum_control;
  logic signed [43:0]       accumulator_re;
  logic signed [43:0]       accumulator_im;
  logic signed [64:0]       bypass_re;
  logic signed [64:0]       bypass_im;
  logic signed [43:0]       next_re;
  logic signed [43:0]       next_im;

  always_comb begin
    next_re = (complex_control.first ? 44'sd0 : accumulator_re) + term_re;
    next_im = (complex_control.first ? 44'sd0 : accumulator_im) + term_im;
    if (complex_control.scale) begin
      next_re = saturate_40(next_re);
      next_im = saturate_40(next_im);
    end
  end

  always_ff @(posedge clk) begin
    if (complex_live && complex_control.accumulate) begin
      accumulator_re <= next_re;
      accumulator_im <= next_im;
    end
  end

  always_ff @(posedge clk) begin
    sum_control <= complex_control;
    bypass_re <= complex_re;
    bypass_im <= complex_im;
  end

  assign product_re = bypass_re;
  assign product_im = bypass_im;

  // ROUNDING
  control_t                 rounded_control;
  logic signed [64:0]       rounded_re;
  logic signed [64:0]       rounded_im;
  logic signed [64:0]       source_re;
  logic signed [64:0]       source_im;

  always_comb begin
    if (sum_control.accumulate) begin
      source_re = 65'(accumulator_re);
      source_im = 65'(accumulator_im);
    end else begin
      source_re = bypass_re;
      source_im = bypass_im;
    end
  end

  always_ff @(posedge clk) begin
    rounded_control <= sum_control;
    rounded_re <= source_re + rounding(sum_control.round_shift);
    rounded_im <= source_im + rounding(sum_control.round_shift);
  end

  // SHIFT AND SATURATE
  always_ff @(posedge clk) begin
    result_re <= clip(shift_right(rounded_re, rounded_control.round_shift), rounded_control.round_width);
    result_im <= clip(shift_right(rounded_im, rounded_control.round_shift), rounded_control.round_width);
  end

endmodule
