// Multicast replication engine of one NIC port.
module mre_top
  import mre_pkg::*;
(
  input  logic                 pkt_clk,
  input  logic                 pkt_rst_n,
  input  logic                 apb_pclk,
  input  logic                 apb_presetn,

  // POST
  input  logic                 post_valid,
  output logic                 post_ready,
  input  logic [POST_W-1:0]    post_desc,

  // COMPLETION
  output logic                 cmpl_valid,
  input  logic                 cmpl_ready,
  output logic [CMPL_W-1:0]    cmpl_data,

  // ISSUE
  output logic                 iss_valid,
  input  logic                 iss_ready,
  output logic [ISS_W-1:0]     iss_desc,

  // ACK
  input  logic                 ack_valid,
  output logic                 ack_ready,
  input  logic [ACK_W-1:0]     ack_data,

  // APB
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // SCAN
  input  logic                 scan_en,
  input  logic [23:0]          scan_in,
  output logic [23:0]          scan_out
);
endmodule
