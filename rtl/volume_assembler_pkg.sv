// Sizes shared by the volume assembler units.
package volume_assembler_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // Correlation lanes of the drift estimator, 4 to 16
  localparam int LANES = 6;

  // Frame geometry
  localparam int LINES = 256;
  localparam int SAMPLES = 128;
  localparam int BEATS_PER_LINE = 32;
  localparam int BEATS_PER_FRAME = 8192;

  // Slice geometry
  localparam int SLICE_SIZE = 512;
  localparam int BEATS_PER_SLICE = 65536;

  // Drift search
  localparam int MAX_LAG = 16;
  localparam int LAGS = 2 * MAX_LAG + 1;

  /* verilator lint_on UNUSEDPARAM */

endpackage
