  // CARRIER SOURCE
  // Inputs driven on the falling edge after rising edge k are sampled on port edge k + 1.
  typedef enum int {
    SOURCE_IDLE,
    SOURCE_FILE,
    SOURCE_CONSTANT,
    SOURCE_IMPULSE,
    SOURCE_CARRIERS
  } source_t;

  localparam int FILE_WORDS = 3 * (6 + 4 * 2048) + 6;

  source_t     source = SOURCE_IDLE;
  longint      beat_origin = 0;              // a port edge of the beat grid
  longint      file_start = 0;               // port edge of the file's cycle 0
  int          file_cycles = 0;
  logic [31:0] file_words [FILE_WORDS];
  logic [63:0] constant_beat = '0;
  longint      impulse_edge = 0;
  longint      extra_edge = -1;              // port edge of one valid beat off the grid
  longint      lead_end = 0;                 // file mode: grid beats with random data before this port edge
  logic [63:0] impulse_beat = '0;
  bit          carrier_on [2] = '{1'b1, 1'b1};
  real         carrier_rms = 0.25;           // of each carrier, full scale 1.0
  longint      beats_driven = 0;

  // Each carrier is three tones within 0.5 MHz of its centre, so that its envelope varies
  // with a period of 100 us and every basis term is excited. The tones turn as phasors.
  localparam int TONES = 3;
  localparam real TONE_MHZ [2][TONES] = '{'{-0.41, 0.13, 0.37}, '{-0.23, 0.29, 0.47}};

  real    tone_re [2][TONES];
  real    tone_im [2][TONES];
  real    turn_re = 1.0;                     // extra phase of carrier 1
  real    turn_im = 0.0;
  longint carrier_beats = 0;

  initial begin : tone_clear
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < TONES; k++) begin
        tone_re[c][k] = 1.0;
        tone_im[c][k] = 0.0;
      end
    end
  end

  function automatic logic [63:0] next_carrier_beat();
    logic [63:0] beat = '0;
    real         part [2];
    real         angle;
    real         next_re;
    real         magnitude;
    real         amplitude = carrier_rms * 32768.0 / $sqrt(real'(TONES));

    for (int c = 0; c < 2; c++) begin
      part[0] = 0.0;
      part[1] = 0.0;
      for (int k = 0; k < TONES; k++) begin
        part[0] += amplitude * tone_re[c][k];
        part[1] += amplitude * tone_im[c][k];
        angle = 2.0 * 3.14159265358979323846 * TONE_MHZ[c][k] / 250.0;
        next_re = tone_re[c][k] * $cos(angle) - tone_im[c][k] * $sin(angle);
        tone_im[c][k] = tone_re[c][k] * $sin(angle) + tone_im[c][k] * $cos(angle);
        tone_re[c][k] = next_re;
        if (carrier_beats % 256 == 0) begin
          magnitude = $sqrt(tone_re[c][k] ** 2 + tone_im[c][k] ** 2);
          tone_re[c][k] /= magnitude;
          tone_im[c][k] /= magnitude;
        end
      end
      if (c == 1) begin
        next_re = part[0] * turn_re - part[1] * turn_im;
        part[1] = part[0] * turn_im + part[1] * turn_re;
        part[0] = next_re;
      end
      if (carrier_on[c])
        beat[32 * c +: 32] = {clip16(part[1]), clip16(part[0])};
    end
    carrier_beats++;
    return beat;
  endfunction

  function automatic void carrier_phases();
    real angle;

    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < TONES; k++) begin
        angle = 2.0 * 3.14159265358979323846 * random_unit();
        tone_re[c][k] = $cos(angle);
        tone_im[c][k] = $sin(angle);
      end
    end
  endfunction

  // turns carrier 1 by a number of turns, which turns the basis of product 0 the other way
  function automatic void turn_carrier1(real turns);
    turn_re = $cos(2.0 * 3.14159265358979323846 * turns);
    turn_im = $sin(2.0 * 3.14159265358979323846 * turns);
  endfunction

  function automatic bit beat_slot(longint port_edge);
    return port_edge >= beat_origin && (port_edge - beat_origin) % 4 == 0;
  endfunction

  always @(negedge tx_clk) begin : carrier_source
    longint port_edge;
    longint index;

    port_edge = tx_cycle + 1;
    car_tvalid <= 1'b0;
    car_tdata <= {random_next()};
    case (source)
      SOURCE_FILE: begin
        index = port_edge - file_start;
        if (port_edge < lead_end) begin
          car_tvalid <= beat_slot(port_edge);
        end else if (index >= 0 && index < file_cycles) begin
          car_tvalid <= file_words[3 * index][0];
          car_tdata <= {file_words[3 * index + 2], file_words[3 * index + 1]};
        end else if (index >= file_cycles && beat_slot(port_edge)) begin
          car_tvalid <= 1'b1;
          car_tdata <= '0;
        end
      end
      SOURCE_CONSTANT: begin
        if (beat_slot(port_edge)) begin
          car_tvalid <= 1'b1;
          car_tdata <= constant_beat;
        end
      end
      SOURCE_IMPULSE: begin
        if (beat_slot(port_edge)) begin
          car_tvalid <= 1'b1;
          car_tdata <= port_edge == impulse_edge ? impulse_beat : '0;
        end
      end
      SOURCE_CARRIERS: begin
        if (beat_slot(port_edge)) begin
          car_tvalid <= 1'b1;
          car_tdata <= next_carrier_beat();
          beats_driven++;
        end
      end
      default: ;
    endcase
    if (port_edge == extra_edge)
      car_tvalid <= 1'b1;
  end

  // Starts a beat grid whose first beat is sampled on port edge first_edge.
  task automatic start_beats(source_t kind, longint first_edge);
    wait_until_tx(first_edge - 4);
    beat_origin = first_edge;
    source = kind;
  endtask

  // first port edge of the running grid at or after cycle
  function automatic longint next_beat_edge(longint cycle);
    return cycle + (4 - (cycle - beat_origin) % 4) % 4;
  endfunction
