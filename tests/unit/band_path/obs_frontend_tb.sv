// Observation front end checked against expected vectors, with the error buffer read on the tx clock.
module obs_frontend_tb;

  localparam int RESET_CYCLES = 10;

  logic obs_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rst_n = 1'b0;

  always #667 obs_clk = ~obs_clk;
  always #500 tx_clk = ~tx_clk;

  // DEVICE
  logic [27:0] obs_sample = '0;
  logic        restart = 1'b0;
  logic [15:0] restart_index = '0;
  logic [31:0] band_freq = '0;
  logic [15:0] obs_index;
  logic [7:0]  error_count_gray;
  logic        error_read_enable = 1'b0;
  logic [6:0]  error_read_address = '0;
  logic [63:0] error_read_data;

  obs_frontend u_obs_frontend (
    .clk                (obs_clk),
    .rst_n              (rst_n),
    .obs_sample         (obs_sample),
    .restart            (restart),
    .restart_index      (restart_index),
    .band_freq          (band_freq),
    .obs_index          (obs_index),
    .error_count_gray   (error_count_gray),
    .read_clk           (tx_clk),
    .error_read_enable  (error_read_enable),
    .error_read_address (error_read_address),
    .error_read_data    (error_read_data)
  );

  int errors = 0;
  int checks = 0;
  int obs_cycle = 0;
  int entries_read = 0;
  int restarts = 0;
  bit done = 0;

  int          entry_edge [$];
  logic [63:0] entry_data [$];

  task automatic compare(string what, string place, int number, logic [63:0] seen, logic [63:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      if (errors <= 20)
        $display("%s %0d: %s is %h, expected %h", place, number, what, seen, expected);
    end
  endtask

  // OBSERVATION SIDE
  initial begin
    string folder;
    int fd;
    int code;
    int edge_number;
    logic [63:0] data;
    logic [27:0] f_sample;
    logic        f_restart;
    logic [15:0] f_index;
    logic [31:0] f_freq;
    logic [15:0] expected_index;
    logic [7:0]  expected_gray;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors= folder");
    end
    fd = $fopen({folder, "/obs_entries.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open the entries in %s", folder);
    end
    while ($fscanf(fd, "%h %h\n", edge_number, data) == 2) begin
      entry_edge.push_back(edge_number);
      entry_data.push_back(data);
    end
    $fclose(fd);

    fd = $fopen({folder, "/obs_samples.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open the samples in %s", folder);
    end
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h %h %h %h %h %h\n", f_sample, f_restart, f_index, f_freq, expected_index, expected_gray);
      if (code != 6) begin
        if (code > 0)
          $fatal(1, "line %0d has %0d fields", obs_cycle + 1, code);
        break;
      end
      @(posedge obs_clk);
      #1;
      rst_n = (obs_cycle >= RESET_CYCLES);
      obs_sample = f_sample;
      restart = f_restart;
      restart_index = f_index;
      band_freq = f_freq;
      if (f_restart)
        restarts++;
      #600;
      if (obs_cycle >= RESET_CYCLES + 1) begin
        compare("obs_index", "cycle", obs_cycle, 64'(obs_index), 64'(expected_index));
        compare("error_count_gray", "cycle", obs_cycle, 64'(error_count_gray), 64'(expected_gray));
      end
      obs_cycle++;
    end
    $fclose(fd);
    done = 1;
  end

  // TX SIDE
  // Each entry is read once its write edge has passed, at its index's address.
  initial begin
    int next;
    next = 0;
    while (!done) begin
      @(posedge tx_clk);
      #1;
      error_read_enable = 1'b0;
      if (next < entry_edge.size() && obs_cycle > entry_edge[next] + 1) begin
        error_read_enable = 1'b1;
        error_read_address = entry_data[next][54:48];
        @(posedge tx_clk);
        #1;
        error_read_enable = 1'b0;
        @(posedge tx_clk);
        #400;
        compare("error_read_data", "entry", next, error_read_data, entry_data[next]);
        entries_read++;
        next++;
      end
    end

    $display("obs_frontend_tb: %0d obs cycles, %0d restarts, %0d of %0d entries read, %0d checks, %0d errors",
      obs_cycle, restarts, entries_read, entry_edge.size(), checks, errors);
    if (entries_read < 100 || entries_read < entry_edge.size() - 2 || restarts < 3)
      $error("the vectors exercised too little");
    if (errors != 0)
      $error("%0d mismatches", errors);
    $finish;
  end

endmodule
