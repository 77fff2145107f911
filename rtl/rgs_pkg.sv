// Range-gate stitcher: shared types and constants
package rgs_pkg;

  // Geometry
  localparam int N_LANES = 4;
  localparam int GATES = 8;
  localparam int PIXELS = 8;
  localparam int BEATS_PER_JOB = 16;
  localparam int BEATS_PER_TILE = 1024;
  localparam int PIXEL_WORDS = 25;

  // Value codes
  localparam logic [15:0] NO_DATA = 16'hFFFF;
  localparam logic [15:0] VALUE_MAX = 16'hFFFE;
  localparam logic [15:0] GAIN_ONE = 16'h1000;

  // Settings taken by a commit
  typedef struct packed {
    logic [15:0] shots;
    logic [19:0] min_count;
    logic [15:0] gain_min;
    logic [15:0] gain_max;
    logic [15:0] step_down;
    logic [15:0] step_up;
    logic [31:0] filter;
    logic [26:0] threshold;
    logic [8:0]  separation;
  } settings_t;

  // Position of a lane beat in its tile
  typedef struct packed {
    logic       buffer;
    logic [2:0] gate;
    logic [2:0] pixel;
    logic [3:0] index;
    logic       tile_end;
  } beat_info_t;

  // Destination of one merged bin in its bank
  typedef struct packed {
    logic       buffer;
    logic [7:0] word;
    logic [1:0] field;
    logic       overlap;
    logic       job_end;
    logic       tile_end;
  } bin_info_t;

endpackage
