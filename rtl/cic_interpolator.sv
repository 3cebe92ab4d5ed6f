// Fourth-order CIC interpolator by 32 for one complex band sample stream.
module cic_interpolator #(
  parameter int INSERT_DELAY = 27                // sample_valid to the cycle the comb output enters
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,              // at most one in 32 cycles
  input  logic        sample_first,              // first of a frame: combs and integrators restart from zero
  input  logic [31:0] sample,                    // {Q, I}
  output logic [31:0] interpolated               // rs(I4, 15, 16), {Q, I}
);

  localparam int ORDER = 4;
  localparam int WIDTH = 32;

  // A comb of a 16-bit input needs at most 20 bits, so the comb keeps 20-bit
  // registers. They give the same values as 32-bit wrapping ones.
  localparam int COMB_WIDTH = 20;

  function automatic logic [15:0] round_output(logic [WIDTH-1:0] value);
    logic signed [WIDTH:0]    sum;
    logic signed [WIDTH-15:0] shifted;
    sum = (WIDTH+1)'(signed'(value)) + (WIDTH+1)'(16384);
    shifted = sum[WIDTH:15];
    if (shifted > 18'sd32767)
      return 16'h7fff;
    else if (shifted < -18'sd32768)
      return 16'h8000;
    else
      return shifted[15:0];
  endfunction

  // SERIAL COMB
  // One subtraction per component and cycle, four cycles per sample. The
  // comb registers have no reset: the first sample after reset runs the
  // combs against zero, as a frame's first sample does.
  logic [COMB_WIDTH-1:0] comb [2];
  logic [COMB_WIDTH-1:0] comb_delay [ORDER][2];
  logic [COMB_WIDTH-1:0] minuend [2];
  logic [COMB_WIDTH-1:0] subtrahend [2];
  logic [1:0]            step;
  logic [1:0]            level;                 // comb level written in this cycle
  logic                  combing;
  logic                  restarting;            // the comb runs on a frame's first sample
  logic                  fresh;                 // no sample since reset
  logic                  comb_clk;

  assign level = sample_valid ? 2'd0 : step;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      minuend[c] = sample_valid ? COMB_WIDTH'(signed'(sample[16*c +: 16])) : comb[c];
      subtrahend[c] = (sample_valid ? (sample_first || fresh) : restarting) ? '0 : comb_delay[level][c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 2'd0;
      combing <= 1'b0;
      restarting <= 1'b0;
      fresh <= 1'b1;
    end else if (sample_valid || combing) begin
      step <= sample_valid ? 2'd1 : step + 2'd1;
      combing <= sample_valid || (step != 2'd3);
      restarting <= sample_valid ? (sample_first || fresh) : restarting;
      fresh <= 1'b0;
    end
  end

  clock_gate u_comb_gate (
    .clk         (clk),
    .enable      (sample_valid || combing),
    .test_enable (1'b0),
    .gated_clk   (comb_clk)
  );

  always_ff @(posedge comb_clk) begin
    for (int c = 0; c < 2; c++) begin
      comb[c] <= minuend[c] - subtrahend[c];
    end
  end

  for (genvar k = 0; k < ORDER; k++) begin : gen_delay
    logic [COMB_WIDTH-1:0] delay [2];
    logic                  delay_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((sample_valid || combing) && (level == 2'(k))),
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

  // INSERTION
  logic             insert_count_first;
  logic [4:0]       insert_count;
  logic             insert_pending;
  logic             insert;
  logic [ORDER-1:0] restart;                     // level k restarts from zero in this cycle
  logic [ORDER-1:1] restart_delay;

  assign insert = insert_pending && (insert_count == 5'd0);
  assign restart = {restart_delay, insert && insert_count_first};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_count <= '0;
      insert_pending <= 1'b0;
      insert_count_first <= 1'b0;
      restart_delay <= '0;
    end else begin
      restart_delay <= restart[ORDER-2:0];
      if (sample_valid) begin
        insert_count <= 5'(INSERT_DELAY - 1);
        insert_pending <= 1'b1;
        insert_count_first <= sample_first;
      end else if (insert_pending) begin
        insert_count <= insert_count - 5'd1;
        insert_pending <= !insert;
      end
    end
  end

  // INTEGRATORS
  logic [WIDTH-1:0] integrator [2][ORDER];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < ORDER; k++) begin
          integrator[c][k] <= '0;
        end
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        integrator[c][0] <= (restart[0] ? '0 : integrator[c][0]) + (insert ? WIDTH'(signed'(comb[c])) : '0);
        for (int k = 1; k < ORDER; k++) begin
          integrator[c][k] <= (restart[k] ? '0 : integrator[c][k]) + integrator[c][k-1];
        end
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    interpolated <= {round_output(integrator[1][ORDER-1]), round_output(integrator[0][ORDER-1])};
  end

endmodule
