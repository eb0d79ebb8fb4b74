// Sizes and types shared by the units of the motion-occlusion classifier.
package occ_pkg;

  // SIZING
  localparam int LANES = 2;                // pixels a cycle in each direction
  localparam int MAX_BW = 240;             // block columns
  localparam int MAX_BH = 135;             // block rows
  localparam int FIELD_SLOTS = 12;         // block rows kept of each field
  localparam int HIT_SLOTS = 11;           // block rows kept of each hit map
  localparam int SLOT_WORDS = 30;          // words of one block row in one bank
  localparam int HIT_WORDS = HIT_SLOTS * SLOT_WORDS;

  // VECTORS
  typedef struct packed {
    logic signed [6:0] y;                  // half pixels
    logic signed [8:0] x;                  // half pixels
  } vec_t;

  // CONFIGURATION
  typedef struct packed {
    logic        en;
    logic [7:0]  bw;
    logic [7:0]  bh;
    logic [9:0]  thr_fwd;
    logic [9:0]  thr_bwd;
    logic [7:0]  hit_min;
    logic [15:0] chk_budget;
    logic [15:0] prj_budget;
  } cfg_t;

  // STATUS
  typedef struct packed {
    logic        busy;
    logic        done;
    logic [23:0] cycles;
    logic [21:0] degraded;
    logic [21:0] dropped;
  } status_t;

endpackage
