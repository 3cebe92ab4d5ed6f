module arithmetic_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int errors = 0;
  int checks = 0;

  always #500 clk = ~clk;

  // REFERENCE OPERATORS
  function automatic longint round_shift(longint value, int shift, int width);
    longint shifted;
    longint high;
    shifted = (shift > 0) ? ((value + (64'sd1 <<< (shift - 1))) >>> shift) : value;
    high = (64'sd1 <<< (width - 1)) - 1;
    if (shifted > high)
      return high;
    if (shifted < -high - 1)
      return -high - 1;
    return shifted;
  endfunction

  function automatic int table_entry(int a);
    return int'($floor(32767.0 * $sin(2.0 * 3.14159265358979323846 * (real'(a) + 0.5) / 1024.0) + 0.5));
  endfunction

  function automatic int sine_of(int i);
    int a;
    a = i % 256;
    case (i / 256)
      0: return table_entry(a);
      1: return table_entry(255 - a);
      2: return -table_entry(a);
      default: return -table_entry(255 - a);
    endcase
  endfunction

  // COMPLEX MULTIPLIERS
  logic [15:0] a_i;
  logic [15:0] a_q;
  logic [15:0] b_i;
  logic [15:0] b_q;
  logic [15:0] y_i;
  logic [15:0] y_q;
  logic [23:0] w_i;
  logic [23:0] w_q;
  logic [33:0] wide_i;
  logic [33:0] wide_q;
  logic [15:0] odd_i;
  logic [15:0] odd_q;

  complex_multiplier u_standard (
    .clk (clk), .a_i (a_i), .a_q (a_q), .b_i (b_i), .b_q (b_q), .y_i (y_i), .y_q (y_q)
  );

  complex_multiplier #(.A_WIDTH (24), .B_WIDTH (16), .SHIFT (6), .OUT_WIDTH (34)) u_wide (
    .clk (clk), .a_i (w_i), .a_q (w_q), .b_i (b_i), .b_q (b_q), .y_i (wide_i), .y_q (wide_q)
  );

  complex_multiplier #(.A_WIDTH (24), .B_WIDTH (15), .SHIFT (20), .OUT_WIDTH (16)) u_odd (
    .clk (clk), .a_i (w_i), .a_q (w_q), .b_i (b_i[14:0]), .b_q (b_q[14:0]), .y_i (odd_i), .y_q (odd_q)
  );

  longint expected_i [$];
  longint expected_q [$];
  longint expected_wide_i [$];
  longint expected_wide_q [$];
  longint expected_odd_i [$];
  longint expected_odd_q [$];

  function automatic logic [15:0] pick16(int k);
    case (k % 6)
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      3: return 16'hffff;
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic multiplier_test();
    longint ar, aq, br, bq, wr, wq, br15, bq15;
    for (int n = 0; n < 4000; n++) begin
      @(negedge clk);
      a_i = pick16($urandom);
      a_q = pick16($urandom);
      b_i = pick16($urandom);
      b_q = pick16($urandom);
      w_i = ($urandom % 4 == 0) ? {$urandom % 2 ? 24'h800000 : 24'h7fffff} : 24'($urandom);
      w_q = ($urandom % 4 == 0) ? {$urandom % 2 ? 24'h800000 : 24'h7fffff} : 24'($urandom);
      ar = longint'(signed'(a_i));
      aq = longint'(signed'(a_q));
      br = longint'(signed'(b_i));
      bq = longint'(signed'(b_q));
      wr = longint'(signed'(w_i));
      wq = longint'(signed'(w_q));
      br15 = longint'(signed'(b_i[14:0]));
      bq15 = longint'(signed'(b_q[14:0]));
      expected_i.push_back(round_shift(ar * br - aq * bq, 15, 16));
      expected_q.push_back(round_shift(ar * bq + aq * br, 15, 16));
      expected_wide_i.push_back(round_shift(wr * br - wq * bq, 6, 34));
      expected_wide_q.push_back(round_shift(wr * bq + wq * br, 6, 34));
      expected_odd_i.push_back(round_shift(wr * br15 - wq * bq15, 20, 16));
      expected_odd_q.push_back(round_shift(wr * bq15 + wq * br15, 20, 16));
    end
  endtask

  int multiplier_cycle = 0;
  always @(posedge clk) begin
    if (expected_i.size() > 0) begin
      multiplier_cycle <= multiplier_cycle + 1;
    end
  end

  // NCO
  logic        advance = 1'b0;
  logic        restart = 1'b0;
  logic [31:0] new_word = '0;
  logic [15:0] cosine;
  logic [15:0] sine;

  nco u_nco (
    .clk (clk), .rst_n (rst_n), .advance (advance), .restart (restart), .new_word (new_word),
    .cosine (cosine), .sine (sine)
  );

  initial begin
    longint phase;
    longint word;
    int pending_phase [$];
    int index;
    fork
      multiplier_test();
    join_none

    // multiplier check runs in its own thread, three cycles behind the inputs
    fork
      begin
        repeat (4) @(posedge clk);
        while (expected_i.size() > 0) begin
          @(negedge clk);
          if (longint'(signed'(y_i)) != expected_i[0] || longint'(signed'(y_q)) != expected_q[0]) begin
            errors++;
            if (errors < 10) $display("multiplier 16: got %0d %0d expected %0d %0d", signed'(y_i), signed'(y_q), expected_i[0], expected_q[0]);
          end
          if (longint'(signed'(wide_i)) != expected_wide_i[0] || longint'(signed'(wide_q)) != expected_wide_q[0]) begin
            errors++;
            if (errors < 10) $display("multiplier 24x16: got %0d %0d expected %0d %0d", signed'(wide_i), signed'(wide_q), expected_wide_i[0], expected_wide_q[0]);
          end
          if (longint'(signed'(odd_i)) != expected_odd_i[0] || longint'(signed'(odd_q)) != expected_odd_q[0]) begin
            errors++;
            if (errors < 10) $display("multiplier 24x15: got %0d %0d expected %0d %0d", signed'(odd_i), signed'(odd_q), expected_odd_i[0], expected_odd_q[0]);
          end
          checks++;
          void'(expected_i.pop_front());
          void'(expected_q.pop_front());
          void'(expected_wide_i.pop_front());
          void'(expected_wide_q.pop_front());
          void'(expected_odd_i.pop_front());
          void'(expected_odd_q.pop_front());
        end
      end
    join_none

    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // every table index, then random words with gaps and restarts
    phase = 0;
    word = 0;
    for (int n = 0; n < 6000; n++) begin
      @(negedge clk);
      if (n >= 2 && pending_phase.size() > 0 && pending_phase[0] >= 0) begin
        index = pending_phase[0];
        if (signed'(sine) != sine_of(index) || signed'(cosine) != sine_of((index + 256) % 1024)) begin
          errors++;
          if (errors < 10) $display("nco index %0d: got %0d %0d expected %0d %0d", index, signed'(cosine), signed'(sine), sine_of((index + 256) % 1024), sine_of(index));
        end
        checks++;
      end
      if (pending_phase.size() == 2)
        void'(pending_phase.pop_front());
      advance = (n < 1100) || ($urandom % 3 != 0);
      restart = advance && ((n == 0) || (n == 1100) || ($urandom % 200 == 0));
      new_word = (n == 0) ? 32'h0040_0000 : 32'($urandom);
      if (advance) begin
        if (restart) begin
          phase = 0;
        end
        pending_phase.push_back(int'(phase >> 22));
        phase = (phase + (restart ? longint'(new_word) : word)) & 64'hffff_ffff;
        if (restart)
          word = new_word;
      end else begin
        pending_phase.push_back(-1);
      end
    end

    wait (expected_i.size() == 0);
    @(negedge clk);
    $display("arithmetic: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $error("arithmetic test failed");
    $finish;
  end

endmodule
