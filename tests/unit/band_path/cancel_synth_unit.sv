// Cancellation synthesizer of one band alone, as a top for synthesis.
module cancel_synth_unit
  import albacore_pkg::*;
#(
  parameter int NUM_BANDS = 2                    // set by the synthesis script, unused
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          frame_start,
  input  logic          basis_valid,
  input  logic [15:0]   basis_index,
  input  logic [255:0]  basis,
  input  band_config_t  band_config,
  output logic [31:0]   anti_signal,
  input  logic          apb_weight_write,
  input  logic [2:0]    apb_weight_term,
  input  logic [47:0]   apb_weight_data,
  input  logic          apb_weight_commit,
  input  logic [2:0]    weight_read_term,
  output logic [47:0]   weight_read_data,
  input  logic          rls_weight_write,
  input  logic [2:0]    rls_weight_term,
  input  logic [47:0]   rls_weight_data,
  input  logic          rls_weight_commit,
  input  logic [2:0]    rls_read_term,
  output logic [47:0]   rls_read_data,
  output logic          weight_swapped,
  input  logic [15:0]   ring_index,
  output logic [47:0]   ring_data,
  output logic          ring_hit
);

  cancel_synth u_cancel_synth (
    .clk               (clk),
    .rst_n             (rst_n),
    .frame_start       (frame_start),
    .basis_valid       (basis_valid),
    .basis_index       (basis_index),
    .basis             (basis),
    .band_config       (band_config),
    .anti_signal       (anti_signal),
    .apb_weight_write  (apb_weight_write),
    .apb_weight_term   (apb_weight_term),
    .apb_weight_data   (apb_weight_data),
    .apb_weight_commit (apb_weight_commit),
    .weight_read_term  (weight_read_term),
    .weight_read_data  (weight_read_data),
    .rls_weight_write  (rls_weight_write),
    .rls_weight_term   (rls_weight_term),
    .rls_weight_data   (rls_weight_data),
    .rls_weight_commit (rls_weight_commit),
    .rls_read_term     (rls_read_term),
    .rls_read_data     (rls_read_data),
    .weight_swapped    (weight_swapped),
    .ring_index        (ring_index),
    .ring_data         (ring_data),
    .ring_hit          (ring_hit)
  );

endmodule
