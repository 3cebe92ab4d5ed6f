// Carrier input, delay and upconverter joined as in the top level, for a synthesis of the path alone.
module carrier_path_unit
  import albacore_pkg::*;
#(
  parameter int NUM_BANDS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [63:0]                car_tdata,
  input  logic                       car_tvalid,
  input  tx_config_t                 tx_config,
  input  logic [NUM_BANDS-1:0][31:0] anti_signal,
  output tx_status_t                 tx_status,
  output logic                       beat_valid,
  output logic [63:0]                beat_data,
  output logic                       frame_start,
  output logic                       sample_first,
  output logic                       sample_last,
  output logic [15:0]                sample_index,
  output logic [31:0]                dac_data
);

  logic        delayed_valid;
  logic [63:0] delayed_data;
  logic        delayed_frame_start;

  carrier_input u_carrier_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .car_tdata    (car_tdata),
    .car_tvalid   (car_tvalid),
    .tx_config    (tx_config),
    .tx_status    (tx_status),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .frame_start  (frame_start),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample_index (sample_index)
  );

  carrier_delay u_carrier_delay (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .frame_start     (frame_start),
    .out_valid       (delayed_valid),
    .out_data        (delayed_data),
    .out_frame_start (delayed_frame_start)
  );

  carrier_upconverter #(
    .NUM_BANDS (NUM_BANDS)
  ) u_carrier_upconverter (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (delayed_valid),
    .beat_data   (delayed_data),
    .frame_start (delayed_frame_start),
    .tx_config   (tx_config),
    .anti_signal (anti_signal),
    .dac_data    (dac_data)
  );

endmodule
