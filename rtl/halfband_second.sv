// Second half-band interpolator stage, shared by the four carrier channels, with the 1 GS/s streams.
module halfband_second (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       select,             // one-hot channel whose v[2n] arrives
  input  logic [15:0]      even,               // v[2n]
  input  logic [2:0][63:0] history,            // x[n-2] to x[n-4] of all four channels
  input  logic [6:0]       step,               // beat arrival delayed by 5 to 11 cycles
  output logic [63:0]      stream              // z of all four channels, aligned, c0 I first
);

  logic signed [15:0] oldest_even;             // v[2n-2] of the selected channel
  logic signed [15:0] tap_near;                // x[n-2]
  logic signed [15:0] tap_centre;              // x[n-3]
  logic signed [15:0] tap_far;                 // x[n-4]
  logic signed [15:0] centre_even;             // v[2n]
  logic signed [15:0] first;                   // z[4n]
  logic signed [15:0] third;                   // z[4n+2]

  logic [3:0][15:0] sample0;
  logic [3:0][15:0] sample1;
  logic [3:0][15:0] sample2;
  logic [3:0][15:0] sample3;
  logic [3:0][15:0] channel_stream;
  logic [2:0][15:0] align0;
  logic [1:0][15:0] align1;
  logic [15:0]      align2;

  function automatic logic signed [15:0] interpolate(logic signed [15:0] near_left, logic signed [15:0] near_right,
                                                     logic signed [15:0] far_left, logic signed [15:0] far_right);
    logic signed [16:0] near_sum;
    logic signed [16:0] far_sum;
    logic signed [21:0] total;
    near_sum = 17'(near_left) + 17'(near_right);
    far_sum = 17'(far_left) + 17'(far_right);
    total = 22'(near_sum) * 22'sd9 - 22'(far_sum) + 22'sd8;
    if (total[21:19] != {3{total[21]}})
      return total[21] ? 16'sh8000 : 16'sh7fff;
    return total[19:4];
  endfunction

  // CHANNEL SELECT
  always_comb begin
    oldest_even = '0;
    tap_near = '0;
    tap_centre = '0;
    tap_far = '0;
    for (int c = 0; c < 4; c++) begin
      if (select[c]) begin
        oldest_even = sample3[c];
        tap_near = history[0][16*c +: 16];
        tap_centre = history[1][16*c +: 16];
        tap_far = history[2][16*c +: 16];
      end
    end
  end

  assign centre_even = even;
  assign first = interpolate(tap_centre, oldest_even, centre_even, tap_far);
  assign third = interpolate(centre_even, tap_centre, tap_near, oldest_even);

  // FOUR SAMPLES PER CHANNEL
  // sample3 also serves as v[2n-2] for the next beat, so it starts from zero.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (select[c]) begin
        sample0[c] <= first;
        sample1[c] <= tap_centre;
        sample2[c] <= third;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample3 <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (select[c]) begin
          sample3[c] <= centre_even;
        end
      end
    end
  end

  // CHANNEL STREAMS
  // Channel c starts c cycles after channel 0 and is zero between beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_stream <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (step[c]) begin
          channel_stream[c] <= sample0[c];
        end else if (step[c+1]) begin
          channel_stream[c] <= sample1[c];
        end else if (step[c+2]) begin
          channel_stream[c] <= sample2[c];
        end else if (step[c+3]) begin
          channel_stream[c] <= sample3[c];
        end else begin
          channel_stream[c] <= '0;
        end
      end
    end
  end

  // ALIGNMENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align0 <= '0;
      align1 <= '0;
      align2 <= '0;
    end else begin
      align0 <= {align0[1:0], channel_stream[0]};
      align1 <= {align1[0], channel_stream[1]};
      align2 <= channel_stream[2];
    end
  end

  assign stream = {channel_stream[3], align2, align1[1], align0[2]};

endmodule
