// Pclk end of a register handshake to one far clock domain.
module handshake_source (
  input  logic clk,
  input  logic rst_n,
  input  logic start,                        // only while idle
  output logic request,                      // level to the far side
  output logic far_in_reset,
  output logic busy,                         // far side starting or not yet released
  output logic done,
  output logic done_error,
  input  logic far_reset_n,                  // far core reset
  input  logic far_starting,
  input  logic far_acknowledge,
  input  logic far_error                     // held by the far side
);

  logic far_reset_synced_n;
  logic starting;
  logic acknowledge;

  sync_cell #(
    .WIDTH (3)
  ) u_far_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({far_reset_n, far_starting, far_acknowledge}),
    .q     ({far_reset_synced_n, starting, acknowledge})
  );

  // REQUEST
  // Starting also covers a far reset too short for the reset synchronizer, so it ends the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  assign done = request && (acknowledge || starting);
  assign done_error = starting || far_error;
  assign far_in_reset = !far_reset_synced_n;
  assign busy = starting || acknowledge;

endmodule
