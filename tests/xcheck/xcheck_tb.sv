// Four-state check that no control output of the upconverter is unknown after reset.
module xcheck_tb
  import albacore_pkg::*;
#(
  parameter int NUM_BANDS = 2
);

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime TX_PERIOD = 1000.0;
  localparam realtime OBS_PERIOD = 1333.3;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam realtime DRIVE_DELAY = 1000.0;  // APB inputs change this long after the pclk edge
  localparam int TX_RESET_CYCLES = 32;
  localparam int OBS_RESET_CYCLES = 24;
  localparam int PCLK_RESET_CYCLES = 4;
  localparam int CHECK_DELAY_CYCLES = 4;     // own clock cycles from a reset release to the first check
  localparam int IDLE_CYCLES = 3000;         // tx cycles with the APB idle
  localparam int TAIL_CYCLES = 200;
  localparam int READY_TIMEOUT = 64;         // pclk cycles
  localparam realtime WATCHDOG = 40_000_000.0;

  typedef struct {
    string  name;
    longint samples;
    longint unknown;
  } watch_t;

  // CLOCKS AND RESETS
  logic tx_clk = 1'b0;
  logic obs_clk = 1'b0;
  logic pclk = 1'b0;
  logic tx_rst_n = 1'b0;
  logic obs_rst_n = 1'b0;
  logic presetn = 1'b0;

  // PORTS
  logic [15:0] scan_in = 'x;
  logic        scan_occ_sel = 1'bx;
  logic        scan_occ_double = 1'bx;
  logic        scan_occ_trigger = 1'bx;
  logic [15:0] scan_out;
  logic [63:0] car_tdata = 'x;
  logic        car_tvalid = 1'bx;
  logic [31:0] dac_data;
  logic [13:0] obs_data_i = 'x;
  logic [13:0] obs_data_q = 'x;
  logic [11:0] apb_addr = 'x;
  logic        apb_sel = 1'bx;
  logic        apb_enable = 1'bx;
  logic        apb_write = 1'bx;
  logic [31:0] apb_wdata = 'x;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  // DESIGN
  // Mission mode, so the test inputs are tied and scan_clk is held low. A gate netlist has its band count
  // built in, and NUM_BANDS must then be set to match it.
  albacore_duc
`ifndef GATE_NETLIST
  #(
    .NUM_BANDS (NUM_BANDS)
  )
`endif
  dut (
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .obs_clk          (obs_clk),
    .obs_rst_n        (obs_rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_clk         (1'b0),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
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

  // CLOCK GENERATION
  realtime tx_offset;
  realtime obs_offset;
  realtime pclk_offset;

  initial begin
    tx_offset = $urandom_range(0, int'(TX_PERIOD) - 1);
    obs_offset = $urandom_range(0, int'(OBS_PERIOD) - 1);
    pclk_offset = $urandom_range(0, int'(PCLK_PERIOD) - 1);
    $display("xcheck: first rising edges at tx %0.0f ps, obs %0.0f ps, pclk %0.0f ps", tx_offset, obs_offset,
      pclk_offset);
  end

  initial begin
    #0;
    #(tx_offset);
    forever begin
      tx_clk = 1'b1;
      #(TX_PERIOD / 2.0);
      tx_clk = 1'b0;
      #(TX_PERIOD / 2.0);
    end
  end

  initial begin
    #0;
    #(obs_offset);
    forever begin
      obs_clk = 1'b1;
      #(OBS_PERIOD / 2.0);
      obs_clk = 1'b0;
      #(OBS_PERIOD / 2.0);
    end
  end

  initial begin
    #0;
    #(pclk_offset);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // RESETS
  // Each reset is low from time zero for exactly its minimum length, so its clock has that many rising edges
  // in it whatever the start phase.
  logic tx_checking = 1'b0;
  logic apb_checking = 1'b0;

  initial begin
    #(TX_RESET_CYCLES * TX_PERIOD);
    tx_rst_n = 1'b1;
    repeat (CHECK_DELAY_CYCLES) @(posedge tx_clk);
    tx_checking = 1'b1;
  end

  initial begin
    #(OBS_RESET_CYCLES * OBS_PERIOD);
    obs_rst_n = 1'b1;
  end

  // The APB select and enable are unknown until the APB side leaves reset, and idle after it.
  initial begin
    #(PCLK_RESET_CYCLES * PCLK_PERIOD);
    presetn = 1'b1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    repeat (CHECK_DELAY_CYCLES) @(posedge pclk);
    apb_checking = 1'b1;
  end

  // OUTPUT WATCH
  watch_t watches [5];
  localparam int WATCH_DAC = 0;
  localparam int WATCH_SCAN = 1;
  localparam int WATCH_READY = 2;
  localparam int WATCH_SLVERR = 3;
  localparam int WATCH_RDATA = 4;

  initial begin
    watches[WATCH_DAC] = '{"dac_data", 0, 0};
    watches[WATCH_SCAN] = '{"scan_out", 0, 0};
    watches[WATCH_READY] = '{"apb_ready", 0, 0};
    watches[WATCH_SLVERR] = '{"apb_slverr", 0, 0};
    watches[WATCH_RDATA] = '{"apb_rdata", 0, 0};
  end

  function automatic void sample(int index, logic unknown);
    watches[index].samples++;
    if (unknown) begin
      if (watches[index].unknown == 0) begin
        $display("xcheck: %s first unknown at %0.1f ns", watches[index].name, $realtime / 1000.0);
      end
      watches[index].unknown++;
    end
  endfunction

  // Outputs are sampled in mid-cycle, where a receiving register would see them settled.
  always @(negedge tx_clk) begin
    if (tx_checking) begin
      sample(WATCH_DAC, $isunknown(dac_data));
      sample(WATCH_SCAN, $isunknown(scan_out));
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      sample(WATCH_READY, $isunknown(apb_ready));
      sample(WATCH_SLVERR, $isunknown(apb_slverr));
      if (apb_ready === 1'b1) begin
        sample(WATCH_RDATA, $isunknown(apb_rdata));
      end
    end
  end

  // REGISTER READS
  int reads = 0;
  int reads_lost = 0;

  task automatic apb_read(logic [11:0] address);
    int waited;

    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_addr = address;
    apb_write = 1'b0;
    apb_sel = 1'b1;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_enable = 1'b1;

    waited = 0;
    forever begin
      @(negedge pclk);
      if (apb_ready === 1'b1) begin
        $display("read 0x%03h: data 0x%08h, slverr %b, after %0d waits", address, apb_rdata, apb_slverr, waited);
        break;
      end
      waited++;
      if (waited == READY_TIMEOUT) begin
        $display("xcheck: read of 0x%03h got no apb_ready in %0d pclk cycles", address, READY_TIMEOUT);
        reads_lost++;
        break;
      end
    end

    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_addr = 'x;
    apb_write = 1'bx;
    reads++;
    repeat ($urandom_range(0, 3)) @(posedge pclk);
  endtask

  // Registers whose value depends on the unknown data inputs (OBS_SAMPLE) or that have no reset value
  // (OBS_INDEX) are not read. The last three addresses end with an error.
  task automatic read_registers();
    logic [11:0] band_base;

    apb_read(REG_VERSION);
    apb_read(REG_CONTROL);
    apb_read(REG_STATUS);
    apb_read(REG_MISSING_COUNT);
    apb_read(REG_CARRIER0_FREQ);
    apb_read(REG_CARRIER1_FREQ);
    apb_read(REG_SYNC_COUNT);
    apb_read(REG_LATENCY);

    for (int band = 0; band < NUM_BANDS; band++) begin
      band_base = BAND_BASE + 12'(band) * BAND_STRIDE;
      apb_read(band_base + BAND_CONTROL);
      apb_read(band_base + BAND_FREQ);
      apb_read(band_base + BAND_LAMBDA);
      apb_read(band_base + BAND_STATUS);
      apb_read(band_base + BAND_UPDATE_COUNT);
      apb_read(band_base + BAND_ERROR_POWER);
      apb_read(band_base + BAND_PROBE_POWER);
      apb_read(band_base + BAND_WEIGHT_COMMIT);
      apb_read(band_base + BAND_WEIGHT);
      apb_read(band_base + BAND_WEIGHT + 12'h4);
      apb_read(band_base + BAND_WEIGHT + 12'h38);
      apb_read(band_base + BAND_WEIGHT + 12'h3C);
    end

    apb_read(REG_OBS_STATUS);
    apb_read(12'h080);
    apb_read(12'h002);
    apb_read(BAND_BASE + 12'(NUM_BANDS) * BAND_STRIDE);
  endtask

  // RUN
  int passed = 0;
  int failed = 0;

  initial begin : run
    wait (tx_checking && apb_checking);
    repeat (IDLE_CYCLES) @(posedge tx_clk);
    read_registers();
    repeat (TAIL_CYCLES) @(posedge tx_clk);

    foreach (watches[i]) begin
      $display("xcheck: %s %0d samples, %0d unknown", watches[i].name, watches[i].samples, watches[i].unknown);
      if (watches[i].samples == 0 || watches[i].unknown != 0) begin
        failed++;
      end else begin
        passed++;
      end
    end
    $display("xcheck: %0d reads, %0d without apb_ready", reads, reads_lost);
    if (reads_lost != 0) begin
      failed++;
    end else begin
      passed++;
    end

    $display("xcheck: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("an output was unknown after reset or a read did not end");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $fatal(1, "watchdog expired");
  end

endmodule
