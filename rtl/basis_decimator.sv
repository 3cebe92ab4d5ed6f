// Term shifts and the sixteen-channel fourth-order CIC decimator by eight, four channels per cycle.
module basis_decimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         term_valid,
  input  logic         term_first,                // sync beat: integrators restart from zero
  input  logic         term_last,
  input  logic         term_first_last,           // first output of a frame: combs restart from zero
  input  logic [1:0]   term_index,
  input  logic [31:0]  term,                     // u0 to u3 in turn, {Q, I}
  input  logic [31:0]  term_shift,
  output logic         basis_valid,
  output logic [255:0] basis
);

  // Lanes 0 and 1 carry I and Q of term t, lanes 2 and 3 those of term t + 4.
  // Each lane holds the state of four terms in a ring of four registers that
  // turns once per term, so the head of the ring always belongs to the term
  // that is being added. This holds only while terms come in groups of four.
  // A sync restarts the integrators from zero on the sync beat and the combs
  // on the frame's first output, which takes the place of a reset.

  localparam int WIDTH = 28;
  localparam int LANES = 4;
  localparam int ORDER = 4;
  localparam int TERMS_PER_LANE = 4;

  function automatic logic [15:0] shift_saturate(logic [15:0] value, logic [3:0] shift);
    logic signed [30:0] wide;
    wide = 31'(signed'(value)) <<< shift;
    if (wide > 31'sd32767)
      return 16'h7fff;
    else if (wide < -31'sd32768)
      return 16'h8000;
    else
      return wide[15:0];
  endfunction

  function automatic logic [15:0] round_output(logic [WIDTH-1:0] value);
    logic signed [WIDTH:0] sum;
    logic signed [WIDTH-12:0] shifted;
    sum = (WIDTH+1)'(signed'(value)) + (WIDTH+1)'(2048);
    shifted = sum[WIDTH:12];
    if (shifted > 17'sd32767)
      return 16'h7fff;
    else if (shifted < -17'sd32768)
      return 16'h8000;
    else
      return shifted[15:0];
  endfunction

  // PREVIOUS BEAT
  // The registers of the previous beat and of both CIC stages have no reset
  // and load through clock gates. Until the first beat after reset has passed,
  // terms 4 to 7 read zero and every integrator restarts, which gives the
  // values that a reset to zero would.
  logic [31:0] previous [TERMS_PER_LANE];
  logic        previous_clk;
  logic        fresh;                           // first beat after reset not yet taken

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (1'b0),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous[0] <= ~term;
    for (int k = 1; k < TERMS_PER_LANE; k++) begin
      previous[k] <= ~previous[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (term_valid && (term_index == 2'd3)) begin
      fresh <= 1'b0;
    end
  end

  // TERM SHIFTS
  logic [31:0] shifts;                          // registered copy of the configuration
  logic [3:0]  shift_low;
  logic [3:0]  shift_high;
  logic [15:0] lane [LANES];
  logic        lane_valid;
  logic        lane_first;
  logic        lane_last;
  logic        lane_first_last;

  always_ff @(posedge clk) begin
    shifts <= term_shift;
  end

  assign shift_low = shifts[4*term_index +: 4];
  assign shift_high = shifts[16 + 4*term_index +: 4];

  always_ff @(posedge clk) begin
    lane[0] <= shift_saturate(term[15:0], shift_low);
    lane[1] <= shift_saturate(term[31:16], shift_low);
    lane[2] <= fresh ? '0 : shift_saturate(previous[TERMS_PER_LANE-1][15:0], shift_high);
    lane[3] <= fresh ? '0 : shift_saturate(previous[TERMS_PER_LANE-1][31:16], shift_high);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
      lane_first_last <= 1'b0;
    end else begin
      lane_valid <= term_valid;
      lane_first <= term_valid && (term_first || fresh);
      lane_last <= term_valid && term_last;
      lane_first_last <= term_valid && term_first_last;
    end
  end

  // INTEGRATORS
  logic [WIDTH-1:0] integrator [ORDER][LANES];  // head of each ring
  logic [WIDTH-1:0] addend [ORDER][LANES];
  logic [ORDER-1:0] integrator_enable;
  logic [ORDER-1:0] integrator_restart;
  logic [ORDER-1:0] integrator_valid;
  logic [ORDER-1:0] integrator_first;
  logic [ORDER-1:0] integrator_last;
  logic [ORDER-1:0] integrator_first_last;

  assign integrator_enable = {integrator_valid[ORDER-2:0], lane_valid};
  assign integrator_restart = {integrator_first[ORDER-2:0], lane_first};

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      addend[0][l] = WIDTH'(signed'(lane[l]));
    end
    for (int level = 1; level < ORDER; level++) begin
      for (int l = 0; l < LANES; l++) begin
        addend[level][l] = integrator[level-1][l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      integrator_valid <= '0;
      integrator_first <= '0;
      integrator_last <= '0;
      integrator_first_last <= '0;
    end else begin
      integrator_valid <= integrator_enable;
      integrator_first <= integrator_restart;
      integrator_last <= {integrator_last[ORDER-2:0], lane_last};
      integrator_first_last <= {integrator_first_last[ORDER-2:0], lane_first_last};
    end
  end

  for (genvar level = 0; level < ORDER; level++) begin : gen_integrator
    logic [WIDTH-1:0] ring [LANES][TERMS_PER_LANE];
    logic             level_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (integrator_enable[level]),
      .test_enable (1'b0),
      .gated_clk   (level_clk)
    );

    always_ff @(posedge level_clk) begin
      for (int l = 0; l < LANES; l++) begin
        ring[l][0] <= (integrator_restart[level] ? '0 : ~ring[l][TERMS_PER_LANE-1]) + addend[level][l];
        for (int k = 1; k < TERMS_PER_LANE; k++) begin
          ring[l][k] <= ~ring[l][k-1];
        end
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : gen_head
      assign integrator[level][l] = ring[l][0];
    end
  end

  // COMBS
  logic [WIDTH-1:0] delayed [ORDER][LANES];     // tail of each ring
  logic [WIDTH-1:0] comb [ORDER][LANES];
  logic [WIDTH-1:0] minuend [ORDER][LANES];
  logic [ORDER-1:0] comb_enable;
  logic [ORDER-1:0] comb_restart;
  logic [ORDER-1:0] comb_valid;
  logic [ORDER-1:0] comb_first;

  assign comb_enable = {comb_valid[ORDER-2:0], integrator_valid[ORDER-1] && integrator_last[ORDER-1]};
  assign comb_restart = {comb_first[ORDER-2:0], integrator_valid[ORDER-1] && integrator_first_last[ORDER-1]};

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      minuend[0][l] = integrator[ORDER-1][l];
    end
    for (int level = 1; level < ORDER; level++) begin
      for (int l = 0; l < LANES; l++) begin
        minuend[level][l] = comb[level-1][l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comb_valid <= '0;
      comb_first <= '0;
    end else begin
      comb_valid <= comb_enable;
      comb_first <= comb_restart;
    end
  end

  for (genvar level = 0; level < ORDER; level++) begin : gen_comb
    logic [WIDTH-1:0] ring [LANES][TERMS_PER_LANE];
    logic             level_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (comb_enable[level]),
      .test_enable (1'b0),
      .gated_clk   (level_clk)
    );

    always_ff @(posedge level_clk) begin
      for (int l = 0; l < LANES; l++) begin
        ring[l][0] <= ~minuend[level][l];
        for (int k = 1; k < TERMS_PER_LANE; k++) begin
          ring[l][k] <= ~ring[l][k-1];
        end
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : gen_tail
      assign delayed[level][l] = ring[l][TERMS_PER_LANE-1];
    end
  end

  // The differences are read only in the cycle after they are formed, so
  // they need no enable.
  always_ff @(posedge clk) begin
    for (int level = 0; level < ORDER; level++) begin
      for (int l = 0; l < LANES; l++) begin
        comb[level][l] <= minuend[level][l] - (comb_restart[level] ? '0 : delayed[level][l]);
      end
    end
  end

  // ROUNDING AND ASSEMBLY
  // Each term is rounded into its own place of the vector. The vector is
  // kept as its complement, which the inverted outputs of the flip-flops
  // turn back at no cost.
  logic [31:0] rounded_low;
  logic [31:0] rounded_high;
  logic [31:0] vector [2*TERMS_PER_LANE];
  logic [1:0]  assembled;

  assign rounded_low = {round_output(comb[ORDER-1][1]), round_output(comb[ORDER-1][0])};
  assign rounded_high = {round_output(comb[ORDER-1][3]), round_output(comb[ORDER-1][2])};

  for (genvar t = 0; t < TERMS_PER_LANE; t++) begin : gen_vector
    logic [31:0] low_term_n;                    // term t, complemented
    logic [31:0] high_term_n;                   // term t + 4
    logic        term_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (comb_valid[ORDER-1] && (assembled == 2'(t))),
      .test_enable (1'b0),
      .gated_clk   (term_clk)
    );

    always_ff @(posedge term_clk) begin
      low_term_n <= ~rounded_low;
      high_term_n <= ~rounded_high;
    end

    assign vector[t] = ~low_term_n;
    assign vector[TERMS_PER_LANE + t] = ~high_term_n;
  end

  always_comb begin
    for (int t = 0; t < 2 * TERMS_PER_LANE; t++) begin
      basis[32*t +: 32] = vector[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembled <= 2'd0;
      basis_valid <= 1'b0;
    end else begin
      if (comb_valid[ORDER-1]) begin
        assembled <= assembled + 2'd1;
      end
      basis_valid <= comb_valid[ORDER-1] && (assembled == 2'd3);
    end
  end

endmodule
