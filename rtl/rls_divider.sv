// Serial reciprocal min(floor(2^46 / alpha), 2^31 - 1), two quotient bits a cycle.
module rls_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        start,
  input  logic [31:0] divisor,           // alpha, held until ready
  output logic        ready,             // quotient final, until the next start or flush
  output logic [30:0] quotient
);

  typedef struct packed {
    logic        bit_value;
    logic [31:0] remainder;
  } step_t;

  function automatic step_t divide_step(logic [31:0] partial, logic [31:0] denominator);
    logic [33:0] trial;
    trial = {1'b0, partial, 1'b0} - {2'b00, denominator};
    if (trial[33])
      return '{1'b0, {partial[30:0], 1'b0}};
    else
      return '{1'b1, trial[31:0]};
  endfunction

  logic        busy;
  logic [3:0]  remaining;
  logic [31:0] remainder;
  logic [31:0] current;
  step_t       first_step;
  step_t       second_step;

  // Up to 2^15 the quotient reaches 2^31 and is clipped at once. Above it 32 quotient bits
  // are formed from a partial remainder of 2^46 >> 32 = 2^14, which is below the divisor as
  // the loop requires. The first bit is always zero.
  assign current = start ? 32'd16384 : remainder;
  assign first_step = divide_step(current, divisor);
  assign second_step = divide_step(first_step.remainder, divisor);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      busy <= 1'b0;
      ready <= 1'b0;
      remaining <= '0;
    end else if (start) begin
      busy <= (divisor > 32'd32768);
      ready <= (divisor <= 32'd32768);
      remaining <= 4'd14;
    end else if (busy) begin
      busy <= (remaining != 4'd0);
      ready <= (remaining == 4'd0);
      remaining <= remaining - 4'd1;
    end
  end

  // QUOTIENT BITS
  always_ff @(posedge clk) begin
    if (start && divisor <= 32'd32768) begin
      quotient <= {31{1'b1}};
    end else if (start || busy) begin
      remainder <= second_step.remainder;
      quotient <= {quotient[28:0], first_step.bit_value, second_step.bit_value};
    end
  end

endmodule
