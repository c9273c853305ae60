// ============================================================================
// fls_pkg.sv
// Beamformer sizes shared by every unit
// ============================================================================

package fls_pkg;

  // ---- Array and chain sizes ----
  localparam int NUM_BOARDS        = 4;
  localparam int ELEMS_PER_BOARD   = 32;
  localparam int NUM_ELEMS         = 128;
  localparam int NUM_SUBARRAYS     = 15;
  localparam int NUM_SECTORS       = 6;
  localparam int NUM_FFT_UNITS     = 3;
  localparam int NUM_BEAMS         = 96;
  localparam int BEAMS_PER_SECTOR  = 16;
  localparam int FFT_LEN           = 128;
  localparam int HOP_LEN           = 64;
  localparam int NUM_BINS          = 22;

  // ---- Timebase ----
  localparam int CYCLES_PER_SAMPLE = 40;
  localparam int ALIGN_LATENCY     = 16;
  localparam int SYNC_PERIOD       = 256;

  // ---- Word widths ----
  localparam int ADC_W    = 12;
  localparam int ELEM_W   = 16;
  localparam int GAIN_W   = 18;
  localparam int DELAY_W  = 8;
  localparam int SUM_W    = 18;
  localparam int FFT_W    = 18;
  localparam int SHADE_W  = 18;
  localparam int SIGMA_W  = 24;
  localparam int RSUM_W   = 12;
  localparam int PHASE_W  = 23;
  localparam int WEIGHT_W = 18;
  localparam int BEAM_W   = 24;
  localparam int POWER_W  = 32;

  localparam int DELAY_MAX = 254;

endpackage
