// Grasmere-STS shared constants

package sts_pkg;

  // Sizes
  localparam int TILE_TAPS = 32;
  localparam int TILES = 8;

  // Number formats
  localparam int SAMPLE_WIDTH = 8;
  localparam int ACCUMULATOR_WIDTH = 20;
  localparam int MAGNITUDE_WIDTH = 21;
  localparam int ACF_WIDTH = 14;
  localparam int AMPLITUDE_WIDTH = 15;

  // Service operations
  localparam logic [2:0] SVC_IDLE = 3'd0;
  localparam logic [2:0] SVC_CLEAR = 3'd1;
  localparam logic [2:0] SVC_SEARCH = 3'd2;
  localparam logic [2:0] SVC_CORRECT = 3'd3;
  localparam logic [2:0] SVC_READ = 3'd4;

endpackage
