// Reset synchronizer with asynchronous assertion and a scan bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic released;

  // RELEASE
  sync_cell #(
    .WIDTH (1)
  ) u_release (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // SCAN BYPASS
  // The release flops have an asynchronous clear and stay out of the scan chains, so in scan mode the tester drives the reset directly.
  // The mux is built from kit cells: a mapped mux gains the consensus term (rst_n & released), which
  // would let the raw reset reach the core flops in mission mode.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (released),
    .A2 (scan_mode_n),
    .B1 (rst_n),
    .B2 (scan_mode),
    .Y  (rst_out_n)
  );

endmodule
