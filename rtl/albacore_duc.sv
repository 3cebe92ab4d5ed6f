// Sparse-band upconverter with adaptive leakage cancellation, flat top level.
module albacore_duc
  import albacore_pkg::*;
#(
  parameter int NUM_BANDS = 2
) (
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        obs_clk,
  input  logic        obs_rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        scan_occ_sel,
  input  logic        scan_occ_double,
  input  logic        scan_occ_trigger,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic [63:0] car_tdata,
  input  logic        car_tvalid,
  output logic [31:0] dac_data,

  input  logic [13:0] obs_data_i,
  input  logic [13:0] obs_data_q,

  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr
);

  // CLOCKS AND RESETS
  logic tx_clk_core;
  logic obs_clk_core;
  logic pclk_core;
  logic tx_rst_core_n;
  logic obs_rst_core_n;
  logic prst_core_n;

  clock_control u_clock_control (
    .tx_clk           (tx_clk),
    .obs_clk          (obs_clk),
    .pclk             (pclk),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_occ_sel     (scan_occ_sel),
    .scan_occ_double  (scan_occ_double),
    .scan_occ_trigger (scan_occ_trigger),
    .tx_rst_n         (tx_rst_n),
    .obs_rst_n        (obs_rst_n),
    .presetn          (presetn),
    .tx_clk_core      (tx_clk_core),
    .obs_clk_core     (obs_clk_core),
    .pclk_core        (pclk_core),
    .tx_rst_core_n    (tx_rst_core_n),
    .obs_rst_core_n   (obs_rst_core_n),
    .prst_core_n      (prst_core_n)
  );

  // Chains are stitched after placement; the ports stand here so that the
  // RTL and the hand-off views agree.
  assign scan_out = '0;

  // REGISTER ACCESS
  logic        tx_request;
  logic        tx_write;
  logic [10:0] tx_address;
  logic [31:0] tx_write_data;
  logic        tx_response;
  logic [31:0] tx_read_data;
  logic        tx_error;
  logic        obs_request;
  logic        obs_write;
  logic [10:0] obs_address;
  logic [31:0] obs_write_data;
  logic        obs_response;
  logic [31:0] obs_read_data;
  logic        obs_error;

  apb_regs u_apb_regs (
    .pclk           (pclk_core),
    .prst_n         (prst_core_n),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .tx_clk         (tx_clk_core),
    .tx_rst_n       (tx_rst_core_n),
    .tx_request     (tx_request),
    .tx_write       (tx_write),
    .tx_address     (tx_address),
    .tx_write_data  (tx_write_data),
    .tx_response    (tx_response),
    .tx_read_data   (tx_read_data),
    .tx_error       (tx_error),
    .obs_clk        (obs_clk_core),
    .obs_rst_n      (obs_rst_core_n),
    .obs_request    (obs_request),
    .obs_write      (obs_write),
    .obs_address    (obs_address),
    .obs_write_data (obs_write_data),
    .obs_response   (obs_response),
    .obs_read_data  (obs_read_data),
    .obs_error      (obs_error)
  );

  // TX CONFIGURATION
  tx_config_t                    tx_config;
  tx_status_t                    tx_status;
  band_config_t [NUM_BANDS-1:0]  band_config;
  band_status_t [NUM_BANDS-1:0]  band_status;
  logic [NUM_BANDS-1:0]          apb_weight_write;
  logic [2:0]                    apb_weight_term;
  logic [47:0]                   apb_weight_data;
  logic [NUM_BANDS-1:0]          apb_weight_commit;
  logic [2:0]                    weight_read_term;
  logic [NUM_BANDS-1:0][47:0]    weight_read_data;
  logic                          obs_acknowledged;
  logic                          realigned;

  config_tx #(
    .NUM_BANDS (NUM_BANDS)
  ) u_config_tx (
    .clk               (tx_clk_core),
    .rst_n             (tx_rst_core_n),
    .request           (tx_request),
    .write             (tx_write),
    .address           (tx_address),
    .write_data        (tx_write_data),
    .response          (tx_response),
    .read_data         (tx_read_data),
    .error             (tx_error),
    .tx_config         (tx_config),
    .tx_status         (tx_status),
    .band_config       (band_config),
    .band_status       (band_status),
    .weight_write      (apb_weight_write),
    .weight_term       (apb_weight_term),
    .weight_data       (apb_weight_data),
    .weight_commit     (apb_weight_commit),
    .weight_read_term  (weight_read_term),
    .weight_read_data  (weight_read_data),
    .obs_acknowledged  (obs_acknowledged),
    .realigned         (realigned)
  );

  // CARRIER INPUT
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        frame_start;
  logic        sample_first;
  logic        sample_last;
  logic [15:0] sample_index;

  carrier_input u_carrier_input (
    .clk          (tx_clk_core),
    .rst_n        (tx_rst_core_n),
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

  // CARRIER PATH
  logic        delayed_valid;
  logic [63:0] delayed_data;
  logic        delayed_frame_start;

  carrier_delay u_carrier_delay (
    .clk             (tx_clk_core),
    .rst_n           (tx_rst_core_n),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .frame_start     (frame_start),
    .out_valid       (delayed_valid),
    .out_data        (delayed_data),
    .out_frame_start (delayed_frame_start)
  );

  logic [NUM_BANDS-1:0][31:0] anti_signal;

  carrier_upconverter #(
    .NUM_BANDS (NUM_BANDS)
  ) u_carrier_upconverter (
    .clk         (tx_clk_core),
    .rst_n       (tx_rst_core_n),
    .beat_valid  (delayed_valid),
    .beat_data   (delayed_data),
    .frame_start (delayed_frame_start),
    .tx_config   (tx_config),
    .anti_signal (anti_signal),
    .dac_data    (dac_data)
  );

  // OBSERVATION LINK
  logic                       obs_restart;
  logic [15:0]                obs_restart_index;
  logic [NUM_BANDS-1:0][31:0] obs_band_freq;
  logic [NUM_BANDS-1:0][31:0] tx_band_freq;
  logic [27:0]                obs_sample;

  for (genvar band = 0; band < NUM_BANDS; band++) begin : gen_band_freq
    assign tx_band_freq[band] = band_config[band].band_freq;
  end

  obs_link #(
    .NUM_BANDS (NUM_BANDS)
  ) u_obs_link (
    .tx_clk            (tx_clk_core),
    .tx_rst_n          (tx_rst_core_n),
    .frame_start       (frame_start),
    .sample_first      (sample_first),
    .sample_index      (sample_index),
    .band_freq         (tx_band_freq),
    .obs_acknowledged  (obs_acknowledged),
    .realigned         (realigned),
    .obs_clk           (obs_clk_core),
    .obs_rst_n         (obs_rst_core_n),
    .obs_data_i        (obs_data_i),
    .obs_data_q        (obs_data_q),
    .obs_sample        (obs_sample),
    .obs_restart       (obs_restart),
    .obs_restart_index (obs_restart_index),
    .obs_band_freq     (obs_band_freq)
  );

  // OBS CONFIGURATION
  logic [NUM_BANDS-1:0][15:0] obs_index;

  config_obs #(
    .NUM_BANDS (NUM_BANDS)
  ) u_config_obs (
    .clk         (obs_clk_core),
    .rst_n       (obs_rst_core_n),
    .request     (obs_request),
    .write       (obs_write),
    .address     (obs_address),
    .write_data  (obs_write_data),
    .response    (obs_response),
    .read_data   (obs_read_data),
    .error       (obs_error),
    .obs_restart (obs_restart),
    .obs_index   (obs_index),
    .obs_sample  (obs_sample)
  );

  // BANDS
  logic [NUM_BANDS-1:0]         history_request;
  logic [7:0]                   history_address;
  logic [NUM_BANDS-1:0]         history_valid;
  logic [NUM_BANDS-1:0][255:0]  history_data;
  logic [NUM_BANDS-1:0]         error_read_enable;
  logic [6:0]                   error_read_address;
  logic [NUM_BANDS-1:0][63:0]   error_read_data;
  logic [NUM_BANDS-1:0][7:0]    error_count_gray;
  logic [15:0]                  ring_index;
  logic [NUM_BANDS-1:0][47:0]   ring_data;
  logic [NUM_BANDS-1:0]         ring_hit;
  logic [2:0]                   rls_read_term;
  logic [NUM_BANDS-1:0][47:0]   rls_read_data;
  logic [NUM_BANDS-1:0]         rls_weight_write;
  logic [2:0]                   rls_weight_term;
  logic [47:0]                  rls_weight_data;
  logic [NUM_BANDS-1:0]         rls_weight_commit;
  logic [NUM_BANDS-1:0]         weight_swapped;

  for (genvar band = 0; band < NUM_BANDS; band++) begin : gen_band
    logic         basis_valid;
    logic [15:0]  basis_index;
    logic [255:0] basis;

    basis_generator u_basis_generator (
      .clk             (tx_clk_core),
      .rst_n           (tx_rst_core_n),
      .beat_valid      (beat_valid),
      .beat_data       (beat_data),
      .frame_start     (frame_start),
      .sample_last     (sample_last),
      .sample_index    (sample_index),
      .tx_config       (tx_config),
      .band_config     (band_config[band]),
      .basis_valid     (basis_valid),
      .basis_index     (basis_index),
      .basis           (basis),
      .history_request (history_request[band]),
      .history_address (history_address),
      .history_valid   (history_valid[band]),
      .history_data    (history_data[band])
    );

    cancel_synth u_cancel_synth (
      .clk               (tx_clk_core),
      .rst_n             (tx_rst_core_n),
      .frame_start       (frame_start),
      .basis_valid       (basis_valid),
      .basis_index       (basis_index),
      .basis             (basis),
      .band_config       (band_config[band]),
      .anti_signal       (anti_signal[band]),
      .apb_weight_write  (apb_weight_write[band]),
      .apb_weight_term   (apb_weight_term),
      .apb_weight_data   (apb_weight_data),
      .apb_weight_commit (apb_weight_commit[band]),
      .weight_read_term  (weight_read_term),
      .weight_read_data  (weight_read_data[band]),
      .rls_weight_write  (rls_weight_write[band]),
      .rls_weight_term   (rls_weight_term),
      .rls_weight_data   (rls_weight_data),
      .rls_weight_commit (rls_weight_commit[band]),
      .rls_read_term     (rls_read_term),
      .rls_read_data     (rls_read_data[band]),
      .weight_swapped    (weight_swapped[band]),
      .ring_index        (ring_index),
      .ring_data         (ring_data[band]),
      .ring_hit          (ring_hit[band])
    );

    obs_frontend u_obs_frontend (
      .clk                (obs_clk_core),
      .rst_n              (obs_rst_core_n),
      .obs_sample         (obs_sample),
      .restart            (obs_restart),
      .restart_index      (obs_restart_index),
      .band_freq          (obs_band_freq[band]),
      .obs_index          (obs_index[band]),
      .error_count_gray   (error_count_gray[band]),
      .read_clk           (tx_clk_core),
      .error_read_enable  (error_read_enable[band]),
      .error_read_address (error_read_address),
      .error_read_data    (error_read_data[band])
    );
  end

  // RLS ENGINE
  rls_engine #(
    .NUM_BANDS (NUM_BANDS)
  ) u_rls_engine (
    .clk                (tx_clk_core),
    .rst_n              (tx_rst_core_n),
    .frame_start        (frame_start),
    .sample_index       (sample_index),
    .obs_acknowledged   (obs_acknowledged),
    .band_config        (band_config),
    .band_status        (band_status),
    .history_request    (history_request),
    .history_address    (history_address),
    .history_valid      (history_valid),
    .history_data       (history_data),
    .error_read_enable  (error_read_enable),
    .error_read_address (error_read_address),
    .error_read_data    (error_read_data),
    .error_count_gray   (error_count_gray),
    .ring_index         (ring_index),
    .ring_data          (ring_data),
    .ring_hit           (ring_hit),
    .weight_read_term   (rls_read_term),
    .weight_read_data   (rls_read_data),
    .weight_write       (rls_weight_write),
    .weight_term        (rls_weight_term),
    .weight_data        (rls_weight_data),
    .weight_commit      (rls_weight_commit),
    .weight_swapped     (weight_swapped)
  );

endmodule
