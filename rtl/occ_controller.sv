// On-chip clock controller of one fast clock domain.
module occ_controller (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic select,                       // this domain takes the capture pulses
  input  logic double_pulse,
  input  logic trigger,
  output logic clk_out
);

  localparam int WAIT_CYCLES = 4;            // fast edges with scan_en low before the pulse window opens

  logic       trigger_synced;
  logic       trigger_previous;
  logic       trigger_rise;
  logic       scan_en_synced;
  logic       armed;
  logic [1:0] wait_count;
  logic       wait_done;
  logic [1:0] pulses_left;
  logic       pulse_enable;
  logic       gate_enable;
  logic       shift_select;
  logic       gated_clk;

  // SYNCHRONIZERS
  // The pulse logic runs on the raw fast clock and is held clear outside scan mode.
  sync_cell #(
    .WIDTH (1)
  ) u_trigger_sync (
    .clk   (fast_clk),
    .rst_n (scan_mode),
    .d     (trigger),
    .q     (trigger_synced)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_scan_en_sync (
    .clk   (fast_clk),
    .rst_n (scan_mode),
    .d     (scan_en),
    .q     (scan_en_synced)
  );

  // TRIGGER EDGE
  always_ff @(posedge fast_clk or negedge scan_mode) begin
    if (!scan_mode) begin
      trigger_previous <= 1'b0;
    end else begin
      trigger_previous <= trigger_synced;
    end
  end

  assign trigger_rise = trigger_synced & ~trigger_previous;

  // ARM AND WAIT
  // select and double_pulse are set with the scan load and held through capture, so they are used unsynchronized.
  always_ff @(posedge fast_clk or negedge scan_mode) begin
    if (!scan_mode) begin
      armed <= 1'b0;
    end else if (wait_done) begin
      armed <= 1'b0;
    end else if (trigger_rise && select) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge fast_clk or negedge scan_mode) begin
    if (!scan_mode) begin
      wait_count <= '0;
    end else if (!armed || scan_en_synced) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 2'd1;
    end
  end

  assign wait_done = armed & ~scan_en_synced & (wait_count == 2'(WAIT_CYCLES - 1));

  // PULSE WINDOW
  // pulse_enable rises on the last waiting edge. The gate's latch takes it in the next low phase,
  // so the following one or two fast edges pass whole.
  always_ff @(posedge fast_clk or negedge scan_mode) begin
    if (!scan_mode) begin
      pulses_left <= '0;
    end else if (wait_done) begin
      pulses_left <= double_pulse ? 2'd2 : 2'd1;
    end else if (pulses_left != 2'd0) begin
      pulses_left <= pulses_left - 2'd1;
    end
  end

  always_ff @(posedge fast_clk or negedge scan_mode) begin
    if (!scan_mode) begin
      pulse_enable <= 1'b0;
    end else if (wait_done) begin
      pulse_enable <= 1'b1;
    end else if (pulses_left == 2'd1) begin
      pulse_enable <= 1'b0;
    end
  end

  // CLOCK PATH
  // The gate stays closed in scan mode outside the pulse window, so the mux below switches while both
  // of its inputs are low. The tester changes scan_en only while scan_clk is low.
  assign gate_enable = ~scan_mode | pulse_enable;
  assign shift_select = scan_mode & scan_en;

  clock_gate u_gate (
    .clk         (fast_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  clock_mux u_mux (
    .clk0    (gated_clk),
    .clk1    (scan_clk),
    .select  (shift_select),
    .clk_out (clk_out)
  );

endmodule
