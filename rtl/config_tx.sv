// Tx-domain configuration and status registers, with the working copies of the frequency words.
module config_tx
  import albacore_pkg::*;
#(
  parameter int NUM_BANDS = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          request,
  input  logic                          write,
  input  logic [10:0]                   address,
  input  logic [31:0]                   write_data,
  output logic                          response,
  output logic [31:0]                   read_data,
  output logic                          error,

  output tx_config_t                    tx_config,
  input  tx_status_t                    tx_status,
  output band_config_t [NUM_BANDS-1:0]  band_config,
  input  band_status_t [NUM_BANDS-1:0]  band_status,

  output logic [NUM_BANDS-1:0]          weight_write,
  output logic [2:0]                    weight_term,
  output logic [47:0]                   weight_data,
  output logic [NUM_BANDS-1:0]          weight_commit,
  output logic [2:0]                    weight_read_term,
  input  logic [NUM_BANDS-1:0][47:0]    weight_read_data,

  input  logic                          obs_acknowledged,
  input  logic                          realigned
);

  localparam int BAND_BITS = $clog2(MAX_BANDS);
  localparam logic [31:0] VERSION = {16'h0001, 8'h00, 8'(NUM_BANDS)};
  localparam logic [3:0]  LAMBDA_RESET = 4'd8;
  localparam logic [31:0] DELTA_RESET = 32'h0080_0000;
  localparam logic [31:0] P_BOUND_RESET = 32'h4000_0000;

  // Register numbers: global registers by address[4:2], band registers by address[6:2].
  localparam logic [4:0] GLOBAL_VERSION         = 5'(REG_VERSION[4:2]);
  localparam logic [4:0] GLOBAL_CONTROL         = 5'(REG_CONTROL[4:2]);
  localparam logic [4:0] GLOBAL_STATUS          = 5'(REG_STATUS[4:2]);
  localparam logic [4:0] GLOBAL_MISSING_COUNT   = 5'(REG_MISSING_COUNT[4:2]);
  localparam logic [4:0] GLOBAL_CARRIER0_FREQ   = 5'(REG_CARRIER0_FREQ[4:2]);
  localparam logic [4:0] GLOBAL_CARRIER1_FREQ   = 5'(REG_CARRIER1_FREQ[4:2]);
  localparam logic [4:0] GLOBAL_SYNC_COUNT      = 5'(REG_SYNC_COUNT[4:2]);
  localparam logic [4:0] GLOBAL_LATENCY         = 5'(REG_LATENCY[4:2]);
  localparam logic [4:0] BAND_REG_CONTROL       = BAND_CONTROL[6:2];
  localparam logic [4:0] BAND_REG_FREQ          = BAND_FREQ[6:2];
  localparam logic [4:0] BAND_REG_TERM_SHIFT    = BAND_TERM_SHIFT[6:2];
  localparam logic [4:0] BAND_REG_LOOP_DELAY    = BAND_LOOP_DELAY[6:2];
  localparam logic [4:0] BAND_REG_LOOP_CORR_I   = BAND_LOOP_CORR_I[6:2];
  localparam logic [4:0] BAND_REG_LOOP_CORR_Q   = BAND_LOOP_CORR_Q[6:2];
  localparam logic [4:0] BAND_REG_LAMBDA        = BAND_LAMBDA[6:2];
  localparam logic [4:0] BAND_REG_DELTA         = BAND_DELTA[6:2];
  localparam logic [4:0] BAND_REG_P_BOUND       = BAND_P_BOUND[6:2];
  localparam logic [4:0] BAND_REG_STATUS        = BAND_STATUS[6:2];
  localparam logic [4:0] BAND_REG_UPDATE_COUNT  = BAND_UPDATE_COUNT[6:2];
  localparam logic [4:0] BAND_REG_ERROR_POWER   = BAND_ERROR_POWER[6:2];
  localparam logic [4:0] BAND_REG_PROBE_CORR_I  = BAND_PROBE_CORR_I[6:2];
  localparam logic [4:0] BAND_REG_PROBE_CORR_Q  = BAND_PROBE_CORR_Q[6:2];
  localparam logic [4:0] BAND_REG_PROBE_POWER   = BAND_PROBE_POWER[6:2];
  localparam logic [4:0] BAND_REG_WEIGHT_COMMIT = BAND_WEIGHT_COMMIT[6:2];
  localparam logic [4:0] BAND_REG_WEIGHT        = BAND_WEIGHT[6:2];

  // CAPTURED ACCESS
  logic        access;
  logic        access_write;
  logic [10:0] access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      access_write <= write;
      access_address <= address;
      access_data <= write_data;
    end
  end

  assign weight_read_term = access_address[5:3];

  // DECODE
  logic                 is_global;
  logic [2:0]           band_field;
  logic                 mapped;
  logic [4:0]           register_number;
  logic                 read_only;
  logic                 value_refused;
  logic                 rls_enabled;
  logic [NUM_BANDS-1:0] rls_enable_register;

  assign is_global = access_address[10:8] == 3'd0;
  assign band_field = access_address[10:8] - 3'd1;
  assign register_number = is_global ? {2'd0, access_address[4:2]} : access_address[6:2];
  assign mapped = access_address[1:0] == 2'd0
                  && (is_global ? access_address[7:5] == 3'd0 : band_field < 3'(NUM_BANDS) && !access_address[7]);

  always_comb begin
    rls_enabled = 1'b0;
    for (int band = 0; band < NUM_BANDS; band++) begin
      if (band_field == 3'(band)) begin
        rls_enabled = rls_enable_register[band];
      end
    end
  end

  always_comb begin
    read_only = 1'b0;
    value_refused = 1'b0;
    if (is_global) begin
      read_only = register_number == GLOBAL_VERSION || register_number == GLOBAL_SYNC_COUNT
                  || register_number == GLOBAL_LATENCY;
    end else begin
      read_only = register_number >= BAND_REG_STATUS && register_number <= BAND_REG_PROBE_POWER;
      if (register_number == BAND_REG_LOOP_DELAY) begin
        value_refused = access_data > 32'(MAX_LOOP_DELAY);
      end
      if (register_number == BAND_REG_LAMBDA) begin
        value_refused = access_data < 32'd4 || access_data > 32'd12;
      end
      if (register_number == BAND_REG_WEIGHT_COMMIT || register_number >= BAND_REG_WEIGHT) begin
        value_refused = rls_enabled;
      end
    end
  end

  // DECODED ACCESS
  logic                 decoded;
  logic                 decoded_write;
  logic                 decoded_error;
  logic                 decoded_global;
  logic [BAND_BITS-1:0] decoded_band;
  logic [4:0]           decoded_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded <= 1'b0;
    end else begin
      decoded <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      decoded_write <= access_write;
      decoded_error <= !mapped || (access_write && (read_only || value_refused));
      decoded_global <= is_global;
      decoded_band <= band_field[BAND_BITS-1:0];
      decoded_register <= register_number;
    end
  end

  logic                 update;
  logic                 global_update;
  logic [NUM_BANDS-1:0] band_update;

  assign update = decoded && decoded_write && !decoded_error;
  assign global_update = update && decoded_global;
  for (genvar band = 0; band < NUM_BANDS; band++) begin : gen_band_update
    assign band_update[band] = update && !decoded_global && decoded_band == BAND_BITS'(band);
  end

  // GLOBAL REGISTERS
  logic        enable_register;
  logic        sync_request;
  logic [31:0] carrier0_register;
  logic [31:0] carrier1_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_register <= 1'b0;
      sync_request <= 1'b0;
      carrier0_register <= '0;
      carrier1_register <= '0;
    end else begin
      sync_request <= global_update && decoded_register == GLOBAL_CONTROL && access_data[1];
      if (global_update && decoded_register == GLOBAL_CONTROL) begin
        enable_register <= access_data[0];
      end
      if (global_update && decoded_register == GLOBAL_CARRIER0_FREQ) begin
        carrier0_register <= access_data;
      end
      if (global_update && decoded_register == GLOBAL_CARRIER1_FREQ) begin
        carrier1_register <= access_data;
      end
    end
  end

  // BEAT AND SYNC EVENTS
  // An event in the clearing cycle is kept, so none is lost.
  logic        missing_seen;
  logic        extra_seen;
  logic [31:0] missing_count;
  logic [31:0] sync_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missing_seen <= 1'b0;
      extra_seen <= 1'b0;
      missing_count <= '0;
      sync_count <= '0;
    end else begin
      if (tx_status.missing_beat) begin
        missing_seen <= 1'b1;
      end else if (global_update && decoded_register == GLOBAL_STATUS && access_data[2]) begin
        missing_seen <= 1'b0;
      end
      if (tx_status.extra_beat) begin
        extra_seen <= 1'b1;
      end else if (global_update && decoded_register == GLOBAL_STATUS && access_data[3]) begin
        extra_seen <= 1'b0;
      end
      if (global_update && decoded_register == GLOBAL_MISSING_COUNT) begin
        missing_count <= 32'(tx_status.missing_beat);
      end else if (tx_status.missing_beat && missing_count != '1) begin
        missing_count <= missing_count + 32'd1;
      end
      if (tx_status.frame_start) begin
        sync_count <= sync_count + 32'd1;
      end
    end
  end

  // WORKING CARRIER WORDS
  logic [31:0] carrier0_working;
  logic [31:0] carrier1_working;
  logic        carriers_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier0_working <= '0;
      carrier1_working <= '0;
    end else if (tx_status.frame_start) begin
      carrier0_working <= carrier0_register;
      carrier1_working <= carrier1_register;
    end
  end

  assign carriers_changed = carrier0_register != carrier0_working || carrier1_register != carrier1_working;

  assign tx_config = '{
    enable:        enable_register,
    sync_request:  sync_request,
    carrier0_freq: carrier0_working,
    carrier1_freq: carrier1_working
  };

  // BAND REGISTERS
  logic [NUM_BANDS-1:0][1:0]  product_register;
  logic [NUM_BANDS-1:0]       band_enable_register;
  logic [NUM_BANDS-1:0]       probe_enable_register;
  logic [NUM_BANDS-1:0][31:0] band_freq_register;
  logic [NUM_BANDS-1:0][31:0] term_shift_register;
  logic [NUM_BANDS-1:0][7:0]  loop_delay_register;
  logic [NUM_BANDS-1:0][15:0] loop_corr_i_register;
  logic [NUM_BANDS-1:0][15:0] loop_corr_q_register;
  logic [NUM_BANDS-1:0]       loop_corr_valid;
  logic [NUM_BANDS-1:0][3:0]  lambda_register;
  logic [NUM_BANDS-1:0][31:0] delta_register;
  logic [NUM_BANDS-1:0][31:0] p_bound_register;
  logic [NUM_BANDS-1:0][1:0]  product_working;
  logic [NUM_BANDS-1:0][31:0] band_freq_working;
  logic [NUM_BANDS-1:0]       words_changed;

  for (genvar band = 0; band < NUM_BANDS; band++) begin : gen_band
    logic write_corr_q;

    assign write_corr_q = band_update[band] && decoded_register == BAND_REG_LOOP_CORR_Q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        product_register[band] <= '0;
        band_enable_register[band] <= 1'b0;
        rls_enable_register[band] <= 1'b0;
        probe_enable_register[band] <= 1'b0;
        band_freq_register[band] <= '0;
        term_shift_register[band] <= '0;
        loop_delay_register[band] <= '0;
        loop_corr_i_register[band] <= '0;
        loop_corr_q_register[band] <= '0;
        lambda_register[band] <= LAMBDA_RESET;
        delta_register[band] <= DELTA_RESET;
        p_bound_register[band] <= P_BOUND_RESET;
      end else begin
        if (band_update[band] && decoded_register == BAND_REG_CONTROL) begin
          product_register[band] <= access_data[1:0];
          band_enable_register[band] <= access_data[8];
          rls_enable_register[band] <= access_data[9];
          probe_enable_register[band] <= access_data[10];
        end
        if (band_update[band] && decoded_register == BAND_REG_FREQ) begin
          band_freq_register[band] <= access_data;
        end
        if (band_update[band] && decoded_register == BAND_REG_TERM_SHIFT) begin
          term_shift_register[band] <= access_data;
        end
        if (band_update[band] && decoded_register == BAND_REG_LOOP_DELAY) begin
          loop_delay_register[band] <= access_data[7:0];
        end
        if (band_update[band] && decoded_register == BAND_REG_LOOP_CORR_I) begin
          loop_corr_i_register[band] <= access_data[15:0];
        end
        if (write_corr_q) begin
          loop_corr_q_register[band] <= access_data[15:0];
        end
        if (band_update[band] && decoded_register == BAND_REG_LAMBDA) begin
          lambda_register[band] <= access_data[3:0];
        end
        if (band_update[band] && decoded_register == BAND_REG_DELTA) begin
          delta_register[band] <= access_data;
        end
        if (band_update[band] && decoded_register == BAND_REG_P_BOUND) begin
          p_bound_register[band] <= access_data;
        end
      end
    end

    // A correction word written in the cycle of a sync or realignment was measured before it, so the
    // staleness wins.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loop_corr_valid[band] <= 1'b0;
      end else if (tx_status.frame_start || realigned) begin
        loop_corr_valid[band] <= 1'b0;
      end else if (write_corr_q) begin
        loop_corr_valid[band] <= 1'b1;
      end
    end

    // WORKING BAND WORDS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        product_working[band] <= '0;
        band_freq_working[band] <= '0;
        words_changed[band] <= 1'b0;
      end else if (tx_status.frame_start) begin
        product_working[band] <= product_register[band];
        band_freq_working[band] <= band_freq_register[band];
        words_changed[band] <= carriers_changed || product_register[band] != product_working[band]
                               || band_freq_register[band] != band_freq_working[band];
      end
    end

    assign band_config[band] = '{
      band_enable:     band_enable_register[band],
      rls_enable:      rls_enable_register[band],
      probe_enable:    probe_enable_register[band],
      product:         product_working[band],
      band_freq:       band_freq_working[band],
      words_changed:   words_changed[band],
      term_shift:      term_shift_register[band],
      loop_delay:      loop_delay_register[band],
      loop_corr_i:     loop_corr_i_register[band],
      loop_corr_q:     loop_corr_q_register[band],
      loop_corr_valid: loop_corr_valid[band],
      lambda_shift:    lambda_register[band],
      delta:           delta_register[band],
      p_bound:         p_bound_register[band]
    };
  end

  // WEIGHT ACCESS
  // One staged I and one latched Q serve every term and band: a Q write pairs with the latest I
  // write, and a Q read returns the Q of the latest I read.
  logic        weight_update;
  logic [23:0] staged_i;
  logic [23:0] latched_q;

  assign weight_update = update && !decoded_global && decoded_register >= BAND_REG_WEIGHT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_write <= '0;
      weight_commit <= '0;
    end else begin
      weight_write <= band_update & {NUM_BANDS{decoded_register >= BAND_REG_WEIGHT && decoded_register[0]}};
      weight_commit <= band_update & {NUM_BANDS{decoded_register == BAND_REG_WEIGHT_COMMIT}};
    end
  end

  always_ff @(posedge clk) begin
    if (weight_update && !decoded_register[0]) begin
      staged_i <= access_data[23:0];
    end
    if (weight_update && decoded_register[0]) begin
      weight_term <= decoded_register[3:1];
      weight_data <= {access_data[23:0], staged_i};
    end
  end

  // BAND SELECTION
  logic [1:0]   read_product;
  logic         read_band_enable;
  logic         read_rls_enable;
  logic         read_probe_enable;
  logic [31:0]  read_band_freq;
  logic [31:0]  read_term_shift;
  logic [7:0]   read_loop_delay;
  logic [15:0]  read_loop_corr_i;
  logic [15:0]  read_loop_corr_q;
  logic         read_loop_corr_valid;
  logic [3:0]   read_lambda;
  logic [31:0]  read_delta;
  logic [31:0]  read_p_bound;
  band_status_t read_status;
  logic [47:0]  read_weight;

  always_comb begin
    read_product = product_register[0];
    read_band_enable = band_enable_register[0];
    read_rls_enable = rls_enable_register[0];
    read_probe_enable = probe_enable_register[0];
    read_band_freq = band_freq_register[0];
    read_term_shift = term_shift_register[0];
    read_loop_delay = loop_delay_register[0];
    read_loop_corr_i = loop_corr_i_register[0];
    read_loop_corr_q = loop_corr_q_register[0];
    read_loop_corr_valid = loop_corr_valid[0];
    read_lambda = lambda_register[0];
    read_delta = delta_register[0];
    read_p_bound = p_bound_register[0];
    read_status = band_status[0];
    read_weight = weight_read_data[0];
    for (int band = 1; band < NUM_BANDS; band++) begin
      if (decoded_band == BAND_BITS'(band)) begin
        read_product = product_register[band];
        read_band_enable = band_enable_register[band];
        read_rls_enable = rls_enable_register[band];
        read_probe_enable = probe_enable_register[band];
        read_band_freq = band_freq_register[band];
        read_term_shift = term_shift_register[band];
        read_loop_delay = loop_delay_register[band];
        read_loop_corr_i = loop_corr_i_register[band];
        read_loop_corr_q = loop_corr_q_register[band];
        read_loop_corr_valid = loop_corr_valid[band];
        read_lambda = lambda_register[band];
        read_delta = delta_register[band];
        read_p_bound = p_bound_register[band];
        read_status = band_status[band];
        read_weight = weight_read_data[band];
      end
    end
  end

  // READ
  logic [31:0] global_value;
  logic [31:0] band_value;
  logic        weight_read;

  always_comb begin
    case (decoded_register)
      GLOBAL_VERSION:       global_value = VERSION;
      GLOBAL_CONTROL:       global_value = {31'd0, enable_register};
      GLOBAL_STATUS:        global_value = {28'd0, extra_seen, missing_seen, tx_status.synced, tx_status.locked};
      GLOBAL_MISSING_COUNT: global_value = missing_count;
      GLOBAL_CARRIER0_FREQ: global_value = carrier0_register;
      GLOBAL_CARRIER1_FREQ: global_value = carrier1_register;
      GLOBAL_SYNC_COUNT:    global_value = sync_count;
      default:              global_value = 32'(CARRIER_LATENCY);
    endcase
  end

  always_comb begin
    case (decoded_register)
      BAND_REG_CONTROL:      band_value = {21'd0, read_probe_enable, read_rls_enable, read_band_enable, 6'd0, read_product};
      BAND_REG_FREQ:         band_value = read_band_freq;
      BAND_REG_TERM_SHIFT:   band_value = read_term_shift;
      BAND_REG_LOOP_DELAY:   band_value = {24'd0, read_loop_delay};
      BAND_REG_LOOP_CORR_I:  band_value = {16'd0, read_loop_corr_i};
      BAND_REG_LOOP_CORR_Q:  band_value = {16'd0, read_loop_corr_q};
      BAND_REG_LAMBDA:       band_value = {28'd0, read_lambda};
      BAND_REG_DELTA:        band_value = read_delta;
      BAND_REG_P_BOUND:      band_value = read_p_bound;
      BAND_REG_STATUS:       band_value = {27'd0, read_status.holding, read_status.hold_reason, read_loop_corr_valid};
      BAND_REG_UPDATE_COUNT: band_value = read_status.update_count;
      BAND_REG_ERROR_POWER:  band_value = read_status.error_power;
      BAND_REG_PROBE_CORR_I: band_value = read_status.probe_corr_i;
      BAND_REG_PROBE_CORR_Q: band_value = read_status.probe_corr_q;
      BAND_REG_PROBE_POWER:  band_value = read_status.probe_power;
      default:               band_value = '0;
    endcase
    if (decoded_register >= BAND_REG_WEIGHT) begin
      band_value = decoded_register[0] ? {{8{latched_q[23]}}, latched_q} : {{8{read_weight[23]}}, read_weight[23:0]};
    end
  end

  // The Q of the weight read with I is kept, so an I and Q pair read across a bank swap is one weight.
  assign weight_read = decoded && !decoded_write && !decoded_error && !decoded_global
                       && decoded_register >= BAND_REG_WEIGHT && !decoded_register[0];

  always_ff @(posedge clk) begin
    if (weight_read) begin
      latched_q <= read_weight[47:24];
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= 1'b0;
    end else begin
      response <= decoded;
    end
  end

  always_ff @(posedge clk) begin
    if (decoded) begin
      error <= decoded_error;
      read_data <= (decoded_write || decoded_error) ? '0 : (decoded_global ? global_value : band_value);
    end
  end

endmodule
