// Upolu-BRX package
package brx_pkg;

  // block and lane sizes
  localparam int LANES = 24;
  localparam int SAMPLE_BITS = 8;
  localparam int BLOCK_BITS = LANES * SAMPLE_BITS;
  localparam int SOFT_BITS = 4;
  localparam int SOFT_BUS_BITS = LANES * SOFT_BITS;

  // equalizer size: tap positions run from TAP_FIRST to TAP_FIRST + TAPS - 1
  localparam int TAPS = 4;
  localparam int TAP_FIRST = (TAPS == 2) ? 0 : -1;
  localparam int LOOKAHEAD = (TAP_FIRST < 0) ? 1 : 0;

  // internal number widths
  localparam int COEF_BITS = 6;
  localparam int GAIN_BITS = 8;
  localparam int RESIDUAL_BITS = 7;
  localparam int WANDER_BITS = 16;
  localparam int WANDER_FRACTION = 10;
  localparam int TAP_ACC_BITS = 14;
  localparam int TAP_FRACTION = 8;
  localparam int POWER_BITS = 11;

  // NLMS lanes
  localparam int NLMS_LANES = 4;
  localparam int NLMS_LANE_FIRST = 3;
  localparam int NLMS_LANE_SPACING = 6;

  // burst buffer
  localparam int SLOT_BITS = 8;
  localparam int MAX_PREAMBLE = 64;
  localparam int QUEUE_DEPTH = 16;
  localparam int ESTIMATOR_WAIT = 16;

  // register port
  localparam int ADDR_BITS = 16;
  localparam int DATA_BITS = 32;
  localparam int READY_HOLDOFF = 16;

  // flags that travel with a block from LA onwards
  typedef struct packed {
    logic first;
    logic last;
    logic measure;
    logic measure_last;
    logic adapt_wander;
    logic adapt_taps;
    logic payload;
    logic payload_first;
    logic payload_last;
  } block_flags_t;

endpackage
