// Sizes and field layouts shared by every level of the replication engine.
package mre_pkg;

  // SIZING
  localparam int DESTS_PER_SLICE = 48;      // 48 to 64 accepted
  localparam int SLICES          = 4;
  localparam int SLOTS           = 128;
  localparam int GROUPS          = 256;
  localparam int RING_DEPTH      = 16;

  localparam int SLOT_W   = 7;
  localparam int GROUP_W  = 8;
  localparam int LDEST_W  = 6;              // destination inside a slice
  localparam int DEST_W   = 8;              // {slice_id, local destination}
  localparam int PSN_W    = 24;
  localparam int QP_W     = 24;
  localparam int SACK_W   = 16;
  localparam int CREDIT_W = 8;
  localparam int RPTR_W   = 5;              // ring pointers, one wrap bit

  // POST DESCRIPTOR
  localparam int POST_W        = 128;
  localparam int POST_TX_LSB   = 0;         // 64 bits copied into every replica
  localparam int POST_TX_W     = 64;
  localparam int POST_COOKIE_LSB = 64;      // returned in the completion
  localparam int POST_COOKIE_W = 52;
  localparam int POST_GROUP_LSB = 120;

  // COMPLETION
  localparam int CMPL_W          = 64;
  localparam int CMPL_COOKIE_LSB = 0;
  localparam int CMPL_GROUP_LSB  = 52;
  localparam int CMPL_FAIL_LSB   = 60;      // one failure flag per slice

  // ACK MESSAGE
  localparam int ACK_W          = 64;
  localparam int ACK_CREDIT_LSB = 6;
  localparam int ACK_SACK_LSB   = 14;
  localparam int ACK_PSN_LSB    = 30;
  localparam int ACK_DEST_LSB   = 54;
  localparam int ACK_TYPE_LSB   = 62;

  localparam logic [1:0] ACK_TYPE_ACK    = 2'd0;
  localparam logic [1:0] ACK_TYPE_SACK   = 2'd1;
  localparam logic [1:0] ACK_TYPE_CREDIT = 2'd2;

  // REPLICA DESCRIPTOR
  // iss_desc[63:0] is the TX store word, iss_desc[127:64] the slice's part (rep_desc)
  localparam int ISS_W        = 128;
  localparam int REP_W        = 64;
  localparam int REP_QP_LSB   = 0;
  localparam int REP_RETX_BIT = 24;
  localparam int REP_PSN_LSB  = 25;
  localparam int REP_DEST_LSB = 49;
  localparam int REP_SLOT_LSB = 57;

  // PARTITION CREDITS
  localparam int ANN_CREDITS  = 4;          // announce queue of each slice
  localparam int DACK_CREDITS = 4;          // decoded ack queue of each slice
  localparam int REP_CREDITS  = 8;          // replica FIFO of each slice in the top

  // CONFIGURATION BUS
  localparam logic [1:0] CFG_SEL_GROUP = 2'd0;   // group bitmap row of one slice
  localparam logic [1:0] CFG_SEL_DEST  = 2'd1;   // destination context
  localparam int CFG_TIMEOUT_W = 16;
  localparam int CFG_RETRY_W   = 4;
  localparam int CFG_DEST_QP_LSB     = 0;
  localparam int CFG_DEST_PSN_LSB    = 24;
  localparam int CFG_DEST_CREDIT_LSB = 48;
  localparam int CFG_DEST_ENABLE_BIT = 56;

endpackage
