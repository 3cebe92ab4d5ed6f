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
  logic [WIDTH-1:0] integrator [2][ORDER];
  logic [ORDER-1:0] restart;                     // level k restarts from zero in this cycle
  logic [ORDER-1:1] restart_delay;
  logic [ORDER:1]   last_delay;
  logic [15:0]      index_hold;
  logic             comb_pending;                // no output since the restart
  logic             first_output;

  assign restart = {restart_delay, sample_first};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_delay <= '0;
      last_delay <= '0;
      comb_pending <= 1'b0;
      first_output <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < ORDER; k++) begin
          integrator[c][k] <= '0;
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
        integrator[c][0] <= (restart[0] ? '0 : integrator[c][0]) + WIDTH'(signed'(sample[16*c +: 16]));
        for (int k = 1; k < ORDER; k++) begin
          integrator[c][k] <= (restart[k] ? '0 : integrator[c][k]) + integrator[c][k-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_last) begin
      index_hold <= sample_index;
    end
  end

  // SERIAL COMB
  logic             comb_start;
  logic [WIDTH-1:0] comb [2];
  logic [WIDTH-1:0] comb_delay [2][ORDER];
  logic [WIDTH-1:0] minuend [2];
  logic [WIDTH-1:0] subtrahend [2];
  logic [1:0]       step;
  logic             combing;
  logic             comb_done;

  assign comb_start = last_delay[ORDER];

  // The first output after a restart takes the combs from zero.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      minuend[c] = comb_start ? integrator[c][ORDER-1] : comb[c];
      subtrahend[c] = first_output ? '0 : comb_delay[c][comb_start ? 2'd0 : step];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 2'd0;
      combing <= 1'b0;
      comb_done <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < ORDER; k++) begin
          comb_delay[c][k] <= '0;
        end
      end
    end else begin
      comb_done <= combing && (step == 2'd3);
      if (comb_start || combing) begin
        step <= comb_start ? 2'd1 : step + 2'd1;
        combing <= comb_start || (step != 2'd3);
        for (int c = 0; c < 2; c++) begin
          comb_delay[c][comb_start ? 2'd0 : step] <= minuend[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (comb_start || combing) begin
      for (int c = 0; c < 2; c++) begin
        comb[c] <= minuend[c] - subtrahend[c];
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (comb_done) begin
      error <= {round_output(comb[1]), round_output(comb[0])};
      error_index <= index_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= comb_done;
    end
  end

endmodule
