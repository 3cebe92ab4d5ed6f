// Two-flop synchronizer with asynchronous clear.
module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Each bit is synchronized on its own, so a bus must change in one bit at a time (Gray code or a level).
  logic [WIDTH-1:0] stage1;                  // may go metastable, feeds stage2 only
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
    end else begin
      stage1 <= d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= '0;
    end else begin
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
