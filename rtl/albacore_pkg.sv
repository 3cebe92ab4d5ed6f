// Shared sizes, register map and configuration records of the upconverter.
package albacore_pkg;

  // SIZES
  localparam int MAX_BANDS = 3;
  localparam int TERMS = 8;
  localparam int SAMPLE_WIDTH = 16;
  localparam int WEIGHT_WIDTH = 24;          // Q4.20
  localparam int ERROR_WIDTH = 24;           // 2^23 is full scale
  localparam int P_WIDTH = 32;               // Q16.16
  localparam int INDEX_WIDTH = 16;
  localparam int ACCUMULATOR_WIDTH = 40;

  // RATES AND FRAMES
  localparam int BEAT_CYCLES = 4;            // tx cycles per carrier beat
  localparam int DECIMATION = 8;             // beats per band sample
  localparam int INTERPOLATION = 32;         // tx cycles per band sample
  localparam int OBS_DECIMATION = 24;        // obs cycles per band sample

  // PATH TIMING, IN TX CYCLES
  localparam int ANTI_INSERT_DELAY = 96;     // last beat of a frame to its interpolator input
  localparam int COMPOSITE_DEPTH = 16;       // composite index to DAC register
  localparam int HALFBAND_CENTRE = 13;       // both half-band stages, at 1 GS/s
  localparam int DECIMATOR_CENTRE = 56;      // 14 beats
  localparam int INTERPOLATOR_CENTRE = 62;
  localparam int ANTI_CENTRE = INTERPOLATOR_CENTRE + ANTI_INSERT_DELAY + DECIMATOR_CENTRE;
  localparam int CARRIER_ALIGN = ANTI_CENTRE - HALFBAND_CENTRE;
  localparam int CARRIER_LATENCY = ANTI_CENTRE + COMPOSITE_DEPTH;

  // RLS
  localparam int PAIR_SPACING = 8;           // band samples between usable pair indices
  localparam int RING_ENTRIES = 16;          // applied anti-signal samples kept per band
  localparam int MAX_LOOP_DELAY = 96;        // band samples
  localparam int SETTLE_SAMPLES = 8;         // both decimators

  // OBSERVATION
  localparam int OBS_RESTART_DELAY = 4;      // obs cycles from the seen toggle to the frame start

  // REGISTER MAP (byte addresses)
  localparam logic [11:0] REG_VERSION        = 12'h000;
  localparam logic [11:0] REG_CONTROL        = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_MISSING_COUNT  = 12'h00C;
  localparam logic [11:0] REG_CARRIER0_FREQ  = 12'h010;
  localparam logic [11:0] REG_CARRIER1_FREQ  = 12'h014;
  localparam logic [11:0] REG_SYNC_COUNT     = 12'h018;
  localparam logic [11:0] REG_LATENCY        = 12'h01C;

  localparam logic [11:0] BAND_BASE          = 12'h100;  // band b at BAND_BASE + b * BAND_STRIDE
  localparam logic [11:0] BAND_STRIDE        = 12'h100;
  localparam logic [7:0]  BAND_CONTROL       = 8'h00;
  localparam logic [7:0]  BAND_FREQ          = 8'h04;
  localparam logic [7:0]  BAND_TERM_SHIFT    = 8'h08;
  localparam logic [7:0]  BAND_LOOP_DELAY    = 8'h0C;
  localparam logic [7:0]  BAND_LOOP_CORR_I   = 8'h10;
  localparam logic [7:0]  BAND_LOOP_CORR_Q   = 8'h14;
  localparam logic [7:0]  BAND_LAMBDA        = 8'h18;
  localparam logic [7:0]  BAND_DELTA         = 8'h1C;
  localparam logic [7:0]  BAND_P_BOUND       = 8'h20;
  localparam logic [7:0]  BAND_STATUS        = 8'h24;
  localparam logic [7:0]  BAND_UPDATE_COUNT  = 8'h28;
  localparam logic [7:0]  BAND_ERROR_POWER   = 8'h2C;
  localparam logic [7:0]  BAND_PROBE_CORR_I  = 8'h30;
  localparam logic [7:0]  BAND_PROBE_CORR_Q  = 8'h34;
  localparam logic [7:0]  BAND_PROBE_POWER   = 8'h38;
  localparam logic [7:0]  BAND_WEIGHT_COMMIT = 8'h3C;
  localparam logic [7:0]  BAND_WEIGHT        = 8'h40;  // term t: I at 0x40 + 8t, Q at 0x44 + 8t

  localparam logic [11:0] REG_OBS_STATUS     = 12'h800;
  localparam logic [11:0] REG_OBS_INDEX      = 12'h804;
  localparam logic [11:0] REG_OBS_SAMPLE     = 12'h808;

  // CONFIGURATION RECORDS
  typedef struct packed {
    logic        enable;                     // carrier input on
    logic        sync_request;               // one-cycle pulse
    logic [31:0] carrier0_freq;              // words captured at the last sync
    logic [31:0] carrier1_freq;
  } tx_config_t;

  typedef struct packed {
    logic        band_enable;                // anti-signal added
    logic        rls_enable;                 // updates on
    logic        probe_enable;               // loop probe accumulates
    logic [1:0]  product;                    // captured at the last sync
    logic [31:0] band_freq;                  // k, captured at the last sync
    logic        words_changed;              // this band's words differ from the previous sync's
    logic [31:0] term_shift;                 // 4 bits per term, term 0 in 3:0
    logic [7:0]  loop_delay;
    logic [15:0] loop_corr_i;                // Q4.12
    logic [15:0] loop_corr_q;
    logic        loop_corr_valid;            // written since the last sync or realignment
    logic [3:0]  lambda_shift;               // m, 4 to 12
    logic [31:0] delta;                      // P start value, Q16.16
    logic [31:0] p_bound;                    // largest diagonal before the division is skipped
  } band_config_t;

  typedef struct packed {
    logic        locked;
    logic        synced;
    logic        missing_beat;               // one-cycle pulses
    logic        extra_beat;
    logic        frame_start;
  } tx_status_t;

  typedef struct packed {
    logic        holding;                    // updates held
    logic [2:0]  hold_reason;
    logic [31:0] update_count;
    logic [31:0] error_power;
    logic [31:0] probe_corr_i;
    logic [31:0] probe_corr_q;
    logic [31:0] probe_power;
  } band_status_t;

endpackage
