// Becard-AFC top level

module afc
  import afc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // command stream
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [127:0]  cmd_data,

  // AXI4 read master
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic [4:0]    m_axi_arid,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic [4:0]    m_axi_rid,

  // window lanes
  output logic [103:0]  lane0_data,
  output logic          lane0_valid,
  input  logic          lane0_credit,
  output logic [103:0]  lane1_data,
  output logic          lane1_valid,
  input  logic          lane1_credit,
  output logic [103:0]  lane2_data,
  output logic          lane2_valid,
  input  logic          lane2_credit,
  output logic [103:0]  lane3_data,
  output logic          lane3_valid,
  input  logic          lane3_credit,
  output logic [103:0]  lane4_data,
  output logic          lane4_valid,
  input  logic          lane4_credit,
  output logic [103:0]  lane5_data,
  output logic          lane5_valid,
  input  logic          lane5_credit,
  output logic [103:0]  lane6_data,
  output logic          lane6_valid,
  input  logic          lane6_credit,
  output logic [103:0]  lane7_data,
  output logic          lane7_valid,
  input  logic          lane7_credit,

  // test access port
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          trst_n,

  // scan
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

endmodule
