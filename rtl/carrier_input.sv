// Carrier port, beat lock, sync and band frame counter.
module carrier_input
  import albacore_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] car_tdata,
  input  logic        car_tvalid,
  input  tx_config_t  tx_config,
  output tx_status_t  tx_status,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        frame_start,
  output logic        sample_first,
  output logic        sample_last,
  output logic [15:0] sample_index
);

  // A sync beat may follow the previous one only once every NCO of the first has restarted.
  localparam int SYNC_SPACING = CARRIER_LATENCY;

  logic [63:0] port_data;
  logic        port_valid;

  logic        locked;
  logic [1:0]  slot;                         // cycles since the last beat less one, held at 3
  logic        sync_pending;
  logic [7:0]  sync_hold;
  logic        synced;

  logic        lock_beat;
  logic        slot_beat;
  logic        beat;
  logic        sync_requested;
  logic        sync_beat;

  logic [63:0] checked_data;
  logic        checked_beat;
  logic        checked_missing;
  logic        checked_extra;
  logic        checked_sync;
  logic        checked_framed;

  logic [2:0]  position;                     // beat within the band sample
  logic        missing_flag;
  logic        extra_flag;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    port_data <= car_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= car_tvalid;
    end
  end

  // LOCK AND BEAT SLOTS
  // The slot count must reach 3 before a new lock, so that beats stay four cycles apart
  // through a quick loss and return of the enable.
  assign lock_beat = tx_config.enable && !locked && port_valid && (slot == 2'd3);
  assign slot_beat = tx_config.enable && locked && (slot == 2'd3);
  assign beat = lock_beat || slot_beat;
  // A request that lands in the cycle of a beat takes that beat.
  assign sync_requested = sync_pending || tx_config.sync_request;
  assign sync_beat = beat && sync_requested && (sync_hold == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      slot <= 2'd3;
    end else begin
      locked <= tx_config.enable && (locked || lock_beat);
      if (beat) begin
        slot <= 2'd0;
      end else if (slot != 2'd3) begin
        slot <= slot + 2'd1;
      end
    end
  end

  // SYNC
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_pending <= 1'b0;
      sync_hold <= '0;
      synced <= 1'b0;
    end else begin
      // A second request that lands while a pending one takes its beat waits for the next.
      if (sync_beat) begin
        sync_pending <= sync_pending && tx_config.sync_request;
      end else if (tx_config.sync_request) begin
        sync_pending <= 1'b1;
      end

      if (sync_beat) begin
        sync_hold <= 8'(SYNC_SPACING - 1);
      end else if (sync_hold != '0) begin
        sync_hold <= sync_hold - 8'd1;
      end

      if (!tx_config.enable) begin
        synced <= 1'b0;
      end else if (sync_beat) begin
        synced <= 1'b1;
      end
    end
  end

  // CHECK STAGE
  always_ff @(posedge clk) begin
    checked_data <= port_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_beat <= 1'b0;
      checked_missing <= 1'b0;
      checked_extra <= 1'b0;
      checked_sync <= 1'b0;
      checked_framed <= 1'b0;
    end else begin
      checked_beat <= beat;
      checked_missing <= slot_beat && !port_valid;
      checked_extra <= tx_config.enable && locked && (slot != 2'd3) && port_valid;
      checked_sync <= sync_beat;
      checked_framed <= beat && synced;
    end
  end

  // BEAT OUTPUT
  always_ff @(posedge clk) begin
    beat_data <= checked_missing ? '0 : checked_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      beat_valid <= checked_beat;
      frame_start <= checked_sync;
    end
  end

  // BAND FRAME
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
      sample_index <= '0;
    end else begin
      sample_first <= 1'b0;
      sample_last <= 1'b0;
      if (checked_sync) begin
        position <= 3'd0;
        sample_first <= 1'b1;
        sample_index <= '0;
      end else if (checked_framed) begin
        position <= position + 3'd1;
        sample_first <= (position == 3'd7);
        sample_last <= (position == 3'd6);
        if (position == 3'd7) begin
          sample_index <= sample_index + 16'd1;
        end
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missing_flag <= 1'b0;
      extra_flag <= 1'b0;
    end else begin
      missing_flag <= checked_missing;
      extra_flag <= checked_extra;
    end
  end

  assign tx_status.locked = locked;
  assign tx_status.synced = synced;
  assign tx_status.missing_beat = missing_flag;
  assign tx_status.extra_beat = extra_flag;
  assign tx_status.frame_start = frame_start;

endmodule
