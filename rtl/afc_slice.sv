// Becard-AFC slice partition

module afc_slice
  import afc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           slice_id,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  // dispatch and return buses, west to east
  input  logic [DSP_W-1:0]     dsp_west_i,
  output logic [DSP_W-1:0]     dsp_east_o,
  input  logic [RET_W-1:0]     ret_west_i,
  output logic [RET_W-1:0]     ret_east_o,

  // request and start lanes, east to west
  input  logic [7*REQ_W-1:0]   req_east_i,
  output logic [8*REQ_W-1:0]   req_west_o,
  input  logic [7*DCR_W-1:0]   dcr_east_i,
  output logic [8*DCR_W-1:0]   dcr_west_o,

  // request credit lanes, west to east
  input  logic [8*RCR_W-1:0]   rcr_west_i,
  output logic [7*RCR_W-1:0]   rcr_east_o,

  // window lane, south edge
  output logic [LANE_W-1:0]    lane_data,
  output logic                 lane_valid,
  input  logic                 lane_credit
);

endmodule
