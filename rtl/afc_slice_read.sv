// Slice read side

module afc_slice_read
  import afc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,

  // filled pass handoff
  input  logic               pass_valid_i,
  input  pass_t              pass_i,
  input  logic               pass_filled_i,
  output logic               pass_take_o,
  output logic               half_release_o,
  output logic               half_id_o,

  // fill writes
  input  logic               fill_we_i,
  input  logic               fill_half_i,
  input  logic [7:0]         fill_addr_i,
  input  logic [119:0]       fill_data0_i,
  input  logic [119:0]       fill_data1_i,

  // memory BIST
  input  logic               bist_sel_i,
  input  logic [3:0]         bist_ce_i,
  input  logic [3:0]         bist_we_i,
  input  logic [7:0]         bist_addr_i,
  input  logic [127:0]       bist_wdata_i,
  output logic [4*128-1:0]   bist_rdata_o,

  // window lane
  output logic [LANE_W-1:0]  lane_data_o,
  output logic               lane_valid_o,
  input  logic               lane_credit_i,
  output logic               unit_done_o
);

  logic              test_enable;
  logic              credit_ok;
  logic              reserve;

  logic              read_valid;
  logic              read_half;
  logic [7:0]        read_addr0;
  logic [7:0]        read_addr1;
  logic [8:0][4:0]   read_select;
  logic [3:0]        read_fx;
  logic [3:0]        read_fy;
  logic [3:0]        read_k;
  logic              read_first;
  logic              read_last;

  logic [239:0]      pixels;

  logic              row_valid;
  logic [8:0][4:0]   row_select;
  logic [3:0]        row_fx;
  logic [3:0]        row_fy;
  logic [3:0]        row_k;
  logic              row_first;
  logic              row_last;
  logic [89:0]       row_pixels;

  assign test_enable = scan_en | test_mode;

  afc_win_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .pass_valid_i   (pass_valid_i),
    .pass_i         (pass_i),
    .pass_filled_i  (pass_filled_i),
    .pass_take_o    (pass_take_o),
    .half_release_o (half_release_o),
    .half_id_o      (half_id_o),
    .credit_ok_i    (credit_ok),
    .reserve_o      (reserve),
    .read_valid_o   (read_valid),
    .read_half_o    (read_half),
    .read_addr0_o   (read_addr0),
    .read_addr1_o   (read_addr1),
    .read_select_o  (read_select),
    .read_fx_o      (read_fx),
    .read_fy_o      (read_fy),
    .read_k_o       (read_k),
    .read_first_o   (read_first),
    .read_last_o    (read_last)
  );

  afc_buf_ctrl u_buf (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .read_valid_i (read_valid),
    .read_half_i  (read_half),
    .read_addr0_i (read_addr0),
    .read_addr1_i (read_addr1),
    .fill_we_i    (fill_we_i),
    .fill_half_i  (fill_half_i),
    .fill_addr_i  (fill_addr_i),
    .fill_data0_i (fill_data0_i),
    .fill_data1_i (fill_data1_i),
    .bist_sel_i   (bist_sel_i),
    .bist_ce_i    (bist_ce_i),
    .bist_we_i    (bist_we_i),
    .bist_addr_i  (bist_addr_i),
    .bist_wdata_i (bist_wdata_i),
    .bist_rdata_o (bist_rdata_o),
    .pixels_o     (pixels)
  );

  afc_read_align u_align (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .valid_i     (read_valid),
    .select_i    (read_select),
    .fx_i        (read_fx),
    .fy_i        (read_fy),
    .k_i         (read_k),
    .first_i     (read_first),
    .last_i      (read_last),
    .valid_o     (row_valid),
    .select_o    (row_select),
    .fx_o        (row_fx),
    .fy_o        (row_fy),
    .k_o         (row_k),
    .first_o     (row_first),
    .last_o      (row_last)
  );

  afc_pix_select u_select (
    .pixels_i (pixels),
    .select_i (row_select),
    .row_o    (row_pixels)
  );

  afc_lane_out u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .row_valid_i   (row_valid),
    .row_pixels_i  (row_pixels),
    .row_fx_i      (row_fx),
    .row_fy_i      (row_fy),
    .row_k_i       (row_k),
    .row_first_i   (row_first),
    .row_last_i    (row_last),
    .reserve_i     (reserve),
    .credit_ok_o   (credit_ok),
    .lane_data_o   (lane_data_o),
    .lane_valid_o  (lane_valid_o),
    .lane_credit_i (lane_credit_i),
    .unit_done_o   (unit_done_o)
  );

endmodule
