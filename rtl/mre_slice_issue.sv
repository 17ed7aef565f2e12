// Replica formation: window and PSN context reads, PSN, drop check, next-hole search and the replica tracker.
module mre_slice_issue
  import mre_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [1:0]                     slice_id,

  // PICK REGISTER
  input  logic                           pick_valid,
  input  logic                           pick_retx,
  input  logic [LDEST_W-1:0]             pick_dest,

  // DESTINATION STATE
  input  logic [63:0][RPTR_W-1:0]        head_all,
  input  logic [63:0][RPTR_W-1:0]        sent_all,
  input  logic [63:0][3:0]               first_hole_all,
  input  logic [63:0]                    failed_all,
  input  logic [63:0]                    hole_valid_all,

  // ACK PIPELINE UPDATES AT THIS EDGE
  input  logic                           update_valid,
  input  logic [LDEST_W-1:0]             update_dest,
  input  logic [RPTR_W-1:0]              update_head,
  input  logic                           update_fail,
  input  logic                           ack_hole_write,
  input  logic [LDEST_W-1:0]             ack_hole_dest,
  input  logic [3:0]                     ack_hole_position,

  // WINDOW BANKS
  output logic                           window_read,
  output logic [1:0]                     window_bank,
  output logic [7:0]                     window_address,
  input  logic [3:0][SLOT_W-1:0]         window_slot,

  // PSN CONTEXT
  output logic                           psn_read,
  output logic [LDEST_W-1:0]             psn_raddr,
  input  logic [63:0]                    psn_rdata,
  input  logic                           psn_write,
  input  logic [LDEST_W-1:0]             psn_waddr,
  input  logic [39:0]                    psn_wdata,          // marks and base
  input  logic                           psn_base_write,
  input  logic [15:0]                    psn_marks_mask,
  input  logic                           psn_write_next,     // the write after this one
  input  logic [LDEST_W-1:0]             psn_waddr_next,
  input  logic                           psn_base_next,      // that write carries a base

  // REPLICA
  output logic                           rep_valid,
  output logic [REP_W-1:0]               rep_desc,
  input  logic                           rcr_valid,
  output logic                           credit_return,
  output logic                           drop_return,

  // FETCH STAGE
  output logic                           fetch_valid,
  output logic                           fetch_retx,
  output logic [LDEST_W-1:0]             fetch_dest,
  output logic [3:0]                     fetch_position,

  // NEXT HOLE
  output logic                           hole_write,
  output logic [LDEST_W-1:0]             hole_dest,
  output logic [3:0]                     hole_position,
  output logic [15:0]                    hole_candidates,    // by ring position
  output logic                           hole_current,       // the held index is kept
  output logic [3:0]                     hole_held,

  // REPLICAS IN FLIGHT
  output logic [REP_CREDITS+1:0]         flight_valid,
  output logic [REP_CREDITS+1:0][LDEST_W-1:0] flight_dest,
  output logic [REP_CREDITS-1:0]         tracked_valid,
  output logic [REP_CREDITS-1:0][SLOT_W-1:0] tracked_slot
);

  localparam int TRACK_W = $clog2(REP_CREDITS);

  // Index of the lowest set bit, by a tree of two-way choices.
  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    logic [15:0]      any;
    logic [15:0][3:0] index;
    any = bits;
    index = '0;
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < (8 >> level); i++) begin
        index[i] = any[2*i] ? index[2*i] : (index[2*i+1] | 4'(1 << level));
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return index[0];
  endfunction

  // Bit k is set when every bit below k is set, by a prefix tree rather than a ripple.
  function automatic logic [19:0] all_below20(input logic [18:0] bits);
    logic [19:0] result;
    result = {bits, 1'b1};
    result = result & {result[18:0], 1'b1};
    result = result & {result[17:0], 2'b11};
    result = result & {result[15:0], 4'hF};
    result = result & {result[11:0], 8'hFF};
    result = result & {result[3:0], 16'hFFFF};
    return result;
  endfunction

  // The PSN of ring position low from a base PSN, whose low bits are that base's position.
  // The upper bits and their increment are both formed and the wrap chooses last, because the base
  // arrives late from the regfile and a carry-in would ripple through all twenty bits.
  function automatic logic [PSN_W-1:0] psn_at(input logic [PSN_W-1:0] base_psn, input logic [3:0] low);
    logic [19:0] incremented;
    incremented = base_psn[23:4] ^ all_below20(base_psn[22:4]);
    return {(low < base_psn[3:0]) ? incremented : base_psn[23:4], low};
  endfunction

  // Ring positions from start up to but not including finish, none when they are equal.
  function automatic logic [15:0] ring_range(input logic [3:0] start, input logic [3:0] finish);
    logic [15:0] result;
    for (int p = 0; p < 16; p++) begin
      result[p] = (start <= finish) ? (4'(p) >= start && 4'(p) < finish) : (4'(p) >= start || 4'(p) < finish);
    end
    return result;
  endfunction

  // PICK STAGE
  logic [3:0] pick_position;
  logic [3:0] sent_position;

  assign sent_position = sent_all[pick_dest][3:0] - 4'd1;
  assign pick_position = pick_retx ? first_hole_all[pick_dest] : sent_position;

  assign window_read = pick_valid;
  assign window_bank = pick_dest[1:0];
  assign window_address = {pick_dest[5:2], pick_position};
  assign psn_read = pick_valid;
  assign psn_raddr = pick_dest;

  // The destination state for the fetch stage is read here and registered, with the ack pipeline's
  // updates of this edge forwarded. The send pointer is not forwarded: a later send only widens the window.
  logic              update_here;
  logic              hole_here;
  logic [RPTR_W-1:0] sent_picked;
  logic [RPTR_W-1:0] inflight_held;
  logic [RPTR_W-1:0] inflight_updated;
  logic [3:0]        fetch_head;             // ring positions only
  logic [3:0]        fetch_sent;
  logic [RPTR_W-1:0] fetch_inflight;
  logic              fetch_failed;
  logic              fetch_hole_valid;
  logic [3:0]        fetch_first_hole;

  assign update_here = update_valid & (update_dest == pick_dest);
  assign hole_here = ack_hole_write & (ack_hole_dest == pick_dest);

  // Both window sizes are formed and the forwarded one is chosen last.
  assign sent_picked = sent_all[pick_dest];
  assign inflight_held = sent_picked - head_all[pick_dest];
  assign inflight_updated = sent_picked - update_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_retx <= 1'b0;
      fetch_dest <= '0;
      fetch_failed <= 1'b0;
      fetch_hole_valid <= 1'b0;
    end else begin
      fetch_valid <= pick_valid;
      fetch_retx <= pick_retx;
      fetch_dest <= pick_dest;
      fetch_failed <= failed_all[pick_dest] | (update_here & update_fail);
      fetch_hole_valid <= hole_valid_all[pick_dest] | hole_here;
    end
  end

  always_ff @(posedge clk) begin
    fetch_position <= pick_position;
    fetch_head <= update_here ? update_head[3:0] : head_all[pick_dest][3:0];
    fetch_sent <= sent_picked[3:0];
    fetch_inflight <= update_here ? inflight_updated : inflight_held;
    fetch_first_hole <= hole_here ? ack_hole_position : first_hole_all[pick_dest];
  end

  // PSN CONTEXT BYPASS
  // The read returns the word from before a write at the same edge, and a write at the next edge is not in it either.
  // Both are merged, the older first. Their address matches are taken in the pick stage, so that only the regfile
  // data is late. The QP needs no bypass, because it is written only while the ring is empty.
  logic        recent_hit;
  logic        recent_base_hit;
  logic        pending_hit;
  logic        pending_base_hit;
  logic [39:0] recent_data;
  logic [15:0] recent_marks_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_hit <= 1'b0;
      recent_base_hit <= 1'b0;
      pending_hit <= 1'b0;
      pending_base_hit <= 1'b0;
    end else begin
      recent_hit <= psn_write & (psn_waddr == pick_dest);
      recent_base_hit <= psn_write & psn_base_write & (psn_waddr == pick_dest);
      pending_hit <= psn_write_next & (psn_waddr_next == pick_dest);
      pending_base_hit <= psn_base_next & (psn_waddr_next == pick_dest);
    end
  end

  always_ff @(posedge clk) begin
    recent_data <= psn_wdata;
    recent_marks_mask <= psn_marks_mask;
  end

  // FETCH STAGE
  logic [15:0]       retx_mask;
  logic [QP_W-1:0]   qp;
  logic [SLOT_W-1:0] slot;
  logic [3:0]        head;
  logic [RPTR_W-1:0] inflight;
  logic [3:0]        offset;
  logic              in_window;
  logic              drop;
  logic [PSN_W-1:0]  psn;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (pending_hit && psn_marks_mask[j]) begin
        retx_mask[j] = psn_wdata[PSN_W+j];
      end else if (recent_hit && recent_marks_mask[j]) begin
        retx_mask[j] = recent_data[PSN_W+j];
      end else begin
        retx_mask[j] = psn_rdata[PSN_W+j];
      end
    end
  end

  assign qp = psn_rdata[63:40];
  assign slot = window_slot[fetch_dest[1:0]];

  assign head = fetch_head;
  assign inflight = fetch_inflight;
  assign offset = fetch_position - head;
  assign in_window = {1'b0, offset} < inflight;
  assign drop = ~in_window | fetch_failed;

  // The ring position is the PSN modulo 16, so the base PSN gives the upper bits directly. The PSN is formed
  // from each of the three sources and chosen last, because the regfile data arrives late.
  always_comb begin
    if (pending_base_hit) begin
      psn = psn_at(psn_wdata[PSN_W-1:0], fetch_position);
    end else if (recent_base_hit) begin
      psn = psn_at(recent_data[PSN_W-1:0], fetch_position);
    end else begin
      psn = psn_at(psn_rdata[PSN_W-1:0], fetch_position);
    end
  end

  // NEXT HOLE
  // The search looks for the marked entry nearest the head among those after the picked one, or among all
  // outstanding entries when the picked one has left the window. It works on ring positions, so the window and
  // the wrap come from registers and only the marks arrive late.
  logic [15:0] window;
  logic [15:0] from_head;
  logic [15:0] candidates;
  logic [15:0] candidates_high;
  logic        found;
  logic [3:0]  found_position;
  logic [3:0]  current_offset;
  logic [15:0] current_or_below;
  logic        current_ok;
  logic        take_current;

  always_comb begin
    if (in_window) begin
      window = ring_range(fetch_position + 4'd1, fetch_sent);
    end else if (inflight[4]) begin
      window = 16'hFFFF;
    end else begin
      window = ring_range(head, fetch_sent);
    end
  end

  assign from_head = ~ring_range(4'd0, head);
  assign candidates = retx_mask & window;
  assign candidates_high = candidates & from_head;
  assign found = |candidates;
  assign found_position = (candidates_high != 16'd0) ? lowest16(candidates_high) : lowest16(candidates);
  assign current_offset = fetch_first_hole - head;
  assign current_or_below = ~ring_range(fetch_first_hole + 4'd1, head);
  assign current_ok = fetch_hole_valid & ({1'b0, current_offset} < inflight);
  assign take_current = current_ok & ((candidates & current_or_below) == 16'd0);

  assign hole_write = fetch_valid & fetch_retx & found;
  assign hole_dest = fetch_dest;
  assign hole_position = take_current ? fetch_first_hole : found_position;
  assign hole_candidates = candidates;
  assign hole_current = take_current;
  assign hole_held = fetch_first_hole;

  // OUTPUT REGISTER
  logic rcr_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_valid <= 1'b0;
      rep_desc <= '0;
      drop_return <= 1'b0;
      rcr_seen <= 1'b0;
    end else begin
      rep_valid <= fetch_valid & ~drop;
      if (fetch_valid) begin
        rep_desc[REP_QP_LSB +: QP_W] <= qp;
        rep_desc[REP_RETX_BIT] <= fetch_retx;
        rep_desc[REP_PSN_LSB +: PSN_W] <= psn;
        rep_desc[REP_DEST_LSB +: DEST_W] <= {slice_id, fetch_dest};
        rep_desc[REP_SLOT_LSB +: SLOT_W] <= slot;
      end
      drop_return <= fetch_valid & drop;
      rcr_seen <= rcr_valid;
    end
  end

  assign credit_return = rcr_seen;

  // REPLICA TRACKER
  // Sent replicas in pick order, each released by the credit that follows its TX store read.
  logic [REP_CREDITS-1:0][LDEST_W-1:0] tracked_dest;
  logic [TRACK_W-1:0]                  track_write;
  logic [TRACK_W-1:0]                  track_read;
  logic                                track_push;

  assign track_push = fetch_valid & ~drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracked_valid <= '0;
      track_write <= '0;
      track_read <= '0;
    end else begin
      if (track_push) begin
        track_write <= track_write + 1'b1;
      end
      if (rcr_seen) begin
        track_read <= track_read + 1'b1;
      end
      for (int i = 0; i < REP_CREDITS; i++) begin
        if (track_push && track_write == TRACK_W'(i)) begin
          tracked_valid[i] <= 1'b1;
        end else if (rcr_seen && track_read == TRACK_W'(i)) begin
          tracked_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (track_push) begin
      tracked_dest[track_write] <= fetch_dest;
      tracked_slot[track_write] <= slot;
    end
  end

  // IN FLIGHT LIST
  assign flight_valid = {tracked_valid, fetch_valid, pick_valid};
  assign flight_dest = {tracked_dest, fetch_dest, pick_dest};

endmodule
