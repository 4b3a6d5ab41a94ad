package xse_pkg;

  localparam int NUM_BANDS = 20;
  localparam int RING_BITS = 112;
  localparam int TDR_BITS = 24;

  // configuration, ring bits [101:0]
  typedef struct packed {
    logic [59:0] gain;
    logic [7:0]  refresh;
    logic [15:0] budget;
    logic [10:0] height;
    logic [4:0]  width64;
    logic        diff_en;
    logic        enable;
  } cfg_t;

  typedef struct packed {
    cfg_t       cfg;
    logic       force_intra;
    logic       half;
    logic       last;
    logic       first;
    logic [9:0] index;
  } prc_t;

endpackage
