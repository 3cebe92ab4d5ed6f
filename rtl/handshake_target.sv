// Far-domain end of a register handshake: one request pulse per request level.
module handshake_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,               // level from pclk
  output logic        acknowledge,           // level to pclk, high from the response until the request falls
  output logic        starting,              // level to pclk, high from reset until requests are taken
  output logic        far_request,
  input  logic        response,
  input  logic [31:0] response_data,
  input  logic        response_error,
  output logic [31:0] held_data,
  output logic        held_error
);

  // No request is taken for this many cycles after reset. A request raised before the reset, or by pclk
  // on a view of this side that the reset has made stale, has been ended by pclk with an error before
  // the window closes, because pclk sees starting within four of its cycles.
  localparam int START_CYCLES = 64;

  logic                            request_synced;
  logic [$clog2(START_CYCLES)-1:0] start_count;
  logic                            busy;

  sync_cell #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starting <= 1'b1;
      start_count <= '0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      far_request <= 1'b0;
    end else begin
      far_request <= 1'b0;
      if (starting) begin
        start_count <= start_count + 1'b1;
        if (start_count == '1) begin
          starting <= 1'b0;
        end
      end else if (busy) begin
        if (response) begin
          busy <= 1'b0;
          acknowledge <= 1'b1;
        end
      end else if (acknowledge) begin
        if (!request_synced) begin
          acknowledge <= 1'b0;
        end
      end else if (request_synced) begin
        far_request <= 1'b1;
        busy <= 1'b1;
      end
    end
  end

  // HELD RESPONSE
  always_ff @(posedge clk) begin
    if (busy && response) begin
      held_data <= response_data;
      held_error <= response_error;
    end
  end

endmodule
