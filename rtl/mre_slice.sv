// Slice partition: group expansion, issue and ack handling for up to 64 destinations.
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
  // RESET
  logic rst_n;

  mre_reset_sync u_reset_sync (
    .clk         (pkt_clk),
    .rst_n_async (pkt_rst_n),
    .rst_n       (rst_n)
  );

  // SLICE INDEX
  // The index is tied at the top. It is registered so that no path starts at the port.
  logic [1:0] slice_index;

  always_ff @(posedge pkt_clk) begin
    if (!rst_n) begin
      slice_index <= '0;
    end else begin
      slice_index <= slice_id;
    end
  end

  // SCAN
  // Chains are stitched by the flow.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_scan_in;
  assign unused_scan_in = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // RETRY LIMIT
  logic [CFG_RETRY_W-1:0] retry_limit;

  always_ff @(posedge pkt_clk) begin
    retry_limit <= cfg_retry_limit;
  end

  // CONFIGURATION REGISTER
  // One write is held until the addressed unit has made it, then answered by cfg_wr_done.
  logic                 config_valid;
  logic [1:0]           config_select;
  logic [9:0]           config_address;
  logic [63:0]          config_data;
  logic                 config_group_done;
  logic                 config_dest_done;
  logic                 config_group_request;
  logic                 config_dest_request;

  assign config_group_request = config_valid && config_select == CFG_SEL_GROUP && config_address[9:8] == slice_index;
  assign config_dest_request = config_valid && config_select == CFG_SEL_DEST && config_address[7:6] == slice_index;

  always_ff @(posedge pkt_clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
      config_select <= '0;
      config_address <= '0;
      config_data <= '0;
      cfg_wr_done <= 1'b0;
    end else begin
      if (cfg_wr_valid) begin
        config_valid <= 1'b1;
        config_select <= cfg_wr_sel;
        config_address <= cfg_wr_addr;
        config_data <= cfg_wr_data;
      end else if (config_group_done || config_dest_done || !(config_group_request || config_dest_request)) begin
        config_valid <= 1'b0;
      end
      cfg_wr_done <= config_group_done | config_dest_done;
    end
  end

  // DESTINATION STATE
  logic [63:0][RPTR_W-1:0] walked_all;
  logic [63:0][RPTR_W-1:0] head_all;
  logic [63:0][RPTR_W-1:0] sent_all;
  logic [63:0][RPTR_W-1:0] tail_all;
  logic [63:0][RPTR_W-1:0] limit_all;
  logic [63:0][3:0]        first_hole_all;
  logic [63:0]             retx_pending_all;
  logic [63:0]             hole_valid_all;
  logic [63:0]             failed_all;
  logic [63:0]             enabled_all;
  logic [63:0]             configured_all;
  logic [63:0]             eligible_all;
  logic [63:0]             retx_request_all;

  // PICK
  logic [63:0]             grant_first;
  logic [63:0]             grant_retx;
  logic                    pick_valid;
  logic                    pick_retx;
  logic [LDEST_W-1:0]      pick_dest;
  logic                    credit_return;
  logic                    drop_return;

  // ISSUE
  logic                    window_read;
  logic [1:0]              window_bank;
  logic [7:0]              window_address;
  logic [3:0][SLOT_W-1:0]  window_slot;
  logic                    psn_read;
  logic [LDEST_W-1:0]      psn_raddr;
  logic [63:0]             psn_rdata;
  logic                    fetch_valid;
  logic                    fetch_retx;
  logic [LDEST_W-1:0]      fetch_dest;
  logic [3:0]              fetch_position;
  logic                    issue_hole_write;
  logic [LDEST_W-1:0]      issue_hole_dest;
  logic [3:0]              issue_hole_position;
  logic [15:0]             issue_hole_candidates;
  logic                    issue_hole_current;
  logic [3:0]              issue_hole_held;
  logic [REP_CREDITS+1:0]  flight_valid;
  logic [REP_CREDITS+1:0][LDEST_W-1:0] flight_dest;
  logic [REP_CREDITS-1:0]  tracked_valid;
  logic [REP_CREDITS-1:0][SLOT_W-1:0] tracked_slot;

  // ACK PIPELINE
  logic                    sack_read;
  logic [LDEST_W-1:0]      sack_raddr;
  logic [63:0]             sack_rdata;
  logic                    sack_write;
  logic [LDEST_W-1:0]      sack_waddr;
  logic [63:0]             sack_wdata;
  logic                    psn_write;
  logic [LDEST_W-1:0]      psn_waddr;
  logic [63:0]             psn_wdata;
  logic [63:0]             psn_wmask;
  logic                    psn_write_next;
  logic [LDEST_W-1:0]      psn_waddr_next;
  logic                    psn_base_next;
  logic                    mark_valid;
  logic [63:0]             mark_select;
  logic [63:0]             update_select;
  logic [63:0]             configure_select;
  logic [63:0]             hole_select;
  logic                    update_valid;
  logic [LDEST_W-1:0]      update_dest;
  logic [RPTR_W-1:0]       update_head;
  logic [RPTR_W-1:0]       update_limit;
  logic                    update_fail;
  logic [RPTR_W-1:0]       configure_pointer;
  logic [RPTR_W-1:0]       configure_limit;
  logic                    configure_enable;
  logic                    ack_hole_write;
  logic [LDEST_W-1:0]      ack_hole_dest;
  logic [3:0]              ack_hole_position;

  // EXPANSION
  logic                    group_enable;
  logic                    group_write;
  logic [GROUP_W-1:0]      group_address;
  logic [63:0]             group_wdata;
  logic [63:0]             group_rdata;
  logic [3:0]              bank_busy;
  logic [3:0]              append_write;
  logic [3:0][7:0]         append_address;
  logic [SLOT_W-1:0]       append_slot;
  logic [3:0]              append_valid;
  logic [3:0][3:0]         append_index;
  logic [3:0][RPTR_W-1:0]  append_tail;
  logic                    load_valid;
  logic [SLOT_W-1:0]       load_slot;
  logic [7:0]              load_row;
  logic [15:0]             load_column;
  logic [6:0]              load_count;
  logic                    load_failed;
  logic                    load_blocked;

  // WALK
  logic                    walk_read;
  logic [1:0]              walk_bank;
  logic [7:0]              walk_address;
  logic                    hold;
  logic                    entry_valid;
  logic [SLOT_W-1:0]       entry_slot;
  logic                    entry_failed;
  logic                    step_valid;
  logic [LDEST_W-1:0]      step_dest;
  logic [RPTR_W-1:0]       step_pointer;

  // DESTINATIONS
  for (genvar d = 0; d < 64; d++) begin : g_dest
    if (d < DESTS_PER_SLICE) begin : g_present
      mre_slice_dest u_dest (
        .clk                 (pkt_clk),
        .rst_n               (rst_n),
        .grant_first         (grant_first[d]),
        .grant_retx          (grant_retx[d]),
        .retx_picked         (pick_valid && pick_retx && pick_dest == LDEST_W'(d)),
        .append              (append_valid[d%4] && append_index[d%4] == 4'(d/4)),
        .append_tail         (append_tail[d%4]),
        .walk_step           (step_valid && step_dest == LDEST_W'(d)),
        .walk_pointer        (step_pointer),
        .retx_mark           (mark_valid & mark_select[d]),
        .update              (update_select[d]),
        .update_head         (update_head),
        .update_limit        (update_limit),
        .update_fail         (update_fail),
        .configure           (configure_select[d]),
        .configure_pointer   (configure_pointer),
        .configure_limit     (configure_limit),
        .configure_enable    (configure_enable),
        .ack_hole_write      (hole_select[d]),
        .ack_hole_position   (ack_hole_position),
        .issue_hole_write    (issue_hole_write && issue_hole_dest == LDEST_W'(d)),
        .issue_hole_position (issue_hole_position),
        .walked              (walked_all[d]),
        .head                (head_all[d]),
        .sent                (sent_all[d]),
        .tail                (tail_all[d]),
        .credit_limit        (limit_all[d]),
        .first_hole          (first_hole_all[d]),
        .retx_pending        (retx_pending_all[d]),
        .hole_valid          (hole_valid_all[d]),
        .failed              (failed_all[d]),
        .enabled             (enabled_all[d]),
        .configured          (configured_all[d]),
        .eligible            (eligible_all[d]),
        .retx_request        (retx_request_all[d])
      );
    end else begin : g_absent
      /* verilator lint_off UNUSEDSIGNAL */
      logic unused_controls;
      assign unused_controls = grant_first[d] | grant_retx[d] | mark_select[d] | update_select[d] | configure_select[d] | hole_select[d];
      /* verilator lint_on UNUSEDSIGNAL */

      assign walked_all[d] = '0;
      assign head_all[d] = '0;
      assign sent_all[d] = '0;
      assign tail_all[d] = '0;
      assign limit_all[d] = '0;
      assign first_hole_all[d] = '0;
      assign retx_pending_all[d] = 1'b0;
      assign hole_valid_all[d] = 1'b0;
      assign failed_all[d] = 1'b0;
      assign enabled_all[d] = 1'b0;
      assign configured_all[d] = 1'b0;
      assign eligible_all[d] = 1'b0;
      assign retx_request_all[d] = 1'b0;
    end
  end

  // ISSUE ARBITER
  mre_slice_pick u_pick (
    .clk           (pkt_clk),
    .rst_n         (rst_n),
    .eligible      (eligible_all),
    .retx_request  (retx_request_all),
    .credit_return (credit_return),
    .drop_return   (drop_return),
    .grant_first   (grant_first),
    .grant_retx    (grant_retx),
    .pick_valid    (pick_valid),
    .pick_retx     (pick_retx),
    .pick_dest     (pick_dest)
  );

  // REPLICA FORMATION
  mre_slice_issue u_issue (
    .clk            (pkt_clk),
    .rst_n          (rst_n),
    .slice_id       (slice_index),
    .pick_valid     (pick_valid),
    .pick_retx      (pick_retx),
    .pick_dest      (pick_dest),
    .head_all       (head_all),
    .sent_all       (sent_all),
    .first_hole_all (first_hole_all),
    .failed_all     (failed_all),
    .hole_valid_all (hole_valid_all),
    .update_valid   (update_valid),
    .update_dest    (update_dest),
    .update_head    (update_head),
    .update_fail    (update_fail),
    .ack_hole_write (ack_hole_write),
    .ack_hole_dest  (ack_hole_dest),
    .ack_hole_position (ack_hole_position),
    .window_read    (window_read),
    .window_bank    (window_bank),
    .window_address (window_address),
    .window_slot    (window_slot),
    .psn_read       (psn_read),
    .psn_raddr      (psn_raddr),
    .psn_rdata      (psn_rdata),
    .psn_write      (psn_write),
    .psn_waddr      (psn_waddr),
    .psn_wdata      (psn_wdata[39:0]),
    .psn_base_write (psn_wmask[0]),
    .psn_marks_mask (psn_wmask[39:24]),
    .psn_write_next (psn_write_next),
    .psn_waddr_next (psn_waddr_next),
    .psn_base_next  (psn_base_next),
    .rep_valid      (rep_valid),
    .rep_desc       (rep_desc),
    .rcr_valid      (rcr_valid),
    .credit_return  (credit_return),
    .drop_return    (drop_return),
    .fetch_valid    (fetch_valid),
    .fetch_retx     (fetch_retx),
    .fetch_dest     (fetch_dest),
    .fetch_position (fetch_position),
    .hole_write     (issue_hole_write),
    .hole_dest      (issue_hole_dest),
    .hole_position  (issue_hole_position),
    .hole_candidates (issue_hole_candidates),
    .hole_current   (issue_hole_current),
    .hole_held      (issue_hole_held),
    .flight_valid   (flight_valid),
    .flight_dest    (flight_dest),
    .tracked_valid  (tracked_valid),
    .tracked_slot   (tracked_slot)
  );

  // ACK PIPELINE
  mre_slice_ack u_ack (
    .clk                 (pkt_clk),
    .rst_n               (rst_n),
    .dack_valid          (dack_valid),
    .dack_dest           (dack_dest),
    .dack_type           (dack_type),
    .dack_psn            (dack_psn),
    .dack_sack           (dack_sack),
    .dack_credit         (dack_credit),
    .dack_free           (dack_free),
    .tmo_valid           (tmo_valid),
    .tmo_dest            (tmo_dest),
    .config_request      (config_dest_request),
    .config_dest         (config_address[LDEST_W-1:0]),
    .config_data         (config_data),
    .retry_limit         (retry_limit),
    .config_done         (config_dest_done),
    .head_all            (head_all),
    .sent_all            (sent_all),
    .tail_all            (tail_all),
    .limit_all           (limit_all),
    .first_hole_all      (first_hole_all),
    .configured_all      (configured_all),
    .failed_all          (failed_all),
    .retx_pending_all    (retx_pending_all),
    .hole_valid_all      (hole_valid_all),
    .pick_valid          (pick_valid),
    .pick_retx           (pick_retx),
    .pick_dest           (pick_dest),
    .fetch_valid         (fetch_valid),
    .fetch_retx          (fetch_retx),
    .fetch_dest          (fetch_dest),
    .fetch_position      (fetch_position),
    .issue_hole_write    (issue_hole_write),
    .issue_hole_dest     (issue_hole_dest),
    .issue_hole_position (issue_hole_position),
    .issue_hole_candidates (issue_hole_candidates),
    .issue_hole_current  (issue_hole_current),
    .issue_hole_held     (issue_hole_held),
    .flight_valid        (flight_valid),
    .flight_dest         (flight_dest),
    .sack_read           (sack_read),
    .sack_raddr          (sack_raddr),
    .sack_rdata          (sack_rdata),
    .sack_write          (sack_write),
    .sack_waddr          (sack_waddr),
    .sack_wdata          (sack_wdata),
    .psn_write           (psn_write),
    .psn_waddr           (psn_waddr),
    .psn_wdata           (psn_wdata),
    .psn_wmask           (psn_wmask),
    .psn_write_next      (psn_write_next),
    .psn_waddr_next      (psn_waddr_next),
    .psn_base_next       (psn_base_next),
    .mark_valid          (mark_valid),
    .mark_select         (mark_select),
    .update_valid        (update_valid),
    .update_dest         (update_dest),
    .update_select       (update_select),
    .configure_select    (configure_select),
    .hole_select         (hole_select),
    .update_head         (update_head),
    .update_limit        (update_limit),
    .update_fail         (update_fail),
    .configure_pointer   (configure_pointer),
    .configure_limit     (configure_limit),
    .configure_enable    (configure_enable),
    .hole_write          (ack_hole_write),
    .hole_dest           (ack_hole_dest),
    .hole_position       (ack_hole_position),
    .prg_valid           (prg_valid),
    .prg_dest            (prg_dest)
  );

  // EXPANSION
  mre_slice_expand u_expand (
    .clk            (pkt_clk),
    .rst_n          (rst_n),
    .ann_valid      (ann_valid),
    .ann_slot       (ann_slot),
    .ann_group      (ann_group),
    .ann_credit     (ann_credit),
    .group_enable   (group_enable),
    .group_write    (group_write),
    .group_address  (group_address),
    .group_wdata    (group_wdata),
    .group_rdata    (group_rdata),
    .config_request (config_group_request),
    .config_group   (config_address[GROUP_W-1:0]),
    .config_row     (config_data),
    .config_done    (config_group_done),
    .enabled_all    (enabled_all),
    .failed_all     (failed_all),
    .tail_all       (tail_all),
    .walked_all     (walked_all),
    .bank_busy      (bank_busy),
    .append_write   (append_write),
    .append_address (append_address),
    .append_slot    (append_slot),
    .append_valid   (append_valid),
    .append_index   (append_index),
    .append_tail    (append_tail),
    .load_valid     (load_valid),
    .load_slot      (load_slot),
    .load_row       (load_row),
    .load_column    (load_column),
    .load_count     (load_count),
    .load_failed    (load_failed),
    .load_blocked   (load_blocked)
  );

  // WALK
  mre_slice_walk u_walk (
    .clk          (pkt_clk),
    .rst_n        (rst_n),
    .walked_all   (walked_all),
    .head_all     (head_all),
    .tail_all     (tail_all),
    .failed_all   (failed_all),
    .issue_read   (window_read),
    .issue_bank   (window_bank),
    .walk_read    (walk_read),
    .walk_bank    (walk_bank),
    .walk_address (walk_address),
    .window_slot  (window_slot),
    .hold         (hold),
    .entry_valid  (entry_valid),
    .entry_slot   (entry_slot),
    .entry_failed (entry_failed),
    .step_valid   (step_valid),
    .step_dest    (step_dest),
    .step_pointer (step_pointer)
  );

  // RETIRE
  mre_slice_retire u_retire (
    .clk           (pkt_clk),
    .rst_n         (rst_n),
    .load_valid    (load_valid),
    .load_slot     (load_slot),
    .load_row      (load_row),
    .load_column   (load_column),
    .load_count    (load_count),
    .load_failed   (load_failed),
    .load_blocked  (load_blocked),
    .entry_valid   (entry_valid),
    .entry_slot    (entry_slot),
    .entry_failed  (entry_failed),
    .hold          (hold),
    .tracked_valid (tracked_valid),
    .tracked_slot  (tracked_slot),
    .ret_valid     (ret_valid),
    .ret_slot      (ret_slot),
    .ret_failed    (ret_failed)
  );

  // GROUP BITMAPS
  mre_ram_256x64 u_group_ram (
    .clk     (pkt_clk),
    .scan_en (scan_en),
    .enable  (group_enable),
    .write   (group_write),
    .addr    (group_address),
    .wdata   (group_wdata),
    .rdata   (group_rdata)
  );

  // SACK CONTEXT
  mre_rf_64x64 u_sack_context (
    .clk     (pkt_clk),
    .scan_en (scan_en),
    .read    (sack_read),
    .raddr   (sack_raddr),
    .rdata   (sack_rdata),
    .write   (sack_write),
    .waddr   (sack_waddr),
    .wdata   (sack_wdata),
    .wmask   ('1)
  );

  // PSN CONTEXT
  mre_rf_64x64 u_psn_context (
    .clk     (pkt_clk),
    .scan_en (scan_en),
    .read    (psn_read),
    .raddr   (psn_raddr),
    .rdata   (psn_rdata),
    .write   (psn_write),
    .waddr   (psn_waddr),
    .wdata   (psn_wdata),
    .wmask   (psn_wmask)
  );

  // WINDOW BANKS
  // Issue read first, then the walker, then an expansion write; the walker and the expansion only ask for a free bank.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        issue_here;
    logic        walk_here;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] bank_rdata;                // the slot fills the low bits
    /* verilator lint_on UNUSEDSIGNAL */

    assign issue_here = window_read && window_bank == 2'(b);
    assign walk_here = walk_read && walk_bank == 2'(b);
    assign bank_busy[b] = issue_here | walk_here;
    assign window_slot[b] = bank_rdata[SLOT_W-1:0];

    mre_ram_256x32 u_window (
      .clk     (pkt_clk),
      .scan_en (scan_en),
      .enable  (issue_here | walk_here | append_write[b]),
      .write   (append_write[b]),
      .addr    (issue_here ? window_address : (walk_here ? walk_address : append_address[b])),
      .wdata   ({{(32-SLOT_W){1'b0}}, append_slot}),
      .rdata   (bank_rdata)
    );
  end

endmodule
