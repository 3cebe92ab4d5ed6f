`timescale 1ns/1ps

module albacore_duc_tb;
  import albacore_pkg::*;

  // RUN SETTINGS
  string       test = "open";
  int unsigned seed = 1;
  real         tx_period = 1.0;
  real         obs_period;
  real         apb_period;
  longint      watchdog_cycles = 400_000;

  // CLOCKS AND RESETS
  logic tx_clk = 1'b0;
  logic obs_clk = 1'b0;
  logic pclk = 1'b0;
  logic tx_rst_n = 1'b0;
  logic obs_rst_n = 1'b0;
  logic presetn = 1'b0;

  // PORTS
  logic [63:0] car_tdata = '0;
  logic        car_tvalid = 1'b0;
  logic [31:0] dac_data;
  logic [13:0] obs_data_i = '0;
  logic [13:0] obs_data_q = '0;
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_mode = 1'b0;
  logic        scan_occ_sel = 1'b0;
  logic        scan_occ_double = 1'b0;
  logic        scan_occ_trigger = 1'b0;
  logic [15:0] scan_out;

  // DEVICE UNDER TEST
  albacore_duc dut (
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .obs_clk          (obs_clk),
    .obs_rst_n        (obs_rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_clk         (1'b0),
    .scan_en          (1'b0),
    .scan_mode        (scan_mode),
    .scan_occ_sel     (scan_occ_sel),
    .scan_occ_double  (scan_occ_double),
    .scan_occ_trigger (scan_occ_trigger),
    .scan_in          (16'h0000),
    .scan_out         (scan_out),
    .car_tdata        (car_tdata),
    .car_tvalid       (car_tvalid),
    .dac_data         (dac_data),
    .obs_data_i       (obs_data_i),
    .obs_data_q       (obs_data_q),
    .apb_addr         (apb_addr),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr)
  );

  `include "bench_common.svh"
  `include "bench_sources.svh"
  `include "bench_loop.svh"
  `include "bench_open.svh"
  `include "bench_workload.svh"
  `include "bench_resets.svh"
  `include "bench_review.svh"
  `include "bench_registers.svh"
  `include "bench_capture.svh"
  `include "bench_lock_sync.svh"
  `include "bench_pairs.svh"

  // RUN
  initial begin : run
    string value;

    if ($value$plusargs("test=%s", value))
      test = value;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", tx_period));
    obs_period = tx_period * 4.0 / 3.0;
    apb_period = tx_period * 10.0;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    $display("run test=%s seed=%0d tx period %.3f ns", test, seed, tx_period);

    start_clocks(1'b1);

    case (test)
      "open":      run_open();
      "workload":  run_workload();
      "resets":    run_resets(1'b1);
      "restarts":  run_resets(1'b0);
      "syncs":     run_syncs();
      "loop":      run_loop_review();
      "delay":     run_delay();
      "registers": run_registers();
      "version":   run_version();
      "capture":   run_capture();
      "lock_sync": run_lock_sync();
      "pairs":     run_pair_test();
      default:     fail($sformatf("unknown test '%s'", test));
    endcase

    finish_run();
  end

  // WATCHDOG
  initial begin : watchdog
    wait (clocks_started);
    #(real'(watchdog_cycles) * tx_period);
    fail($sformatf("watchdog: the run did not end within %0d tx cycles", watchdog_cycles));
    finish_run();
  end

endmodule
