// Shift bench that pushes a pseudo-random stream through every scan chain of the gate netlist.
module scan_shift_tb;

  timeunit 1ps;
  timeprecision 1fs;

  `include "scan_chains.svh"

  localparam realtime SCAN_PERIOD = 10000.0;
  localparam int MARGIN_CYCLES = 32;
  localparam int MIN_MATCH = 32;             // bits a measured length must explain
  localparam int SHIFT_CYCLES = 2 * LONGEST_CHAIN + MARGIN_CYCLES;
  localparam realtime WATCHDOG = (SHIFT_CYCLES + 16) * SCAN_PERIOD;

  // CLOCKS, RESETS AND SCAN CONTROL
  logic tx_clk = 1'b0;
  logic obs_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic tx_rst_n = 1'b1;
  logic obs_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic scan_occ_sel = 1'b0;
  logic scan_occ_double = 1'b0;
  logic scan_occ_trigger = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // FUNCTIONAL PORTS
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

  // DESIGN
  albacore_duc dut (
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .obs_clk          (obs_clk),
    .obs_rst_n        (obs_rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_occ_sel     (scan_occ_sel),
    .scan_occ_double  (scan_occ_double),
    .scan_occ_trigger (scan_occ_trigger),
    .scan_in          (scan_in),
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

  // STREAMS
  // sent[c][t] goes in before rising edge t, and seen[c][t] is scan_out after t rising edges.
  bit   sent [CHAIN_COUNT][SHIFT_CYCLES];
  logic seen [CHAIN_COUNT][SHIFT_CYCLES];
  bit [31:0] state [CHAIN_COUNT];
  int seed = 1;
  int passed = 0;
  int failed = 0;

  function automatic bit next_bit(int chain);
    bit [31:0] x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[0];
  endfunction

  // SHIFT
  task automatic shift();
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      #(SCAN_PERIOD / 4.0);
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        seen[c][t] = scan_out[c];
        sent[c][t] = next_bit(c);
        scan_in[c] = sent[c][t];
      end
      #(SCAN_PERIOD / 4.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end
  endtask

  // MEASURE
  // The shortest lag and sense that explain every output from that lag on, or -1.
  task automatic measure(int chain, output int lag, output bit inverted);
    for (lag = 0; lag <= SHIFT_CYCLES - MIN_MATCH; lag++) begin
      for (int sense = 0; sense < 2; sense++) begin
        bit fits = 1'b1;
        for (int t = lag; t < SHIFT_CYCLES && fits; t++) begin
          fits = seen[chain][t] === (sent[chain][t - lag] ^ sense[0]);
        end
        if (fits) begin
          inverted = sense[0];
          return;
        end
      end
    end
    lag = -1;
    inverted = 1'b0;
  endtask

  // CHECK
  // Outputs before the expected length show the chain's start state and are not judged.
  task automatic check_chain(int chain);
    int length = chain_length(chain);
    bit expected_inverted = chain_inverted(chain);
    int wrong = 0;
    int unknown = 0;
    int first_unknown = -1;
    int lag;
    bit inverted;
    string measured;
    string unknown_from;

    for (int t = length; t < SHIFT_CYCLES; t++) begin
      if (seen[chain][t] !== 1'b0 && seen[chain][t] !== 1'b1) begin
        unknown++;
        first_unknown = first_unknown < 0 ? t : first_unknown;
      end else if (seen[chain][t] !== (sent[chain][t - length] ^ expected_inverted)) begin
        wrong++;
      end
    end

    measure(chain, lag, inverted);
    if (lag < 0) begin
      measured = "no length";
    end else begin
      measured = $sformatf("%0d cycles %s", lag, inverted ? "inverted" : "not inverted");
    end
    unknown_from = "";
    if (first_unknown >= 0) begin
      unknown_from = $sformatf(" from cycle %0d", first_unknown);
    end

    if (wrong == 0 && unknown == 0 && lag == length && inverted == expected_inverted) begin
      passed++;
      $display("pass chain %0d: %s", chain, measured);
    end else begin
      failed++;
      $display("FAIL chain %0d: measured %s, expected %0d cycles %s, %0d of %0d bits wrong, %0d unknown%s",
               chain, measured, length, expected_inverted ? "inverted" : "not inverted", wrong,
               SHIFT_CYCLES - length, unknown, unknown_from);
    end
  endtask

  // RUN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      state[c] = 32'h9e37_79b9 * (c + 1) ^ seed;
      state[c] = state[c] == 0 ? 32'd1 : state[c];
    end
    $display("shift: %0d chains, %0d cycles of scan_clk, seed %0d", CHAIN_COUNT, SHIFT_CYCLES, seed);

    shift();
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      check_chain(c);
    end

    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift failed on %0d chains", failed);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $fatal(1, "watchdog expired");
  end

endmodule
