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
  output logic [POST_TX_W-1:0]     txr_data,

  // ISSUE ACTIVITY
  input  logic                     act_valid,     // replica accepted at the issue port
  input  logic [DEST_W-1:0]        act_dest,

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

  logic                     rst_n;

  logic                     slot_valid;
  logic [SLOT_W-1:0]        slot;
  logic                     slot_take;
  logic                     free_valid;
  logic [SLOT_W-1:0]        free_slot;

  logic                     cmpl_write;
  logic [SLOT_W-1:0]        cmpl_write_slot;
  logic [CMPL_W-1:0]        cmpl_write_data;
  logic                     tx_write;
  logic [SLOT_W-1:0]        tx_write_slot;
  logic [POST_TX_W-1:0]     tx_write_data;

  logic                     read_valid;
  logic [SLOT_W-1:0]        read_slot;
  logic [SLICES-1:0]        read_failed;
  logic                     read_taken;

  logic                     tx_store_enable;
  logic                     tx_store_write;
  logic [SLOT_W-1:0]        tx_store_addr;
  logic                     cmpl_store_enable;
  logic [SLOT_W-1:0]        cmpl_store_addr;
  logic [CMPL_W-1:0]        cmpl_store_data;

  logic                     unused_scan;

  // RESET
  mre_reset_sync u_reset_sync (
    .clk         (pkt_clk),
    .rst_n_async (pkt_rst_n),
    .rst_n       (rst_n)
  );

  // SLOTS
  mre_chunk_slots u_slots (
    .clk        (pkt_clk),
    .rst_n      (rst_n),
    .take       (slot_take),
    .free_valid (free_valid),
    .free_slot  (free_slot),
    .slot_valid (slot_valid),
    .slot       (slot)
  );

  // POST AND ANNOUNCE
  mre_chunk_post u_post (
    .clk             (pkt_clk),
    .rst_n           (rst_n),
    .post_valid      (post_valid),
    .post_ready      (post_ready),
    .post_desc       (post_desc),
    .slot_valid      (slot_valid),
    .slot            (slot),
    .slot_take       (slot_take),
    .cmpl_write      (cmpl_write),
    .cmpl_write_slot (cmpl_write_slot),
    .cmpl_write_data (cmpl_write_data),
    .tx_write        (tx_write),
    .tx_write_slot   (tx_write_slot),
    .tx_write_data   (tx_write_data),
    .txr_valid       (txr_valid),
    .ann_valid       (ann_valid),
    .ann_slot        (ann_slot),
    .ann_group       (ann_group),
    .ann_credit      (ann_credit)
  );

  // TX STORE
  // The merge's read takes the port, and its slot goes to the address pins through this mux alone.
  assign tx_store_enable = txr_valid | tx_write;
  assign tx_store_write  = tx_write & ~txr_valid;
  assign tx_store_addr   = txr_valid ? txr_slot : tx_write_slot;

  mre_ram_128x64 u_tx_store (
    .clk     (pkt_clk),
    .scan_en (scan_en),
    .enable  (tx_store_enable),
    .write   (tx_store_write),
    .addr    (tx_store_addr),
    .wdata   (tx_write_data),
    .rdata   (txr_data)
  );

  // COMPLETION STORE
  assign cmpl_store_enable = cmpl_write | read_taken;
  assign cmpl_store_addr   = cmpl_write ? cmpl_write_slot : read_slot;

  mre_ram_128x64 u_cmpl_store (
    .clk     (pkt_clk),
    .scan_en (scan_en),
    .enable  (cmpl_store_enable),
    .write   (cmpl_write),
    .addr    (cmpl_store_addr),
    .wdata   (cmpl_write_data),
    .rdata   (cmpl_store_data)
  );

  // RETIRE TRACKING
  mre_chunk_retire u_retire (
    .clk         (pkt_clk),
    .rst_n       (rst_n),
    .ret_valid   (ret_valid),
    .ret_slot    (ret_slot),
    .ret_failed  (ret_failed),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_failed (read_failed),
    .read_taken  (read_taken),
    .clear_valid (free_valid),
    .clear_slot  (free_slot)
  );

  // COMPLETION
  mre_chunk_complete u_complete (
    .clk         (pkt_clk),
    .rst_n       (rst_n),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_failed (read_failed),
    .read_taken  (read_taken),
    .store_busy  (cmpl_write),
    .store_data  (cmpl_store_data),
    .cmpl_valid  (cmpl_valid),
    .cmpl_ready  (cmpl_ready),
    .cmpl_data   (cmpl_data),
    .free_valid  (free_valid),
    .free_slot   (free_slot)
  );

  // ACK DECODE
  mre_chunk_ack u_ack (
    .clk         (pkt_clk),
    .rst_n       (rst_n),
    .ack_valid   (ack_valid),
    .ack_ready   (ack_ready),
    .ack_data    (ack_data),
    .dack_valid  (dack_valid),
    .dack_dest   (dack_dest),
    .dack_type   (dack_type),
    .dack_psn    (dack_psn),
    .dack_sack   (dack_sack),
    .dack_credit (dack_credit),
    .dack_free   (dack_free)
  );

  // RETRANSMIT TIMERS
  mre_chunk_timer u_timer (
    .clk         (pkt_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .act_valid   (act_valid),
    .act_dest    (act_dest),
    .prg_valid   (prg_valid),
    .prg_dest    (prg_dest),
    .cfg_timeout (cfg_timeout),
    .tmo_valid   (tmo_valid),
    .tmo_dest    (tmo_dest)
  );

  // SCAN
  // The chains are stitched after synthesis, so the outputs are tied here.
  assign scan_out = '0;

  assign unused_scan = ^scan_in;

endmodule
