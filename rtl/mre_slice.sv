// Slice partition: 64 destinations of group expansion, issue and ack handling.
module mre_slice
  import mre_pkg::*;
(
  input  logic                     pkt_clk,
  input  logic                     pkt_rst_n,
  input  logic [1:0]               slice_id,

  // ANNOUNCE
  input  logic                     ann_valid,
  input  logic [SLOT_W-1:0]        ann_slot,
  input  logic [GROUP_W-1:0]       ann_group,
  output logic                     ann_credit,

  // DECODED ACK
  input  logic                     dack_valid,
  input  logic [LDEST_W-1:0]       dack_dest,
  input  logic [1:0]               dack_type,
  input  logic [PSN_W-1:0]         dack_psn,
  input  logic [SACK_W-1:0]        dack_sack,
  input  logic [CREDIT_W-1:0]      dack_credit,
  output logic                     dack_free,

  // TIMEOUT
  input  logic                     tmo_valid,
  input  logic [LDEST_W-1:0]       tmo_dest,

  // REPLICA
  output logic                     rep_valid,
  output logic [REP_W-1:0]         rep_desc,
  input  logic                     rcr_valid,

  // RETIRE AND PROGRESS
  output logic                     ret_valid,
  output logic [SLOT_W-1:0]        ret_slot,
  output logic                     ret_failed,
  output logic                     prg_valid,
  output logic [LDEST_W-1:0]       prg_dest,

  // CONFIGURATION
  input  logic [CFG_TIMEOUT_W-1:0] cfg_timeout,
  input  logic [CFG_RETRY_W-1:0]   cfg_retry_limit,
  input  logic                     cfg_wr_valid,
  input  logic [1:0]               cfg_wr_sel,
  input  logic [9:0]               cfg_wr_addr,
  input  logic [63:0]              cfg_wr_data,
  output logic                     cfg_wr_done,

  // SCAN
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);
endmodule
