// Observation of one band: mix down, decimate by 24 and write indexed errors for the tx side.
module obs_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [27:0] obs_sample,                // {q, i}, 14 bits each
  input  logic        restart,                   // obs_sample is sample 0 of frame restart_index
  input  logic [15:0] restart_index,
  input  logic [31:0] band_freq,                 // k
  output logic [15:0] obs_index,                 // frame in progress
  output logic [7:0]  error_count_gray,          // written entries, Gray code
  input  logic        read_clk,
  input  logic        error_read_enable,
  input  logic [6:0]  error_read_address,
  output logic [63:0] error_read_data            // {index, e_q, e_i}
);

  localparam int OBS_FRAME = 24;

  // FRAME POSITION
  // Tags of the sample one cycle behind the port register.
  logic        aligned;
  logic [4:0]  position;
  logic        tagged_last;
  logic [15:0] last_index;

  assign tagged_last = aligned && (position == 5'(OBS_FRAME - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      position <= '0;
      obs_index <= '0;
    end else if (restart) begin
      aligned <= 1'b1;
      position <= '0;
      obs_index <= restart_index;
    end else if (aligned) begin
      if (position == 5'(OBS_FRAME - 1)) begin
        position <= '0;
        obs_index <= obs_index + 16'd1;
      end else begin
        position <= position + 5'd1;
      end
    end
  end

  logic last_clk;

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (tagged_last),
    .test_enable (1'b0),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_index <= obs_index;
  end

  // OBS NCO
  logic [15:0] cosine;
  logic [15:0] sine;

  nco u_nco (
    .clk      (clk),
    .rst_n    (rst_n),
    .advance  (1'b1),
    .restart  (restart),
    .new_word ({band_freq[29:0], 2'b00}),
    .cosine   (cosine),
    .sine     (sine)
  );

  // MIX DOWN
  // The samples wait three cycles for their conjugated phasor.
  logic [27:0]        sample_delay [3];          // {q, i}, the middle one complemented
  logic signed [15:0] sample_i;                  // Q1.15
  logic signed [15:0] sample_q;
  logic [15:0]        mixed_i;
  logic [15:0]        mixed_q;
  logic [15:0]        conjugate_i;
  logic [15:0]        conjugate_q;
  logic [5:1]         last_delay;
  logic [6:1]         first_delay;

  always_ff @(posedge clk) begin
    conjugate_i <= cosine;
    conjugate_q <= (sine == 16'h8000) ? 16'h7fff : 16'(-signed'(sine));
  end

  always_ff @(posedge clk) begin
    sample_delay[0] <= obs_sample;
    sample_delay[1] <= ~sample_delay[0];
    sample_delay[2] <= ~sample_delay[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_delay <= '0;
      first_delay <= '0;
    end else begin
      last_delay <= {last_delay[4:1], tagged_last};
      first_delay <= {first_delay[5:1], restart};
    end
  end

  // The exact product and the rounding constant are summed in one cycle and
  // shifted and saturated in the next. One more register brings the sample
  // to the decimator with its frame flags.
  logic signed [33:0] mixed_sum_i;
  logic signed [33:0] mixed_sum_q;
  logic [31:0]        mixed_late_n;              // {Q, I}, complemented

  function automatic logic [15:0] saturate_mixed(logic signed [33:0] sum);
    logic signed [18:0] shifted;
    shifted = 19'(sum >>> 15);
    if (shifted > 19'sd32767)
      return 16'h7fff;
    else if (shifted < -19'sd32768)
      return 16'h8000;
    else
      return shifted[15:0];
  endfunction

  assign sample_i = {sample_delay[2][13:0], 2'b00};
  assign sample_q = {sample_delay[2][27:14], 2'b00};

  always_ff @(posedge clk) begin
    mixed_sum_i <= sample_i * signed'(conjugate_i) - sample_q * signed'(conjugate_q) + 34'sd16384;
    mixed_sum_q <= sample_i * signed'(conjugate_q) + sample_q * signed'(conjugate_i) + 34'sd16384;
  end

  always_ff @(posedge clk) begin
    mixed_i <= saturate_mixed(mixed_sum_i);
    mixed_q <= saturate_mixed(mixed_sum_q);
    mixed_late_n <= ~{mixed_q, mixed_i};
  end

  // DECIMATION
  logic        error_valid;
  logic [15:0] error_index;
  logic [47:0] error;

  obs_decimator u_decimator (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample       (~mixed_late_n),
    .sample_first (first_delay[6]),
    .sample_last  (last_delay[5]),
    .sample_index (last_index),
    .error_valid  (error_valid),
    .error_index  (error_index),
    .error        (error)
  );

  // ERROR BUFFER
  logic [63:0] buffer_read_data;

  rf2_128x64 u_error_buffer (
    .write_clk     (clk),
    .write_enable  (error_valid),
    .write_address (error_index[6:0]),
    .write_data    ({error_index, error}),
    .read_clk      (read_clk),
    .read_enable   (error_read_enable),
    .read_address  (error_read_address),
    .read_data     (buffer_read_data)
  );

  always_ff @(posedge read_clk) begin
    error_read_data <= buffer_read_data;
  end

  // WRITTEN COUNT
  // The count moves one cycle after the write, so the entry is in the macro
  // before the tx side can see the new count.
  logic [7:0] written_count;
  logic [7:0] next_count;
  logic       written;

  assign next_count = written_count + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
      written_count <= '0;
      error_count_gray <= '0;
    end else begin
      written <= error_valid;
      if (written) begin
        written_count <= next_count;
        error_count_gray <= next_count ^ (next_count >> 1);
      end
    end
  end

endmodule
