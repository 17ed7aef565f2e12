// Chunk partition: slots, chunk store, ack decode, retransmit timers and completions.
module mre_chunk
  import mre_pkg::*;
(
  input  logic                     pkt_clk,
  input  logic                     pkt_rst_n,

  // POST
  input  logic                     post_valid,
  output logic                     post_ready,
  input  logic [POST_W-1:0]        post_desc,

  // COMPLETION
  output logic                     cmpl_valid,
  input  logic                     cmpl_ready,
  output logic [CMPL_W-1:0]        cmpl_data,

  // RAW ACK
  input  logic                     ack_valid,
  output logic                     ack_ready,
  input  logic [ACK_W-1:0]         ack_data,

  // ANNOUNCE
  output logic                     ann_valid,
  output logic [SLOT_W-1:0]        ann_slot,
  output logic [GROUP_W-1:0]       ann_group,
  input  logic [SLICES-1:0]        ann_credit,

  // DECODED ACK
  output logic                     dack_valid,
  output logic [DEST_W-1:0]        dack_dest,
  output logic [1:0]               dack_type,
  output logic [PSN_W-1:0]         dack_psn,
  output logic [SACK_W-1:0]        dack_sack,
  output logic [CREDIT_W-1:0]      dack_credit,
  input  logic [SLICES-1:0]        dack_free,

  // TIMEOUT
  output logic                     tmo_valid,
  output logic [DEST_W-1:0]        tmo_dest,

  // TX STORE READ
  input  logic                     txr_valid,
  input  logic [SLOT_W-1:0]        txr_slot,
  input  logic [DEST_W-1:0]        txr_dest,
  output logic [POST_TX_W-1:0]     txr_data,

  // RETIRE AND PROGRESS
  input  logic [SLICES-1:0]        ret_valid,
  input  logic [SLICES*SLOT_W-1:0] ret_slot,
  input  logic [SLICES-1:0]        ret_failed,
  input  logic [SLICES-1:0]        prg_valid,
  input  logic [SLICES*LDEST_W-1:0] prg_dest,

  // CONFIGURATION
  input  logic [CFG_TIMEOUT_W-1:0] cfg_timeout,

  // SCAN
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);
endmodule
