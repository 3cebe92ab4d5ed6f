// First half-band interpolator stage, shared by the four carrier channels.
module halfband_first (
  input  logic            clk,
  input  logic [3:0]      select,              // one-hot channel, c0 I first
  input  logic [63:0]     newest,              // x[n] of all four channels
  input  logic [4:0][63:0] history,            // x[n-1] to x[n-5]
  output logic [15:0]     even                 // v[2n] of the selected channel, four cycles later
);

  logic signed [15:0] taps [6];
  logic signed [16:0] outer;                   // x[n] + x[n-5]
  logic signed [16:0] middle;                  // x[n-1] + x[n-4]
  logic signed [16:0] inner;                   // x[n-2] + x[n-3]
  logic signed [21:0] outer_terms;
  logic signed [24:0] inner_terms;
  logic signed [25:0] sum;

  // CHANNEL SELECT
  always_comb begin
    for (int t = 0; t < 6; t++) begin
      taps[t] = '0;
    end
    for (int c = 0; c < 4; c++) begin
      if (select[c]) begin
        taps[0] = newest[16*c +: 16];
        for (int t = 1; t < 6; t++) begin
          taps[t] = history[t-1][16*c +: 16];
        end
      end
    end
  end

  // SYMMETRIC PAIRS
  always_ff @(posedge clk) begin
    outer <= 17'(taps[0]) + 17'(taps[5]);
    middle <= 17'(taps[1]) + 17'(taps[4]);
    inner <= 17'(taps[2]) + 17'(taps[3]);
  end

  // COEFFICIENTS
  always_ff @(posedge clk) begin
    outer_terms <= 22'(outer) * 22'sd3 - 22'(middle) * 22'sd25;
    inner_terms <= 25'(inner) * 25'sd150 + 25'sd128;
  end

  always_ff @(posedge clk) begin
    sum <= 26'(outer_terms) + 26'(inner_terms);
  end

  // ROUND AND SATURATE
  always_ff @(posedge clk) begin
    if (sum[25:23] != {3{sum[25]}}) begin
      even <= sum[25] ? 16'h8000 : 16'h7fff;
    end else begin
      even <= sum[23:8];
    end
  end

endmodule
