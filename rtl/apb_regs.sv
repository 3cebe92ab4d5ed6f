// APB slave that passes each access to the tx or obs register block through a handshake.
module apb_regs (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic        tx_request,
  output logic        tx_write,
  output logic [10:0] tx_address,
  output logic [31:0] tx_write_data,
  input  logic        tx_response,
  input  logic [31:0] tx_read_data,
  input  logic        tx_error,

  input  logic        obs_clk,
  input  logic        obs_rst_n,
  output logic        obs_request,
  output logic        obs_write,
  output logic [10:0] obs_address,
  output logic [31:0] obs_write_data,
  input  logic        obs_response,
  input  logic [31:0] obs_read_data,
  input  logic        obs_error
);

  logic        settled;
  logic        access;
  logic        to_obs;
  logic        refuse;

  logic        held_write;
  logic [10:0] held_address;
  logic [31:0] held_write_data;

  logic        tx_start;
  logic        tx_level;
  logic        tx_in_reset;
  logic        tx_busy;
  logic        tx_done;
  logic        tx_done_error;
  logic        tx_acknowledge;
  logic        tx_starting;
  logic [31:0] tx_held_data;
  logic        tx_held_error;

  logic        obs_start;
  logic        obs_level;
  logic        obs_in_reset;
  logic        obs_busy;
  logic        obs_done;
  logic        obs_done_error;
  logic        obs_acknowledge;
  logic        obs_starting;
  logic [31:0] obs_held_data;
  logic        obs_held_error;

  // SETTLING AFTER RESET
  // The far-state synchronizers read as reset and idle until two edges after prst_n rises, so no
  // access is decided before then.
  sync_cell #(
    .WIDTH (1)
  ) u_settle (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (1'b1),
    .q     (settled)
  );

  // ACCESS DECISION
  assign access = apb_sel && apb_enable && !apb_ready && !tx_level && !obs_level && settled;
  assign to_obs = apb_addr[11];
  assign refuse = access && (to_obs ? obs_in_reset : tx_in_reset);
  assign tx_start = access && !to_obs && !tx_in_reset && !tx_busy;
  assign obs_start = access && to_obs && !obs_in_reset && !obs_busy;

  // HELD ACCESS
  always_ff @(posedge pclk) begin
    if (tx_start || obs_start) begin
      held_write <= apb_write;
      held_address <= apb_addr[10:0];
      held_write_data <= apb_wdata;
    end
  end

  assign tx_write = held_write;
  assign tx_address = held_address;
  assign tx_write_data = held_write_data;
  assign obs_write = held_write;
  assign obs_address = held_address;
  assign obs_write_data = held_write_data;

  // APB RESPONSE
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= refuse || tx_done || obs_done;
      if (refuse) begin
        apb_slverr <= 1'b1;
        apb_rdata <= '0;
      end else if (tx_done) begin
        apb_slverr <= tx_done_error;
        apb_rdata <= (tx_done_error || held_write) ? '0 : tx_held_data;
      end else if (obs_done) begin
        apb_slverr <= obs_done_error;
        apb_rdata <= (obs_done_error || held_write) ? '0 : obs_held_data;
      end
    end
  end

  // TX HANDSHAKE
  handshake_source u_tx_source (
    .clk             (pclk),
    .rst_n           (prst_n),
    .start           (tx_start),
    .request         (tx_level),
    .far_in_reset    (tx_in_reset),
    .busy            (tx_busy),
    .done            (tx_done),
    .done_error      (tx_done_error),
    .far_reset_n     (tx_rst_n),
    .far_starting    (tx_starting),
    .far_acknowledge (tx_acknowledge),
    .far_error       (tx_held_error)
  );

  handshake_target u_tx_target (
    .clk            (tx_clk),
    .rst_n          (tx_rst_n),
    .request        (tx_level),
    .acknowledge    (tx_acknowledge),
    .starting       (tx_starting),
    .far_request    (tx_request),
    .response       (tx_response),
    .response_data  (tx_read_data),
    .response_error (tx_error),
    .held_data      (tx_held_data),
    .held_error     (tx_held_error)
  );

  // OBS HANDSHAKE
  handshake_source u_obs_source (
    .clk             (pclk),
    .rst_n           (prst_n),
    .start           (obs_start),
    .request         (obs_level),
    .far_in_reset    (obs_in_reset),
    .busy            (obs_busy),
    .done            (obs_done),
    .done_error      (obs_done_error),
    .far_reset_n     (obs_rst_n),
    .far_starting    (obs_starting),
    .far_acknowledge (obs_acknowledge),
    .far_error       (obs_held_error)
  );

  handshake_target u_obs_target (
    .clk            (obs_clk),
    .rst_n          (obs_rst_n),
    .request        (obs_level),
    .acknowledge    (obs_acknowledge),
    .starting       (obs_starting),
    .far_request    (obs_request),
    .response       (obs_response),
    .response_data  (obs_read_data),
    .response_error (obs_error),
    .held_data      (obs_held_data),
    .held_error     (obs_held_error)
  );

endmodule
