// Fourth-order CIC decimator by 24 for one complex observation stream, with a serial comb.
module obs_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] sample,                    // {Q, I}, every cycle
  input  logic        sample_first,              // sample 0 of a restart: integrators restart from zero
  input  logic        sample_last,               // last sample of a frame
  input  logic [15:0] sample_index,              // frame index, with sample_last
  output logic        error_valid,
  output logic [15:0] error_index,
  output logic [47:0] error                      // rs(C4, 11, 24), {Q, I}
);

  localparam int ORDER = 4;
  localparam int WIDTH = 35;

  function automatic logic [23:0] round_output(logic [WIDTH-1:0] value);
    logic signed [WIDTH:0]    sum;
    logic signed [WIDTH-11:0] shifted;
    sum = (WIDTH+1)'(signed'(value)) + (WIDTH+1)'(1024);
    shifted = sum[WIDTH:11];
    if (shifted > 25'sd8388607)
      return 24'h7fffff;
    else if (shifted < -25'sd8388608)
      return 24'h800000;
    else
      return shifted[23:0];
  endfunction

  // INTEGRATORS
  // The flip-flops of the library have only an inverted output, so each
  // integrator is kept as its complement and its readers take the true value
  // from that output.
  logic [WIDTH-1:0] integrator_n [2][ORDER];
  logic [WIDTH-1:0] integrator [2][ORDER];
  logic [ORDER-1:0] restart;                     // level k restarts from zero in this cycle
  logic [ORDER-1:1] restart_delay;
  logic [ORDER:1]   last_delay;
  logic [15:0]      index_hold;
  logic             comb_pending;                // no output since the restart or reset
  logic             first_output;
  logic             index_clk;

  assign restart = {restart_delay, sample_first};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < ORDER; k++) begin
        integrator[c][k] = ~integrator_n[c][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_delay <= '0;
      last_delay <= '0;
      comb_pending <= 1'b1;
      first_output <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < ORDER; k++) begin
          integrator_n[c][k] <= '1;
        end
      end
    end else begin
      restart_delay <= restart[ORDER-2:0];
      last_delay <= {last_delay[ORDER-1:1], sample_last};
      comb_pending <= sample_first || (comb_pending && !sample_last);
      if (sample_last) begin
        first_output <= sample_first || comb_pending;
      end
      for (int c = 0; c < 2; c++) begin
        integrator_n[c][0] <= ~((restart[0] ? '0 : integrator[c][0]) + WIDTH'(signed'(sample[16*c +: 16])));
        for (int k = 1; k < ORDER; k++) begin
          integrator_n[c][k] <= ~((restart[k] ? '0 : integrator[c][k]) + integrator[c][k-1]);
        end
      end
    end
  end

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (sample_last),
    .test_enable (1'b0),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_hold <= sample_index;
  end

  // SERIAL COMB
  // The comb registers have no reset. The first output after a restart or
  // after reset takes the combs from zero.
  logic             comb_start;
  logic             comb_active;
  logic [WIDTH-1:0] comb [2];
  logic [WIDTH-1:0] comb_delay [ORDER][2];
  logic [WIDTH-1:0] minuend [2];
  logic [WIDTH-1:0] subtrahend [2];
  logic [1:0]       step;
  logic [1:0]       level;                       // comb level in this cycle
  logic             combing;
  logic             comb_done;
  logic             comb_clk;

  assign comb_start = last_delay[ORDER];
  assign comb_active = comb_start || combing;
  assign level = comb_start ? 2'd0 : step;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      minuend[c] = comb_start ? integrator[c][ORDER-1] : comb[c];
      subtrahend[c] = first_output ? '0 : comb_delay[level][c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 2'd0;
      combing <= 1'b0;
      comb_done <= 1'b0;
    end else begin
      comb_done <= combing && (step == 2'd3);
      if (comb_active) begin
        step <= comb_start ? 2'd1 : step + 2'd1;
        combing <= comb_start || (step != 2'd3);
      end
    end
  end

  clock_gate u_comb_gate (
    .clk         (clk),
    .enable      (comb_active),
    .test_enable (1'b0),
    .gated_clk   (comb_clk)
  );

  always_ff @(posedge comb_clk) begin
    for (int c = 0; c < 2; c++) begin
      comb[c] <= minuend[c] - subtrahend[c];
    end
  end

  for (genvar k = 0; k < ORDER; k++) begin : gen_delay
    logic [WIDTH-1:0] delay [2];
    logic             delay_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (comb_active && (level == 2'(k))),
      .test_enable (1'b0),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      for (int c = 0; c < 2; c++) begin
        delay[c] <= minuend[c];
      end
    end

    for (genvar c = 0; c < 2; c++) begin : gen_component
      assign comb_delay[k][c] = delay[c];
    end
  end

  // OUTPUT
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (comb_done),
    .test_enable (1'b0),
    .gated_clk   (output_clk)
  );

  // The entry is held as its complement, which the inverted outputs of the
  // flip-flops turn back for the buffer.
  logic [47:0] error_n;
  logic [15:0] error_index_n;

  always_ff @(posedge output_clk) begin
    error_n <= ~{round_output(comb[1]), round_output(comb[0])};
    error_index_n <= ~index_hold;
  end

  assign error = ~error_n;
  assign error_index = ~error_index_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= comb_done;
    end
  end

endmodule
