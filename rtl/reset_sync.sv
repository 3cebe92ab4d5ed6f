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
  assign rst_out_n = scan_mode ? rst_n : released;

endmodule
