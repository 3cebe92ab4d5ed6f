// Basis generator and cancellation synthesizer of one band, checked cycle by cycle against expected vectors.
module band_path_tb;

  import albacore_pkg::*;

  localparam int RESET_CYCLES = 10;
  localparam int CHECK_FROM = RESET_CYCLES + 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = ~clk;

  // STIMULUS
  logic         beat_valid = 1'b0;
  logic [63:0]  beat_data = '0;
  logic         frame_start = 1'b0;
  logic         sample_last = 1'b0;
  logic [15:0]  sample_index = '0;
  tx_config_t   tx_config = '0;
  band_config_t band_config = '0;
  logic         apb_weight_write = 1'b0;
  logic [2:0]   apb_weight_term = '0;
  logic [47:0]  apb_weight_data = '0;
  logic         apb_weight_commit = 1'b0;
  logic         rls_weight_write = 1'b0;
  logic [2:0]   rls_weight_term = '0;
  logic [47:0]  rls_weight_data = '0;
  logic         rls_weight_commit = 1'b0;
  logic [2:0]   rls_read_term = '0;
  logic [2:0]   weight_read_term = '0;
  logic [15:0]  ring_index = '0;
  logic         history_request = 1'b0;
  logic [7:0]   history_address = '0;

  // DEVICES
  logic         basis_valid;
  logic [15:0]  basis_index;
  logic [255:0] basis;
  logic         history_valid;
  logic [255:0] history_data;
  logic [31:0]  anti_signal;
  logic [47:0]  weight_read_data;
  logic [47:0]  rls_read_data;
  logic         weight_swapped;
  logic [47:0]  ring_data;
  logic         ring_hit;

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

  // EXPECTED VALUES
  logic [31:0]  expected_anti;
  logic         expected_valid;
  logic [15:0]  expected_index;
  logic [255:0] expected_basis;
  logic         ring_checked;
  logic         expected_hit;
  logic [47:0]  expected_ring;
  logic         reads_checked;
  logic [47:0]  expected_rls_read;
  logic [47:0]  expected_weight_read;
  logic         expected_swapped;
  logic         history_checked;
  logic [255:0] expected_history;

  typedef struct {
    int           cycle;
    logic         checked;
    logic [255:0] data;
  } history_read_t;

  history_read_t pending_reads [$];

  int errors = 0;
  int checks = 0;
  int vectors = 0;
  int anti_nonzero = 0;
  int swaps = 0;
  int ring_hits = 0;
  int history_reads = 0;

  task automatic compare(string what, int cycle, logic [255:0] seen, logic [255:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      if (errors <= 20)
        $display("cycle %0d: %s is %h, expected %h", cycle, what, seen, expected);
    end
  endtask

  // RUN
  initial begin
    string path;
    int fd;
    int code;
    int cycle;
    logic        f_valid;
    logic [63:0] f_data;
    logic        f_first;
    logic        f_last;
    logic [15:0] f_index;
    logic [31:0] f_carrier0;
    logic [31:0] f_carrier1;
    logic [1:0]  f_product;
    logic [31:0] f_band_freq;
    logic        f_changed;
    logic [31:0] f_term_shift;
    logic        f_band_enable;
    logic        f_apb_write;
    logic [2:0]  f_apb_term;
    logic [47:0] f_apb_data;
    logic        f_apb_commit;
    logic        f_rls_write;
    logic [2:0]  f_rls_term;
    logic [47:0] f_rls_data;
    logic        f_rls_commit;
    logic [2:0]  f_rls_read_term;
    logic [2:0]  f_weight_read_term;
    logic [15:0] f_ring_index;
    logic        f_history_request;
    logic [7:0]  f_history_address;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    cycle = 0;
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
        f_valid, f_data, f_first, f_last, f_index, f_carrier0, f_carrier1, f_product, f_band_freq,
        f_changed, f_term_shift, f_band_enable, f_apb_write, f_apb_term, f_apb_data, f_apb_commit,
        f_rls_write, f_rls_term, f_rls_data, f_rls_commit, f_rls_read_term, f_weight_read_term,
        f_ring_index, f_history_request, f_history_address, expected_anti, expected_valid,
        expected_index, expected_basis, ring_checked, expected_hit, expected_ring, reads_checked,
        expected_rls_read, expected_weight_read, expected_swapped, history_checked, expected_history);
      if (code != 38) begin
        if (code > 0)
          $fatal(1, "line %0d of %s has %0d fields", cycle + 1, path, code);
        break;
      end

      // inputs of this cycle, after its edge
      @(posedge clk);
      #1;
      rst_n = (cycle >= RESET_CYCLES);
      beat_valid = f_valid;
      beat_data = f_data;
      frame_start = f_first;
      sample_last = f_last;
      sample_index = f_index;
      tx_config.enable = 1'b1;
      tx_config.carrier0_freq = f_carrier0;
      tx_config.carrier1_freq = f_carrier1;
      band_config.product = f_product;
      band_config.band_freq = f_band_freq;
      band_config.words_changed = f_changed;
      band_config.term_shift = f_term_shift;
      band_config.band_enable = f_band_enable;
      apb_weight_write = f_apb_write;
      apb_weight_term = f_apb_term;
      apb_weight_data = f_apb_data;
      apb_weight_commit = f_apb_commit;
      rls_weight_write = f_rls_write;
      rls_weight_term = f_rls_term;
      rls_weight_data = f_rls_data;
      rls_weight_commit = f_rls_commit;
      rls_read_term = f_rls_read_term;
      weight_read_term = f_weight_read_term;
      ring_index = f_ring_index;
      history_request = f_history_request;
      history_address = f_history_address;
      if (f_history_request) begin
        pending_reads.push_back('{cycle: cycle, checked: history_checked, data: expected_history});
      end

      // outputs of this cycle
      #400;
      if (cycle >= CHECK_FROM) begin
        compare("anti_signal", cycle, 256'(anti_signal), 256'(expected_anti));
        compare("basis_valid", cycle, 256'(basis_valid), 256'(expected_valid));
        compare("weight_swapped", cycle, 256'(weight_swapped), 256'(expected_swapped));
        if (anti_signal != '0)
          anti_nonzero++;
        if (weight_swapped === 1'b1)
          swaps++;
        if (expected_valid) begin
          vectors++;
          compare("basis_index", cycle, 256'(basis_index), 256'(expected_index));
          compare("basis", cycle, basis, expected_basis);
        end
        if (ring_checked) begin
          compare("ring_hit", cycle, 256'(ring_hit), 256'(expected_hit));
          compare("ring_data", cycle, 256'(ring_data), 256'(expected_ring));
          if (expected_hit)
            ring_hits++;
        end
        if (reads_checked) begin
          compare("rls_read_data", cycle, 256'(rls_read_data), 256'(expected_rls_read));
          compare("weight_read_data", cycle, 256'(weight_read_data), 256'(expected_weight_read));
        end
        if (history_valid !== 1'b0 && pending_reads.size() == 0) begin
          errors++;
          $display("cycle %0d: history_valid without a request", cycle);
        end
        if (history_valid === 1'b1 && pending_reads.size() > 0) begin
          history_read_t read;
          read = pending_reads.pop_front();
          history_reads++;
          checks++;
          if (cycle - read.cycle < 2 || cycle - read.cycle > 6) begin
            errors++;
            $display("cycle %0d: history read of cycle %0d answered after %0d cycles", cycle, read.cycle, cycle - read.cycle);
          end
          if (read.checked)
            compare("history_data", cycle, history_data, read.data);
        end
        if (pending_reads.size() > 0 && cycle - pending_reads[0].cycle > 6) begin
          errors++;
          $display("cycle %0d: history read of cycle %0d not answered", cycle, pending_reads[0].cycle);
          void'(pending_reads.pop_front());
        end
      end
      cycle++;
    end
    $fclose(fd);

    $display("%s: %0d cycles, %0d vectors, %0d nonzero anti-signal samples, %0d swaps, %0d ring hits, %0d history reads, %0d checks, %0d errors",
      path, cycle, vectors, anti_nonzero, swaps, ring_hits, history_reads, checks, errors);
    if (cycle < 1000 || vectors == 0 || anti_nonzero == 0)
      $error("the vectors exercised too little");
    if (errors != 0)
      $error("%0d mismatches", errors);
    $finish;
  end

endmodule
