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
  logic        active;
  logic        swap_pending;
  logic        swap_now;
  logic        write_enable;
  logic [2:0]  write_term;
  logic [47:0] write_data;

  // The RLS writes only while rls_enable is high and the register interface
  // only while it is low, so a collision drops the register write.
  assign write_enable = rls_write || apb_write;
  assign write_term = rls_write ? rls_term : apb_term;
  assign write_data = rls_write ? rls_data : apb_data;

  assign swap_now = swap_pending && (vector_start || !frame_running);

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
  always_ff @(posedge clk) begin
    if (!rst_n || (vector_start && clear)) begin
      for (int b = 0; b < 2; b++) begin
        for (int t = 0; t < TERMS; t++) begin
          bank[b][t] <= '0;
        end
      end
    end else if (write_enable) begin
      bank[!active][write_term] <= write_data;
    end
  end

  // READ PORTS
  assign vector_weight = bank[active][vector_term];

  always_ff @(posedge clk) begin
    rls_read_data <= bank[active][rls_read_term];
    apb_read_data <= bank[active][apb_read_term];
  end

endmodule
