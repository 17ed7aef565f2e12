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

  // RESETS
  // The partitions take the raw pkt_rst_n and synchronize it themselves.
  logic packet_rst_n;
  logic apb_rst_n;
  logic packet_up;                      // pkt_rst_n released, in the APB domain

  mre_reset_sync u_packet_reset_sync (
    .clk         (pkt_clk),
    .rst_n_async (pkt_rst_n),
    .rst_n       (packet_rst_n)
  );

  mre_reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .rst_n_async (apb_presetn),
    .rst_n       (apb_rst_n)
  );

  mre_reset_sync u_packet_up_sync (
    .clk         (apb_pclk),
    .rst_n_async (pkt_rst_n),
    .rst_n       (packet_up)
  );

  // PARTITION BUSES
  logic                      chunk_post_valid;
  logic                      chunk_post_ready;
  logic [POST_W-1:0]         chunk_post_desc;
  logic                      chunk_cmpl_valid;
  logic                      chunk_cmpl_ready;
  logic [CMPL_W-1:0]         chunk_cmpl_data;

  logic                      ann_valid;
  logic [SLOT_W-1:0]         ann_slot;
  logic [GROUP_W-1:0]        ann_group;
  logic [SLICES-1:0]         ann_credit;

  logic                      dack_valid;
  logic [DEST_W-1:0]         dack_dest;
  logic [1:0]                dack_type;
  logic [PSN_W-1:0]          dack_psn;
  logic [SACK_W-1:0]         dack_sack;
  logic [CREDIT_W-1:0]       dack_credit;
  logic [SLICES-1:0]         dack_free;
  logic [SLICES-1:0]         slice_dack_valid;

  logic                      tmo_valid;
  logic [DEST_W-1:0]         tmo_dest;
  logic [SLICES-1:0]         slice_tmo_valid;
  logic                      tmo_held;
  logic                      read_valid;
  logic [REP_W-1:0]          read_desc;

  logic                      act_valid;
  logic [DEST_W-1:0]         act_dest;
  logic [2:0]                act_history;
  logic [2:0][DEST_W-1:0]    act_history_dest;
  logic [2:0]                held_valid;
  logic [2:0][DEST_W-1:0]    held_dest;

  logic [SLICES-1:0]         rep_valid;
  logic [SLICES-1:0][REP_W-1:0] rep_desc;
  logic [SLICES-1:0]         rcr_valid;

  logic                      txr_valid;
  logic [SLOT_W-1:0]         txr_slot;
  logic [POST_TX_W-1:0]      txr_data;

  logic [SLICES-1:0]         ret_valid;
  logic [SLICES*SLOT_W-1:0]  ret_slot;
  logic [SLICES-1:0]         ret_failed;
  logic [SLICES-1:0]         prg_valid;
  logic [SLICES*LDEST_W-1:0] prg_dest;

  logic                      post_enable;
  logic [CFG_TIMEOUT_W-1:0]  cfg_timeout;
  logic [CFG_RETRY_W-1:0]    cfg_retry_limit;
  logic [SLICES-1:0]         cfg_wr_valid;
  logic [1:0]                cfg_wr_sel;
  logic [9:0]                cfg_wr_addr;
  logic [63:0]               cfg_wr_data;
  logic [SLICES-1:0]         cfg_wr_done;

  // POST INPUT STAGE
  mre_top_skid #(
    .WIDTH (POST_W)
  ) u_post (
    .clk       (pkt_clk),
    .rst_n     (packet_rst_n),
    .scan_en   (scan_en),
    .enable    (post_enable),
    .in_valid  (post_valid),
    .in_ready  (post_ready),
    .in_data   (post_desc),
    .out_valid (chunk_post_valid),
    .out_ready (chunk_post_ready),
    .out_data  (chunk_post_desc)
  );

  // COMPLETION OUTPUT STAGE
  mre_top_skid #(
    .WIDTH (CMPL_W)
  ) u_completion (
    .clk       (pkt_clk),
    .rst_n     (packet_rst_n),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .in_valid  (chunk_cmpl_valid),
    .in_ready  (chunk_cmpl_ready),
    .in_data   (chunk_cmpl_data),
    .out_valid (cmpl_valid),
    .out_ready (cmpl_ready),
    .out_data  (cmpl_data)
  );

  // CHUNK PARTITION
  // The ack port has no flop here. The chunk's input register is the first one.
  mre_chunk u_chunk (
    .pkt_clk     (pkt_clk),
    .pkt_rst_n   (pkt_rst_n),
    .post_valid  (chunk_post_valid),
    .post_ready  (chunk_post_ready),
    .post_desc   (chunk_post_desc),
    .cmpl_valid  (chunk_cmpl_valid),
    .cmpl_ready  (chunk_cmpl_ready),
    .cmpl_data   (chunk_cmpl_data),
    .ack_valid   (ack_valid),
    .ack_ready   (ack_ready),
    .ack_data    (ack_data),
    .ann_valid   (ann_valid),
    .ann_slot    (ann_slot),
    .ann_group   (ann_group),
    .ann_credit  (ann_credit),
    .dack_valid  (dack_valid),
    .dack_dest   (dack_dest),
    .dack_type   (dack_type),
    .dack_psn    (dack_psn),
    .dack_sack   (dack_sack),
    .dack_credit (dack_credit),
    .dack_free   (dack_free),
    .tmo_valid   (tmo_valid),
    .tmo_dest    (tmo_dest),
    .txr_valid   (txr_valid),
    .txr_slot    (txr_slot),
    .act_valid   (act_valid),
    .act_dest    (act_dest),
    .txr_data    (txr_data),
    .ret_valid   (ret_valid),
    .ret_slot    (ret_slot),
    .ret_failed  (ret_failed),
    .prg_valid   (prg_valid),
    .prg_dest    (prg_dest),
    .cfg_timeout (cfg_timeout),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  // TIMEOUT FILTER
  // A timeout is dropped while a replica of its destination sits in the issue queue or has just left it,
  // because a replica held by a stalled issue port has not been sent. The slice covers the replicas before their TX store read.
  always_comb begin
    tmo_held = read_valid & (read_desc[REP_DEST_LSB +: DEST_W] == tmo_dest);
    for (int i = 0; i < 3; i++) begin
      tmo_held = tmo_held | (held_valid[i] & (held_dest[i] == tmo_dest));
      tmo_held = tmo_held | (act_history[i] & (act_history_dest[i] == tmo_dest));
    end
    tmo_held = tmo_held | (act_valid & (act_dest == tmo_dest));
  end

  // ACK AND TIMEOUT STEERING
  // The slice index is the top two bits of the global destination and is not passed on.
  for (genvar s = 0; s < SLICES; s++) begin : g_steer
    assign slice_dack_valid[s] = dack_valid & (dack_dest[DEST_W-1:LDEST_W] == 2'(s));
    assign slice_tmo_valid[s]  = tmo_valid & ~tmo_held & (tmo_dest[DEST_W-1:LDEST_W] == 2'(s));
  end

  // SLICE PARTITIONS
  mre_slice u_slice0 (
    .pkt_clk         (pkt_clk),
    .pkt_rst_n       (pkt_rst_n),
    .slice_id        (2'd0),
    .ann_valid       (ann_valid),
    .ann_slot        (ann_slot),
    .ann_group       (ann_group),
    .ann_credit      (ann_credit[0]),
    .dack_valid      (slice_dack_valid[0]),
    .dack_dest       (dack_dest[LDEST_W-1:0]),
    .dack_type       (dack_type),
    .dack_psn        (dack_psn),
    .dack_sack       (dack_sack),
    .dack_credit     (dack_credit),
    .dack_free       (dack_free[0]),
    .tmo_valid       (slice_tmo_valid[0]),
    .tmo_dest        (tmo_dest[LDEST_W-1:0]),
    .rep_valid       (rep_valid[0]),
    .rep_desc        (rep_desc[0]),
    .rcr_valid       (rcr_valid[0]),
    .ret_valid       (ret_valid[0]),
    .ret_slot        (ret_slot[0*SLOT_W +: SLOT_W]),
    .ret_failed      (ret_failed[0]),
    .prg_valid       (prg_valid[0]),
    .prg_dest        (prg_dest[0*LDEST_W +: LDEST_W]),
    .cfg_retry_limit (cfg_retry_limit),
    .cfg_wr_valid    (cfg_wr_valid[0]),
    .cfg_wr_sel      (cfg_wr_sel),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .cfg_wr_done     (cfg_wr_done[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  mre_slice u_slice1 (
    .pkt_clk         (pkt_clk),
    .pkt_rst_n       (pkt_rst_n),
    .slice_id        (2'd1),
    .ann_valid       (ann_valid),
    .ann_slot        (ann_slot),
    .ann_group       (ann_group),
    .ann_credit      (ann_credit[1]),
    .dack_valid      (slice_dack_valid[1]),
    .dack_dest       (dack_dest[LDEST_W-1:0]),
    .dack_type       (dack_type),
    .dack_psn        (dack_psn),
    .dack_sack       (dack_sack),
    .dack_credit     (dack_credit),
    .dack_free       (dack_free[1]),
    .tmo_valid       (slice_tmo_valid[1]),
    .tmo_dest        (tmo_dest[LDEST_W-1:0]),
    .rep_valid       (rep_valid[1]),
    .rep_desc        (rep_desc[1]),
    .rcr_valid       (rcr_valid[1]),
    .ret_valid       (ret_valid[1]),
    .ret_slot        (ret_slot[1*SLOT_W +: SLOT_W]),
    .ret_failed      (ret_failed[1]),
    .prg_valid       (prg_valid[1]),
    .prg_dest        (prg_dest[1*LDEST_W +: LDEST_W]),
    .cfg_retry_limit (cfg_retry_limit),
    .cfg_wr_valid    (cfg_wr_valid[1]),
    .cfg_wr_sel      (cfg_wr_sel),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .cfg_wr_done     (cfg_wr_done[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  mre_slice u_slice2 (
    .pkt_clk         (pkt_clk),
    .pkt_rst_n       (pkt_rst_n),
    .slice_id        (2'd2),
    .ann_valid       (ann_valid),
    .ann_slot        (ann_slot),
    .ann_group       (ann_group),
    .ann_credit      (ann_credit[2]),
    .dack_valid      (slice_dack_valid[2]),
    .dack_dest       (dack_dest[LDEST_W-1:0]),
    .dack_type       (dack_type),
    .dack_psn        (dack_psn),
    .dack_sack       (dack_sack),
    .dack_credit     (dack_credit),
    .dack_free       (dack_free[2]),
    .tmo_valid       (slice_tmo_valid[2]),
    .tmo_dest        (tmo_dest[LDEST_W-1:0]),
    .rep_valid       (rep_valid[2]),
    .rep_desc        (rep_desc[2]),
    .rcr_valid       (rcr_valid[2]),
    .ret_valid       (ret_valid[2]),
    .ret_slot        (ret_slot[2*SLOT_W +: SLOT_W]),
    .ret_failed      (ret_failed[2]),
    .prg_valid       (prg_valid[2]),
    .prg_dest        (prg_dest[2*LDEST_W +: LDEST_W]),
    .cfg_retry_limit (cfg_retry_limit),
    .cfg_wr_valid    (cfg_wr_valid[2]),
    .cfg_wr_sel      (cfg_wr_sel),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .cfg_wr_done     (cfg_wr_done[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  mre_slice u_slice3 (
    .pkt_clk         (pkt_clk),
    .pkt_rst_n       (pkt_rst_n),
    .slice_id        (2'd3),
    .ann_valid       (ann_valid),
    .ann_slot        (ann_slot),
    .ann_group       (ann_group),
    .ann_credit      (ann_credit[3]),
    .dack_valid      (slice_dack_valid[3]),
    .dack_dest       (dack_dest[LDEST_W-1:0]),
    .dack_type       (dack_type),
    .dack_psn        (dack_psn),
    .dack_sack       (dack_sack),
    .dack_credit     (dack_credit),
    .dack_free       (dack_free[3]),
    .tmo_valid       (slice_tmo_valid[3]),
    .tmo_dest        (tmo_dest[LDEST_W-1:0]),
    .rep_valid       (rep_valid[3]),
    .rep_desc        (rep_desc[3]),
    .rcr_valid       (rcr_valid[3]),
    .ret_valid       (ret_valid[3]),
    .ret_slot        (ret_slot[3*SLOT_W +: SLOT_W]),
    .ret_failed      (ret_failed[3]),
    .prg_valid       (prg_valid[3]),
    .prg_dest        (prg_dest[3*LDEST_W +: LDEST_W]),
    .cfg_retry_limit (cfg_retry_limit),
    .cfg_wr_valid    (cfg_wr_valid[3]),
    .cfg_wr_sel      (cfg_wr_sel),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .cfg_wr_done     (cfg_wr_done[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  // REPLICA MERGE
  logic             read_allowed;

  mre_top_merge u_merge (
    .clk          (pkt_clk),
    .rst_n        (packet_rst_n),
    .scan_en      (scan_en),
    .rep_valid    (rep_valid),
    .rep_desc     (rep_desc),
    .rcr_valid    (rcr_valid),
    .read_allowed (read_allowed),
    .txr_valid    (txr_valid),
    .txr_slot     (txr_slot),
    .read_valid   (read_valid),
    .read_desc    (read_desc)
  );

  // ISSUE OUTPUT QUEUE
  mre_top_issue_queue u_issue_queue (
    .clk          (pkt_clk),
    .rst_n        (packet_rst_n),
    .scan_en      (scan_en),
    .push_valid   (read_valid),
    .push_desc    ({read_desc, txr_data}),
    .read_allowed (read_allowed),
    .iss_valid    (iss_valid),
    .iss_ready    (iss_ready),
    .iss_desc     (iss_desc),
    .held_valid   (held_valid),
    .held_dest    (held_dest)
  );

  // ISSUE ACTIVITY
  // Each replica accepted at the port re-arms its destination's timer. The last three stay visible to the timeout filter while their activity travels to the chunk partition.
  always_ff @(posedge pkt_clk) begin
    if (!packet_rst_n) begin
      act_valid   <= 1'b0;
      act_history <= '0;
    end else begin
      act_valid   <= iss_valid & iss_ready;
      act_history <= {act_history[1:0], act_valid};
    end
  end

  always_ff @(posedge pkt_clk) begin
    act_dest         <= iss_desc[POST_TX_W + REP_DEST_LSB +: DEST_W];
    act_history_dest <= {act_history_dest[1:0], act_dest};
  end

  // APB BRIDGE
  logic        request;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  mre_top_apb u_apb (
    .clk            (apb_pclk),
    .rst_n          (apb_rst_n),
    .packet_up      (packet_up),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error)
  );

  // REGISTERS
  logic replica_taken;
  logic completion_taken;

  assign replica_taken    = iss_valid & iss_ready;
  assign completion_taken = cmpl_valid & cmpl_ready;

  mre_top_regs u_regs (
    .clk              (pkt_clk),
    .rst_n            (packet_rst_n),
    .request          (request),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_error   (response_error),
    .post_taken       (post_valid & post_ready),
    .replica_taken    (replica_taken),
    .retransmit_taken (replica_taken & iss_desc[POST_TX_W + REP_RETX_BIT]),
    .completion_taken (completion_taken),
    .failed_taken     (completion_taken & |cmpl_data[CMPL_FAIL_LSB +: SLICES]),
    .post_enable      (post_enable),
    .cfg_timeout      (cfg_timeout),
    .cfg_retry_limit  (cfg_retry_limit),
    .cfg_wr_valid     (cfg_wr_valid),
    .cfg_wr_sel       (cfg_wr_sel),
    .cfg_wr_addr      (cfg_wr_addr),
    .cfg_wr_data      (cfg_wr_data),
    .cfg_wr_done      (cfg_wr_done)
  );

  // TOP SCAN CHAINS
  // Chains 23:20 are stitched through the top's own flops after synthesis, so the RTL ties their outputs low.
  assign scan_out[23:20] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_scan_in;
  assign unused_scan_in = scan_in[23:20];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
