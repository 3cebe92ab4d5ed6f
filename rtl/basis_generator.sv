// Basis vectors of one band and their history for the RLS engine.
module basis_generator
  import albacore_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic         frame_start,
  input  logic         sample_last,
  input  logic [15:0]  sample_index,
  input  tx_config_t   tx_config,
  input  band_config_t band_config,
  output logic         basis_valid,
  output logic [15:0]  basis_index,
  output logic [255:0] basis,
  input  logic         history_request,
  input  logic [7:0]   history_address,
  output logic         history_valid,
  output logic [255:0] history_data
);

  // BEAT ACCEPTANCE
  // The shared multipliers and the decimator rings need beats at least four
  // cycles apart. Locked beats always are, so a closer beat can only come
  // with a new lock and is dropped rather than let it misalign the rings.
  logic [2:0] recent_beats;
  logic       beat_accepted;

  assign beat_accepted = beat_valid && !(|recent_beats);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_beats <= '0;
    end else begin
      recent_beats <= {recent_beats[1:0], beat_accepted};
    end
  end

  // FIRST OUTPUT OF A FRAME
  // The first output after reset also runs the combs against zero, since
  // their registers have no reset.
  logic first_pending;
  logic first_last;

  assign first_last = sample_last && first_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
    end else if (beat_accepted) begin
      first_pending <= frame_start || (first_pending && !sample_last);
    end
  end

  // PRODUCTS AND TERMS
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic        term_first_last;
  logic [1:0]  term_index;
  logic [31:0] term;

  basis_products u_products (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_accepted),
    .beat_data       (beat_data),
    .beat_first      (frame_start),
    .beat_last       (sample_last),
    .beat_first_last (first_last),
    .carrier0_freq   (tx_config.carrier0_freq),
    .carrier1_freq   (tx_config.carrier1_freq),
    .product         (band_config.product),
    .band_freq       (band_config.band_freq),
    .term_valid      (term_valid),
    .term_first      (term_first),
    .term_last       (term_last),
    .term_first_last (term_first_last),
    .term_index      (term_index),
    .term            (term)
  );

  // DECIMATION
  logic decimated_valid;

  basis_decimator u_decimator (
    .clk             (clk),
    .rst_n           (rst_n),
    .term_valid      (term_valid),
    .term_first      (term_first),
    .term_last       (term_last),
    .term_first_last (term_first_last),
    .term_index      (term_index),
    .term            (term),
    .term_shift      (band_config.term_shift),
    .basis_valid     (decimated_valid),
    .basis           (basis)
  );

  // SAMPLE INDEX
  // The index is 40 cycles behind its beat, more than a band sample can be,
  // so it waits in two registers.
  logic [20:3]  index_last;
  logic [15:0]  index_early;
  logic [15:0]  index_late;                    // complemented

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_last <= '0;
    end else begin
      index_last <= {index_last[19:3], beat_accepted && sample_last};
    end
  end

  logic [2:0] index_clk;

  clock_gate u_early_gate (
    .clk         (clk),
    .enable      (beat_accepted && sample_last),
    .test_enable (1'b0),
    .gated_clk   (index_clk[0])
  );

  clock_gate u_late_gate (
    .clk         (clk),
    .enable      (index_last[20]),
    .test_enable (1'b0),
    .gated_clk   (index_clk[1])
  );

  // The index register is also loaded during reset, to clear it.
  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (decimated_valid || !rst_n),
    .test_enable (1'b0),
    .gated_clk   (index_clk[2])
  );

  always_ff @(posedge index_clk[0]) begin
    index_early <= sample_index;
  end

  always_ff @(posedge index_clk[1]) begin
    index_late <= ~index_early;
  end

  always_ff @(posedge index_clk[2]) begin
    basis_index <= rst_n ? ~index_late : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      basis_valid <= 1'b0;
    end else begin
      basis_valid <= decimated_valid;
    end
  end

  // HISTORY MACROS
  // A write takes the port in the cycle after the vector is complete; a read
  // that meets it waits one cycle.
  logic         write_now;
  logic         read_pending;
  logic [7:0]   read_address;
  logic         read_now;
  logic         read_done;
  logic         macro_enable;
  logic [7:0]   macro_address;
  logic [127:0] history_a_data;
  logic [127:0] history_b_data;

  assign write_now = basis_valid;
  assign read_now = read_pending && !write_now;
  assign macro_enable = write_now || read_now;
  assign macro_address = write_now ? basis_index[7:0] : read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_done <= 1'b0;
      history_valid <= 1'b0;
    end else begin
      read_pending <= history_request || (read_pending && !read_now);
      read_done <= read_now;
      history_valid <= read_done;
    end
  end

  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (history_request),
    .test_enable (1'b0),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    read_address <= history_address;
  end

  sram_256x128 u_history_a (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_now),
    .address    (macro_address),
    .write_data (basis[127:0]),
    .read_data  (history_a_data)
  );

  sram_256x128 u_history_b (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_now),
    .address    (macro_address),
    .write_data (basis[255:128]),
    .read_data  (history_b_data)
  );

  logic history_clk;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (1'b0),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_data <= {history_b_data, history_a_data};
  end

endmodule
