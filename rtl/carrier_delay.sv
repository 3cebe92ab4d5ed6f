// Fixed delay of the carrier beats in the shared register file.
module carrier_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        frame_start,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_frame_start
);

  // Cycles from beat_valid to the read request, then two more to out_valid. The read
  // request is a delayed copy of beat_valid, not a count of later beats, so beats before
  // a loss of lock still leave on time.
  localparam int READ_DELAY = 198;
  localparam int OUT_DELAY = READ_DELAY + 2;

  logic [READ_DELAY-1:0] valid_line;
  logic                  read_enable;
  logic                  read_done;
  logic [6:0]            write_address;
  logic [6:0]            read_address;
  logic [63:0]           read_data;
  logic [7:0]            start_count;      // cycles until out_frame_start, zero when none travels

  // BUFFER
  rf2_128x64 u_buffer (
    .write_clk     (clk),
    .write_enable  (beat_valid),
    .write_address (write_address),
    .write_data    (beat_data),
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
    end else begin
      if (beat_valid) begin
        write_address <= write_address + 7'd1;
      end
      if (read_enable) begin
        read_address <= read_address + 7'd1;
      end
    end
  end

  // VALID DELAY LINE
  assign read_enable = valid_line[READ_DELAY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
      read_done <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_line <= {valid_line[READ_DELAY-2:0], beat_valid};
      read_done <= read_enable;
      out_valid <= read_done;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (read_done) begin
      out_data <= read_data;
    end
  end

  // FRAME START
  // Syncs are at least CARRIER_LATENCY cycles apart, so one count covers every start in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
      out_frame_start <= 1'b0;
    end else begin
      if (frame_start) begin
        start_count <= 8'(OUT_DELAY - 1);
      end else if (start_count != '0) begin
        start_count <= start_count - 8'd1;
      end
      out_frame_start <= (start_count == 8'd1);
    end
  end

endmodule
