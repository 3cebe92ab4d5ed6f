// Two banks of eight complex weights, written while idle and swapped between basis vectors.
module weight_banks
  import albacore_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rls_write,
  input  logic [2:0]  rls_term,
  input  logic [47:0] rls_data,                  // {Q, I}, Q4.20
  input  logic        apb_write,
  input  logic [2:0]  apb_term,
  input  logic [47:0] apb_data,
  input  logic        commit,
  input  logic        frame_running,
  input  logic        vector_start,              // the next basis vector takes its weights now
  input  logic        clear,                     // with vector_start: both banks to zero
  output logic        swapped,
  input  logic [2:0]  vector_term,
  output logic [47:0] vector_weight,
  input  logic [2:0]  rls_read_term,
  output logic [47:0] rls_read_data,
  input  logic [2:0]  apb_read_term,
  output logic [47:0] apb_read_data
);

  logic [47:0] bank [2][TERMS];
  logic [47:0] active_weight [TERMS];
  logic        active;
  logic        swap_pending;
  logic        swap_now;
  logic        write_enable;
  logic [2:0]  write_term;
  logic [47:0] write_data;
  logic        clear_all;

  // The RLS writes only while rls_enable is high and the register interface
  // only while it is low, so a collision drops the register write.
  assign write_enable = rls_write || apb_write;
  assign write_term = rls_write ? rls_term : apb_term;
  assign write_data = rls_write ? rls_data : apb_data;

  assign swap_now = swap_pending && (vector_start || !frame_running);
  assign clear_all = !rst_n || (vector_start && clear);

  // BANK SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      swap_pending <= 1'b0;
      swapped <= 1'b0;
    end else begin
      if (swap_now) begin
        active <= !active;
      end
      swap_pending <= commit || (swap_pending && !swap_now);
      swapped <= swap_now;
    end
  end

  // WEIGHTS
  // Each entry loads through its own clock gate, from the write data or from
  // zero when both banks are cleared.
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    for (genvar t = 0; t < TERMS; t++) begin : gen_entry
      logic [47:0] entry;
      logic        entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (clear_all || (write_enable && (active != 1'(b)) && (write_term == 3'(t)))),
        .test_enable (1'b0),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= clear_all ? '0 : write_data;
      end

      assign bank[b][t] = entry;
    end
  end

  // READ PORTS
  // The bank select comes first and is shared by the three ports.
  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      active_weight[t] = active ? bank[1][t] : bank[0][t];
    end
  end

  // The read registers hold the complement, which their inverted outputs
  // turn back without an inverter.
  logic [47:0] rls_read_n;
  logic [47:0] apb_read_n;

  assign vector_weight = active_weight[vector_term];

  always_ff @(posedge clk) begin
    rls_read_n <= ~active_weight[rls_read_term];
    apb_read_n <= ~active_weight[apb_read_term];
  end

  assign rls_read_data = ~rls_read_n;
  assign apb_read_data = ~apb_read_n;

endmodule
