// Exact complex product, rounded and saturated, in three stages.
module complex_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int SHIFT = 15,
  parameter int OUT_WIDTH = 16
) (
  input  logic                 clk,
  input  logic [A_WIDTH-1:0]   a_i,
  input  logic [A_WIDTH-1:0]   a_q,
  input  logic [B_WIDTH-1:0]   b_i,
  input  logic [B_WIDTH-1:0]   b_q,
  output logic [OUT_WIDTH-1:0] y_i,
  output logic [OUT_WIDTH-1:0] y_q
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int PART_WIDTH = A_WIDTH + HIGH_WIDTH + 1;
  localparam int SUM_WIDTH = A_WIDTH + B_WIDTH + 2;
  localparam int SHIFTED_WIDTH = SUM_WIDTH - SHIFT;
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = (SHIFT > 0) ? (SUM_WIDTH'(1) << (SHIFT - 1)) : '0;

  function automatic logic signed [PART_WIDTH-1:0] low_product(logic [A_WIDTH-1:0] a, logic [B_WIDTH-1:0] b);
    return PART_WIDTH'(signed'(a) * signed'({1'b0, b[LOW_WIDTH-1:0]}));
  endfunction

  function automatic logic signed [PART_WIDTH-1:0] high_product(logic [A_WIDTH-1:0] a, logic [B_WIDTH-1:0] b);
    return PART_WIDTH'(signed'(a) * signed'(b[B_WIDTH-1:LOW_WIDTH]));
  endfunction

  function automatic logic [OUT_WIDTH-1:0] saturate(logic signed [SUM_WIDTH-1:0] sum);
    logic signed [SHIFTED_WIDTH-1:0] shifted;
    shifted = SHIFTED_WIDTH'(sum >>> SHIFT);
    if (SHIFTED_WIDTH <= OUT_WIDTH)
      return OUT_WIDTH'(shifted);
    else if (shifted > signed'({1'b0, {(OUT_WIDTH-1){1'b1}}}))
      return {1'b0, {(OUT_WIDTH-1){1'b1}}};
    else if (shifted < signed'({1'b1, {(OUT_WIDTH-1){1'b0}}}))
      return {1'b1, {(OUT_WIDTH-1){1'b0}}};
    else
      return OUT_WIDTH'(shifted);
  endfunction

  logic signed [PART_WIDTH-1:0] rr_low;
  logic signed [PART_WIDTH-1:0] rr_high;
  logic signed [PART_WIDTH-1:0] qq_low;
  logic signed [PART_WIDTH-1:0] qq_high;
  logic signed [PART_WIDTH-1:0] rq_low;
  logic signed [PART_WIDTH-1:0] rq_high;
  logic signed [PART_WIDTH-1:0] qr_low;
  logic signed [PART_WIDTH-1:0] qr_high;
  logic signed [SUM_WIDTH-1:0]  real_sum;
  logic signed [SUM_WIDTH-1:0]  imaginary_sum;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    rr_low <= low_product(a_i, b_i);
    rr_high <= high_product(a_i, b_i);
    qq_low <= low_product(a_q, b_q);
    qq_high <= high_product(a_q, b_q);
    rq_low <= low_product(a_i, b_q);
    rq_high <= high_product(a_i, b_q);
    qr_low <= low_product(a_q, b_i);
    qr_high <= high_product(a_q, b_i);
  end

  // SUMS WITH ROUNDING
  always_ff @(posedge clk) begin
    real_sum <= SUM_WIDTH'(rr_low) + (SUM_WIDTH'(rr_high) <<< LOW_WIDTH)
              - SUM_WIDTH'(qq_low) - (SUM_WIDTH'(qq_high) <<< LOW_WIDTH) + ROUNDING;
    imaginary_sum <= SUM_WIDTH'(rq_low) + (SUM_WIDTH'(rq_high) <<< LOW_WIDTH)
                   + SUM_WIDTH'(qr_low) + (SUM_WIDTH'(qr_high) <<< LOW_WIDTH) + ROUNDING;
  end

  // SHIFT AND SATURATE
  always_ff @(posedge clk) begin
    y_i <= saturate(real_sum);
    y_q <= saturate(imaginary_sum);
  end

endmodule
