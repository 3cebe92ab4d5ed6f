// Basis generator of one band alone, as a top for synthesis.
module basis_generator_unit
  import albacore_pkg::*;
#(
  parameter int NUM_BANDS = 2                    // set by the synthesis script, unused
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          beat_valid,
  input  logic [63:0]   beat_data,
  input  logic          frame_start,
  input  logic          sample_last,
  input  logic [15:0]   sample_index,
  input  tx_config_t    tx_config,
  input  band_config_t  band_config,
  output logic          basis_valid,
  output logic [15:0]   basis_index,
  output logic [255:0]  basis,
  input  logic          history_request,
  input  logic [7:0]    history_address,
  output logic          history_valid,
  output logic [255:0]  history_data
);

  basis_generator u_basis_generator (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .frame_start     (frame_start),
    .sample_last     (sample_last),
    .sample_index    (sample_index),
    .tx_config       (tx_config),
    .band_config     (band_config),
    .basis_valid     (basis_valid),
    .basis_index     (basis_index),
    .basis           (basis),
    .history_request (history_request),
    .history_address (history_address),
    .history_valid   (history_valid),
    .history_data    (history_data)
  );

endmodule
