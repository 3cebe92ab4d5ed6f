// Frame restarts from the tx side to the obs side, realignment requests back, and the observation port register.
module obs_link
  import albacore_pkg::*;
#(
  parameter int NUM_BANDS = 2
) (
  input  logic                       tx_clk,
  input  logic                       tx_rst_n,
  input  logic                       frame_start,
  input  logic                       sample_first,
  input  logic [15:0]                sample_index,
  input  logic [NUM_BANDS-1:0][31:0] band_freq,
  output logic                       obs_acknowledged,
  output logic                       realigned,

  input  logic                       obs_clk,
  input  logic                       obs_rst_n,
  input  logic [13:0]                obs_data_i,
  input  logic [13:0]                obs_data_q,
  output logic [27:0]                obs_sample,
  output logic                       obs_restart,
  output logic [15:0]                obs_restart_index,
  output logic [NUM_BANDS-1:0][31:0] obs_band_freq
);

  // Restarts are at least this many tx cycles apart, so the obs side has taken the held words and
  // acknowledged before they change again. A boundary inside the window waits for the next one.
  localparam int QUIET_CYCLES = 31;
  localparam int QUIET_BITS = $clog2(QUIET_CYCLES + 1);

  logic                       restart_toggle;      // tx
  logic [15:0]                held_index;          // tx, no reset
  logic [NUM_BANDS-1:0][31:0] held_band_freq;      // tx, no reset
  logic                       realign_toggle;      // obs
  logic                       acknowledge_toggle;  // obs

  // TX: REALIGNMENT REQUESTS
  logic realign_synced;
  logic realign_seen;
  logic realign_asked;

  sync_cell #(
    .WIDTH (1)
  ) u_realign_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (realign_toggle),
    .q     (realign_synced)
  );

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      realign_seen <= 1'b0;
    end else begin
      realign_seen <= realign_synced;
    end
  end

  assign realign_asked = realign_synced != realign_seen;

  // TX: ACKNOWLEDGES
  // The obs side changes its acknowledge toggle once for each restart that it places. An obs reset
  // clears that toggle and the realignment toggle on the same edge, and the extra stage here makes the
  // realignment request win, so that a cleared acknowledge never counts as one.
  logic acknowledge_synced;
  logic acknowledge_delayed;
  logic acknowledge_seen;
  logic acknowledge_arrived;

  sync_cell #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_synced)
  );

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      acknowledge_delayed <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_delayed <= acknowledge_synced;
      acknowledge_seen <= acknowledge_delayed;
    end
  end

  assign acknowledge_arrived = acknowledge_delayed != acknowledge_seen;

  // TX: RESTART LAUNCH
  // The band words are taken one cycle after the boundary, when a sync's working copies are in place,
  // and the toggle changes one cycle after the words.
  logic                  pending;
  logic                  pending_realign;
  logic                  send;
  logic                  launch;
  logic                  launch_realign;
  logic [15:0]           launch_index;
  logic                  flip;
  logic                  flip_realign;
  logic [QUIET_BITS-1:0] quiet_count;

  assign send = (frame_start || (pending && sample_first)) && quiet_count == '0;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      pending <= 1'b0;
      pending_realign <= 1'b0;
      launch <= 1'b0;
      launch_realign <= 1'b0;
      flip <= 1'b0;
      flip_realign <= 1'b0;
      quiet_count <= '0;
    end else begin
      launch <= send;
      flip <= launch;
      flip_realign <= launch_realign;
      if (send) begin
        pending <= 1'b0;
        pending_realign <= 1'b0;
        launch_realign <= pending_realign || realign_asked;
        quiet_count <= QUIET_BITS'(QUIET_CYCLES);
      end else begin
        if (frame_start || realign_asked) begin
          pending <= 1'b1;
        end
        if (realign_asked) begin
          pending_realign <= 1'b1;
        end
        if (quiet_count != '0) begin
          quiet_count <= quiet_count - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (send) begin
      launch_index <= frame_start ? 16'd0 : sample_index;
    end
    if (launch) begin
      held_index <= launch_index;
      held_band_freq <= band_freq;
    end
  end

  // TX: OUTSTANDING RESTART
  // A realignment request means the obs side was reset, so the restart in flight will not be
  // acknowledged and the next one replaces it.
  logic outstanding;
  logic outstanding_realign;
  logic answered;

  assign answered = outstanding && acknowledge_arrived && !realign_asked && !flip;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      restart_toggle <= 1'b0;
      outstanding <= 1'b0;
      outstanding_realign <= 1'b0;
      obs_acknowledged <= 1'b0;
      realigned <= 1'b0;
    end else begin
      obs_acknowledged <= answered;
      realigned <= answered && outstanding_realign;
      if (flip) begin
        restart_toggle <= !restart_toggle;
        outstanding <= 1'b1;
        outstanding_realign <= flip_realign;
      end else if (realign_asked || answered) begin
        outstanding <= 1'b0;
      end
    end
  end

  // OBS: PORT REGISTER
  always_ff @(posedge obs_clk) begin
    if (!obs_rst_n) begin
      obs_sample <= '0;
    end else begin
      obs_sample <= {obs_data_q, obs_data_i};
    end
  end

  // OBS: RESTART
  // For three cycles after reset the seen toggle follows the synchronizer without a restart, because a
  // toggle that changed while this side was in reset belongs to a restart that it cannot place. The
  // realignment request then asks for a new one.
  logic       restart_synced;
  logic       restart_seen;
  logic [1:0] prime_count;
  logic       primed;
  logic       restart_changed;
  logic [2:0] restart_delay;

  sync_cell #(
    .WIDTH (1)
  ) u_restart_sync (
    .clk   (obs_clk),
    .rst_n (obs_rst_n),
    .d     (restart_toggle),
    .q     (restart_synced)
  );

  assign primed = prime_count == 2'd3;
  assign restart_changed = primed && restart_synced != restart_seen;

  always_ff @(posedge obs_clk) begin
    if (!obs_rst_n) begin
      prime_count <= '0;
      restart_seen <= 1'b0;
      realign_toggle <= 1'b0;
      restart_delay <= '0;
      obs_restart <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      restart_seen <= restart_synced;
      if (!primed) begin
        prime_count <= prime_count + 1'b1;
      end
      if (prime_count == 2'd2) begin
        realign_toggle <= !realign_toggle;
      end
      restart_delay <= {restart_delay[1:0], restart_changed};
      obs_restart <= restart_delay[2];
      if (restart_delay[2]) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // OBS: HELD RESTART WORDS
  always_ff @(posedge obs_clk) begin
    if (restart_changed) begin
      obs_restart_index <= held_index;
      obs_band_freq <= held_band_freq;
    end
  end

endmodule
