// Joining initializer package

package join_pkg;

  // Sizing
  localparam int LANES = 2;
  localparam int LANE_OPS_PER_TONE = 768;
  localparam int TONE_PERIOD = (LANE_OPS_PER_TONE + LANES - 1) / LANES;

  // Group geometry
  localparam int LINES = 16;
  localparam int TONES = 256;
  localparam int PARTITIONS = 4;
  localparam int LOCAL_TONES = TONES / PARTITIONS;

  // Word formats
  localparam int SAMPLE_BITS = 8;
  localparam int ACC_BITS = 16;
  localparam int MANT_BITS = 16;
  localparam int EXP_BITS = 5;
  localparam int WORD_BITS = 64;
  localparam int HALF_ROW_BITS = 256;

  // Schur chain bound
  localparam int SCHUR_CHAIN_MAX = 28;

endpackage
