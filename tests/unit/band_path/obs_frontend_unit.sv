// Observation front end of one band alone, as a top for synthesis.
module obs_frontend_unit
#(
  parameter int NUM_BANDS = 2                    // set by the synthesis script, unused
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [27:0]   obs_sample,
  input  logic          restart,
  input  logic [15:0]   restart_index,
  input  logic [31:0]   band_freq,
  output logic [15:0]   obs_index,
  output logic [7:0]    error_count_gray,
  input  logic          read_clk,
  input  logic          error_read_enable,
  input  logic [6:0]    error_read_address,
  output logic [63:0]   error_read_data
);

  obs_frontend u_obs_frontend (
    .clk                (clk),
    .rst_n              (rst_n),
    .obs_sample         (obs_sample),
    .restart            (restart),
    .restart_index      (restart_index),
    .band_freq          (band_freq),
    .obs_index          (obs_index),
    .error_count_gray   (error_count_gray),
    .read_clk           (read_clk),
    .error_read_enable  (error_read_enable),
    .error_read_address (error_read_address),
    .error_read_data    (error_read_data)
  );

endmodule
