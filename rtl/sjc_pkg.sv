// ============================================================================
// sjc_pkg.sv : shared types of Mayenite-SJC
// ============================================================================
package sjc_pkg;

  // per-sweep settings that travel with the data
  typedef struct packed {
    logic [2:0] tag;
    logic       dir;
    logic       clear;
    logic       correct_en;
    logic       update_en;
    logic [3:0] update_shift;
    logic [9:0] window_start;
    logic [3:0] fit_threshold;
    logic [3:0] norm;
  } sjc_desc_t;

  localparam int SWEEP_BEATS  = 512;
  localparam int FFT_POINTS   = 1024;
  localparam int WINDOW_BINS  = 32;

endpackage
