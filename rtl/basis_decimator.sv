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

  // A carry-select add keeps the integrator loops well inside one cycle.
  function automatic logic [WIDTH-1:0] add_select(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b);
    logic [WIDTH/2:0]         low;
    logic [WIDTH-WIDTH/2-1:0] high;
    logic [WIDTH-WIDTH/2-1:0] high_carry;
    low = {1'b0, a[WIDTH/2-1:0]} + {1'b0, b[WIDTH/2-1:0]};
    high = a[WIDTH-1:WIDTH/2] + b[WIDTH-1:WIDTH/2];
    high_carry = a[WIDTH-1:WIDTH/2] + b[WIDTH-1:WIDTH/2] + 1'b1;
    return {low[WIDTH/2] ? high_carry : high, low[WIDTH/2-1:0]};
  endfunction

  // PREVIOUS BEAT
  logic [31:0] previous [TERMS_PER_LANE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < TERMS_PER_LANE; k++) begin
        previous[k] <= '0;
      end
    end else if (term_valid) begin
      previous[0] <= term;
      for (int k = 1; k < TERMS_PER_LANE; k++) begin
        previous[k] <= previous[k-1];
      end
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
    lane[2] <= shift_saturate(previous[TERMS_PER_LANE-1][15:0], shift_high);
    lane[3] <= shift_saturate(previous[TERMS_PER_LANE-1][31:16], shift_high);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
      lane_first_last <= 1'b0;
    end else begin
      lane_valid <= term_valid;
      lane_first <= term_valid && term_first;
      lane_last <= term_valid && term_last;
      lane_first_last <= term_valid && term_first_last;
    end
  end

  // INTEGRATORS
  logic [WIDTH-1:0] integrator [ORDER][LANES][TERMS_PER_LANE];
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
        addend[level][l] = integrator[level-1][l][0];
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int level = 0; level < ORDER; level++) begin
        for (int l = 0; l < LANES; l++) begin
          for (int k = 0; k < TERMS_PER_LANE; k++) begin
            integrator[level][l][k] <= '0;
          end
        end
      end
    end else begin
      for (int level = 0; level < ORDER; level++) begin
        if (integrator_enable[level]) begin
          for (int l = 0; l < LANES; l++) begin
            integrator[level][l][0] <= add_select(integrator_restart[level] ? '0 : integrator[level][l][TERMS_PER_LANE-1],
                                                  addend[level][l]);
            for (int k = 1; k < TERMS_PER_LANE; k++) begin
              integrator[level][l][k] <= integrator[level][l][k-1];
            end
          end
        end
      end
    end
  end

  // COMBS
  logic [WIDTH-1:0] comb_delay [ORDER][LANES][TERMS_PER_LANE];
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
      minuend[0][l] = integrator[ORDER-1][l][0];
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
      for (int level = 0; level < ORDER; level++) begin
        for (int l = 0; l < LANES; l++) begin
          for (int k = 0; k < TERMS_PER_LANE; k++) begin
            comb_delay[level][l][k] <= '0;
          end
        end
      end
    end else begin
      comb_valid <= comb_enable;
      comb_first <= comb_restart;
      for (int level = 0; level < ORDER; level++) begin
        if (comb_enable[level]) begin
          for (int l = 0; l < LANES; l++) begin
            comb_delay[level][l][0] <= minuend[level][l];
            for (int k = 1; k < TERMS_PER_LANE; k++) begin
              comb_delay[level][l][k] <= comb_delay[level][l][k-1];
            end
          end
        end
      end
    end
  end

  // The differences are read only in the cycle after they are formed, so
  // they need no enable.
  always_ff @(posedge clk) begin
    for (int level = 0; level < ORDER; level++) begin
      for (int l = 0; l < LANES; l++) begin
        comb[level][l] <= minuend[level][l] - (comb_restart[level] ? '0 : comb_delay[level][l][TERMS_PER_LANE-1]);
      end
    end
  end

  // ROUNDING AND ASSEMBLY
  logic [127:0] low_terms;                      // terms 0 to 3, term 0 in bits 31:0
  logic [127:0] high_terms;
  logic [1:0]   assembled;

  always_ff @(posedge clk) begin
    if (comb_valid[ORDER-1]) begin
      low_terms <= {round_output(comb[ORDER-1][1]), round_output(comb[ORDER-1][0]), low_terms[127:32]};
      high_terms <= {round_output(comb[ORDER-1][3]), round_output(comb[ORDER-1][2]), high_terms[127:32]};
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

  assign basis = {high_terms, low_terms};

endmodule
