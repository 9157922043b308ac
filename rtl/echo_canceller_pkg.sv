// Echo canceller parameters and types

package echo_canceller_pkg;

  // Sizing
  localparam int TAPS = 2;
  localparam int CENTRE_TAP = (TAPS - 1) / 2;
  localparam int TAP_COUNT = 4 * TAPS;
  localparam int TAP_WORDS = 2 * TAP_COUNT;
  localparam int SCAN_CHAINS = 16;

  // Delay bounds and restart timing, in dsp_clk cycles
  localparam int COARSE_MIN = 32;
  localparam int COARSE_MAX = 8176;
  localparam int REFILL_CYCLES = 32;
  localparam int HISTORY_MARGIN = 8;

  // Number formats
  localparam int SAMPLE_WIDTH = 10;
  localparam int FILTER_WIDTH = 11;
  localparam int REPLICA_WIDTH = 11;
  localparam int PHASOR_WIDTH = 8;
  localparam int TAP_WIDTH = 18;
  localparam int TAP_FRACTION = 8;
  localparam int TAP_LOAD_WIDTH = 16;
  localparam int PHASE_WIDTH = 32;
  localparam int POWER_WIDTH = 26;
  localparam int FRAME_WIDTH = 16;

  // Control timing, in hclk cycles
  localparam int TRANSFER_TIMEOUT = 1024;

  // Configuration of one group, as committed
  typedef struct packed {
    logic enable;
    logic lms_enable;
    logic loop_enable;
    logic tap_clear;
    logic tap_load;
    logic [12:0] coarse;
    logic [1:0] fine;
    logic [3:0] step_shift;
    logic [4:0] kp_shift;
    logic [4:0] ki_shift;
    logic [8:0] amplitude;
    logic [TAP_WORDS-1:0][TAP_LOAD_WIDTH-1:0] tap_value;
  } group_config_t;

  // State of one group, as copied by a snapshot
  typedef struct packed {
    logic [TAP_WORDS-1:0][TAP_WIDTH-1:0] taps;
    logic [PHASE_WIDTH-1:0] phase;
    logic [PHASE_WIDTH-1:0] frequency;
    logic [POWER_WIDTH-1:0] power;
  } group_state_t;

endpackage
