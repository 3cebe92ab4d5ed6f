// Sum of the two carrier lanes and the band anti-signals into the DAC register.
module composite_sum #(
  parameter int NUM_BANDS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0][31:0]           lane,        // {Q, I} per carrier
  input  logic [NUM_BANDS-1:0][31:0] anti_signal,
  output logic [31:0]                dac_data
);

  localparam int TERMS = NUM_BANDS + 2;
  localparam int SUM_WIDTH = 19;               // up to eight full-scale terms

  logic [TERMS-1:0][31:0]      term;
  logic signed [SUM_WIDTH-1:0] total_i;
  logic signed [SUM_WIDTH-1:0] total_q;
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;

  function automatic logic [15:0] saturate(logic signed [SUM_WIDTH-1:0] value);
    if (value[SUM_WIDTH-1:15] != {(SUM_WIDTH-15){value[SUM_WIDTH-1]}})
      return value[SUM_WIDTH-1] ? 16'h8000 : 16'h7fff;
    return value[15:0];
  endfunction

  // CORNER REGISTERS
  // The lanes and the anti-signals arrive over long wires, so each is registered here first.
  always_ff @(posedge clk) begin
    term <= {anti_signal, lane};
  end

  // SUM
  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int t = 0; t < TERMS; t++) begin
      total_i = total_i + SUM_WIDTH'(signed'(term[t][15:0]));
      total_q = total_q + SUM_WIDTH'(signed'(term[t][31:16]));
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

  // SATURATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dac_data <= '0;
    end else begin
      dac_data <= {saturate(sum_q), saturate(sum_i)};
    end
  end

endmodule
