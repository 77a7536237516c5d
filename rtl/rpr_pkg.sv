// Flutemouth-RPR shared types

package rpr_pkg;

  // coefficient tables
  localparam logic [3:0] TSEL_LUMA      = 4'd0;
  localparam logic [3:0] TSEL_LUMA_HPEL = 4'd1;
  localparam logic [3:0] TSEL_LUMA_AFF  = 4'd2;
  localparam logic [3:0] TSEL_LUMA_R15  = 4'd3;
  localparam logic [3:0] TSEL_LUMA_R20  = 4'd4;
  localparam logic [3:0] TSEL_CHROMA    = 4'd5;
  localparam logic [3:0] TSEL_CHROMA_R15 = 4'd6;
  localparam logic [3:0] TSEL_CHROMA_R20 = 4'd7;
  localparam logic [3:0] TSEL_LUMA_AFF_R15 = 4'd8;
  localparam logic [3:0] TSEL_LUMA_AFF_R20 = 4'd9;

  // window geometry
  localparam int WINDOW_ROWS   = 128;
  localparam int BEAT_SAMPLES  = 24;
  localparam int WORD_SAMPLES  = 6;
  localparam int BANKS         = 8;

  // row register file
  localparam int ROWFILE_ROWS  = 16;
  localparam int SKID_DEPTH    = 12;

  // footprint of one sub-block, from rpr_cmd to rpr_window
  typedef struct packed {
    logic               flush;
    logic [3:0]         refid;
    logic [1:0]         comp;
    logic signed [15:0] row0;
    logic [6:0]         nrows;
    logic signed [11:0] beat0;
    logic [1:0]         nbeats_m1;
  } footprint_t;

  // one lane of a horizontal strip
  typedef struct packed {
    logic [3:0] tsel;
    logic [4:0] phase;
    logic [4:0] offset;
  } hlane_t;

  // horizontal strip, from rpr_cmd to the read sequencer in rpr_window
  typedef struct packed {
    logic               last;
    logic [3:0]         refid;
    logic [1:0]         comp;
    logic signed [15:0] row0;
    logic [6:0]         nrows;
    logic [3:0]         wcol;
  } hstrip_t;

  // vertical strip, from rpr_cmd to rpr_vfilter
  typedef struct packed {
    logic [3:0]  tsel;
    logic        chroma;
    logic [9:0]  frac0;
    logic [11:0] step;
    logic [4:0]  nout_m1;
  } vstrip_t;

endpackage
