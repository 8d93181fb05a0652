// Bega-BSE shared types
package bse_pkg;

  // sizes
  localparam int USERS        = 64;
  localparam int BEAMS        = 64;
  localparam int REPORT_DEPTH = 16;

  // vector metadata, carried with the last beat of a good vector
  typedef struct packed {
    logic [5:0] user;
    logic [5:0] group;
    logic [9:0] phase;
    logic       prb_first;
    logic       prb_end;
    logic       occasion_end;
    logic       add;
    logic       cleared;
    logic       first;
    logic [3:0] filter_shift;
    logic [5:0] norm_shift;
  } bse_vector_meta_t;

endpackage
