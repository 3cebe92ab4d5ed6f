// Two carrier lanes interpolated by four, mixed to their offsets and summed with the anti-signals.
module carrier_upconverter
  import albacore_pkg::*;
#(
  parameter int NUM_BANDS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       beat_valid,
  input  logic [63:0]                beat_data,
  input  logic                       frame_start,
  input  tx_config_t                 tx_config,
  input  logic [NUM_BANDS-1:0][31:0] anti_signal,
  output logic [31:0]                dac_data
);

  // The carrier NCOs restart on sample 4 n_s + 13, the second sample of the third beat
  // after the sync beat, which reaches the NCOs this many cycles after frame_start.
  localparam int RESTART_DELAY = 20;

  logic [11:1]      arrival;                   // beat_valid delayed by 1 to 11 cycles
  logic [11:0]      beat_step;
  logic [4:0][63:0] history;                   // x[n-1] to x[n-5], then x[n] to x[n-4] after the shift
  logic [15:0]      even;
  logic [63:0]      stream;
  logic             advance;
  logic [4:0]       restart_count;
  logic             restart;
  logic [1:0][15:0] cosine;
  logic [1:0][15:0] sine;
  logic [1:0][31:0] lane;

  // BEAT TIMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= '0;
    end else begin
      arrival <= {arrival[10:1], beat_valid};
    end
  end

  assign beat_step = {arrival, beat_valid};

  // CARRIER HISTORY
  // Samples before the first beat are zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else if (beat_step[3]) begin
      history <= {history[3:0], beat_data};
    end
  end

  // HALF-BAND STAGES
  halfband_first u_halfband_first (
    .clk     (clk),
    .select  (beat_step[3:0]),
    .newest  (beat_data),
    .history (history),
    .even    (even)
  );

  halfband_second u_halfband_second (
    .clk     (clk),
    .rst_n   (rst_n),
    .select  (beat_step[7:4]),
    .even    (even),
    .history (history[4:2]),
    .step    (beat_step[11:5]),
    .stream  (stream)
  );

  // CARRIER NCOS
  assign advance = |beat_step[10:7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_count <= '0;
    end else if (frame_start && beat_valid) begin
      restart_count <= 5'(RESTART_DELAY);
    end else if (restart_count != '0) begin
      restart_count <= restart_count - 5'd1;
    end
  end

  assign restart = (restart_count == 5'd1);

  nco u_nco_0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .advance  (advance),
    .restart  (restart),
    .new_word (tx_config.carrier0_freq),
    .cosine   (cosine[0]),
    .sine     (sine[0])
  );

  nco u_nco_1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .advance  (advance),
    .restart  (restart),
    .new_word (tx_config.carrier1_freq),
    .cosine   (cosine[1]),
    .sine     (sine[1])
  );

  // MIXERS
  for (genvar c = 0; c < 2; c++) begin : gen_mixer
    complex_multiplier u_mixer (
      .clk (clk),
      .a_i (stream[32*c +: 16]),
      .a_q (stream[32*c+16 +: 16]),
      .b_i (cosine[c]),
      .b_q (sine[c]),
      .y_i (lane[c][15:0]),
      .y_q (lane[c][31:16])
    );
  end

  // COMPOSITE AND DAC
  composite_sum #(
    .NUM_BANDS (NUM_BANDS)
  ) u_composite_sum (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane        (lane),
    .anti_signal (anti_signal),
    .dac_data    (dac_data)
  );

endmodule
