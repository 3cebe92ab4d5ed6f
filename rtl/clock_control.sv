// Clock controllers, test clock mux and reset synchronizers of the upconverter.
module clock_control (
  input  logic tx_clk,
  input  logic obs_clk,
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic scan_occ_sel,                 // capture domain, 0 = tx, 1 = obs
  input  logic scan_occ_double,
  input  logic scan_occ_trigger,
  input  logic tx_rst_n,
  input  logic obs_rst_n,
  input  logic presetn,
  output logic tx_clk_core,
  output logic obs_clk_core,
  output logic pclk_core,
  output logic tx_rst_core_n,
  output logic obs_rst_core_n,
  output logic prst_core_n
);

  logic tx_selected;

  assign tx_selected = ~scan_occ_sel;

  // FAST CLOCK CONTROLLERS
  occ_controller u_tx_occ (
    .fast_clk     (tx_clk),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .select       (tx_selected),
    .double_pulse (scan_occ_double),
    .trigger      (scan_occ_trigger),
    .clk_out      (tx_clk_core)
  );

  occ_controller u_obs_occ (
    .fast_clk     (obs_clk),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .select       (scan_occ_sel),
    .double_pulse (scan_occ_double),
    .trigger      (scan_occ_trigger),
    .clk_out      (obs_clk_core)
  );

  // PCLK TEST MUX
  clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (pclk_core)
  );

  // RESET SYNCHRONIZERS
  reset_sync u_tx_reset_sync (
    .clk       (tx_clk_core),
    .rst_n     (tx_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (tx_rst_core_n)
  );

  reset_sync u_obs_reset_sync (
    .clk       (obs_clk_core),
    .rst_n     (obs_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (obs_rst_core_n)
  );

  reset_sync u_pclk_reset_sync (
    .clk       (pclk_core),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (prst_core_n)
  );

endmodule
