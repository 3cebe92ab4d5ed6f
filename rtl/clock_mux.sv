// Static clock select on kit cells.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no two-input mux, so an AO22 with an inverted select stands in. Each clock passes one
  // non-inverting cell and keeps its sense. The select must only change while both clocks are low.
  // The and-or cell is SLVT because the controller's gate and mux have 50 ps of insertion between them at SS.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_SL u_cell (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
