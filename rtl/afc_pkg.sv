// Becard-AFC shared sizes and bus formats

package afc_pkg;

  // sizing
  localparam int AFC_DESC_ENTRIES = 8;
  localparam int AFC_SLICES = 8;
  localparam int AFC_LANE_CREDITS = 8;
  localparam int AFC_REQ_CREDITS = 4;
  localparam int AFC_AXI_IDS = 32;

  // picture and buffer geometry
  localparam int PIX_W = 10;
  localparam int COORD_W = 13;
  localparam int BEAT_COL_W = 9;
  localparam int NBEATS_W = 5;
  localparam int WORDS_PER_HALF = 256;
  localparam int MV_W = 18;
  localparam int FIELD_W = 32;
  localparam int STEP_W = 26;
  localparam int LANE_W = 104;
  localparam int RECORD_W = 274;

  // static BIST controls, carried with the dispatch bus
  // packed as the BIST_CTRL data register, run in bit 0
  typedef struct packed {
    logic [7:0] force_addr;
    logic [2:0] force_elem;
    logic [1:0] force_macro;
    logic [2:0] force_slice;
    logic       force_en;
    logic       run;
  } bist_ctl_t;

  // dispatch bus, eastward
  typedef struct packed {
    logic                       valid;
    logic [2:0]                 tag;
    logic [COORD_W-1:0]         x;
    logic [COORD_W-1:0]         y;
    logic [2:0]                 lw;
    logic [2:0]                 lh;
    logic [3:0]                 refidx;
    logic signed [FIELD_W-1:0]  base_x;
    logic signed [FIELD_W-1:0]  base_y;
    logic signed [STEP_W-1:0]   col_x;
    logic signed [STEP_W-1:0]   col_y;
    logic signed [STEP_W-1:0]   row_x;
    logic signed [STEP_W-1:0]   row_y;
    logic [5:0]                 pass_rows;
    logic [COORD_W-1:0]         pic_w_m1;
    logic [COORD_W-1:0]         pic_h_m1;
    bist_ctl_t                  bist;
  } dsp_t;

  // return broadcast, eastward
  typedef struct packed {
    logic                  valid;
    logic [3:0]            refidx;
    logic [COORD_W-1:0]    row;
    logic [BEAT_COL_W-1:0] beat;
    logic [255:0]          data;
  } ret_t;

  // row request, one lane per slice, westward
  typedef struct packed {
    logic                  valid;
    logic                  first;
    logic [2:0]            tag;
    logic [3:0]            refidx;
    logic [COORD_W-1:0]    row;
    logic [BEAT_COL_W-1:0] beat;
    logic [NBEATS_W-1:0]   nbeats;
  } req_t;

  // request credit and BIST pull, one lane per slice, eastward
  typedef struct packed {
    logic credit;
    logic bist_shift;
    logic bist_next;
  } rcr_t;

  // start-ready, done and BIST status, one lane per slice, westward
  typedef struct packed {
    logic ready;
    logic done;
    logic bist_hold;
    logic bist_so;
  } dcr_t;

  // filled pass, handed from the fill side to the window reader
  typedef struct packed {
    logic                       half;
    logic                       unit_first;
    logic                       unit_last;
    logic [COORD_W-1:0]         x;
    logic [COORD_W-1:0]         y;
    logic [2:0]                 lw;
    logic signed [FIELD_W-1:0]  base_x;
    logic signed [FIELD_W-1:0]  base_y;
    logic signed [STEP_W-1:0]   col_x;
    logic signed [STEP_W-1:0]   col_y;
    logic signed [STEP_W-1:0]   row_x;
    logic signed [STEP_W-1:0]   row_y;
    logic [COORD_W-1:0]         pic_w_m1;
    logic [COORD_W-1:0]         pic_h_m1;
    logic [4:0]                 col_first;
    logic [2:0]                 col_count;
    logic [4:0]                 row_first;
    logic [5:0]                 row_count;
    logic [BEAT_COL_W-1:0]      b0;
    logic [NBEATS_W-1:0]        nb;
    logic [COORD_W-1:0]         y_top;
  } pass_t;

  localparam int PASS_W = $bits(pass_t);

  localparam int DSP_W = $bits(dsp_t);
  localparam int RET_W = $bits(ret_t);
  localparam int REQ_W = $bits(req_t);
  localparam int RCR_W = $bits(rcr_t);
  localparam int DCR_W = $bits(dcr_t);

endpackage
