// Serial reciprocal min(floor(2^46 / alpha), 2^31 - 1), one quotient bit a cycle.
module rls_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        start,
  input  logic [31:0] divisor,           // alpha, above zero
  output logic        done,              // one cycle, quotient valid from then on
  output logic [30:0] quotient
);

  logic        busy;
  logic [4:0]  remaining;
  logic [31:0] held_divisor;
  logic [32:0] remainder;
  logic [33:0] trial;

  // Up to 2^15 the quotient reaches 2^31 and is clipped at once. Above it the partial
  // remainder starts at 2^46 >> 31 = 2^15, which is below the divisor as the loop requires.
  assign trial = {remainder, 1'b0} - {2'b00, held_divisor};

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      busy <= 1'b0;
      done <= 1'b0;
      remaining <= '0;
    end else if (start) begin
      busy <= (divisor > 32'd32768);
      done <= (divisor <= 32'd32768);
      remaining <= 5'd30;
    end else if (busy) begin
      busy <= (remaining != 5'd0);
      done <= (remaining == 5'd0);
      remaining <= remaining - 5'd1;
    end else begin
      done <= 1'b0;
    end
  end

  // QUOTIENT BITS
  always_ff @(posedge clk) begin
    if (start) begin
      held_divisor <= divisor;
      remainder <= 33'd32768;
      quotient <= {31{1'b1}};
    end else if (busy) begin
      if (!trial[33]) begin
        remainder <= trial[32:0];
        quotient <= {quotient[29:0], 1'b1};
      end else begin
        remainder <= {remainder[31:0], 1'b0};
        quotient <= {quotient[29:0], 1'b0};
      end
    end
  end

endmodule
