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
  output logic [3:0]                     hole_offset,        // from the head in this cycle

  // REPLICAS IN FLIGHT
  output logic [REP_CREDITS+1:0]         flight_valid,
  output logic [REP_CREDITS+1:0][LDEST_W-1:0] flight_dest,
  output logic [REP_CREDITS-1:0]         tracked_valid,
  output logic [REP_CREDITS-1:0][SLOT_W-1:0] tracked_slot
);

  localparam int TRACK_W = $clog2(REP_CREDITS);

  function automatic logic [15:0] rotate_right16(input logic [15:0] bits, input logic [3:0] amount);
    return (bits >> amount) | (bits << (5'd16 - {1'b0, amount}));
  endfunction

  function automatic logic [15:0] below16(input logic [15:0] bits);
    logic [15:0] result;
    result = bits << 1;
    result = result | (result << 1);
    result = result | (result << 2);
    result = result | (result << 4);
    result = result | (result << 8);
    return result;
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  // Bit r is set for r in [low, high), both at most 16.
  function automatic logic [15:0] span16(input logic [4:0] low, input logic [4:0] high);
    logic [15:0] result;
    for (int r = 0; r < 16; r++) begin
      result[r] = (5'(r) >= low) && (5'(r) < high);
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
  logic [RPTR_W-1:0] fetch_head;
  logic [RPTR_W-1:0] fetch_sent;
  logic              fetch_failed;
  logic              fetch_hole_valid;
  logic [3:0]        fetch_first_hole;

  assign update_here = update_valid & (update_dest == pick_dest);
  assign hole_here = ack_hole_write & (ack_hole_dest == pick_dest);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_retx <= 1'b0;
      fetch_dest <= '0;
      fetch_position <= '0;
      fetch_head <= '0;
      fetch_sent <= '0;
      fetch_failed <= 1'b0;
      fetch_hole_valid <= 1'b0;
      fetch_first_hole <= '0;
    end else begin
      fetch_valid <= pick_valid;
      fetch_retx <= pick_retx;
      fetch_dest <= pick_dest;
      fetch_position <= pick_position;
      fetch_head <= update_here ? update_head : head_all[pick_dest];
      fetch_sent <= sent_all[pick_dest];
      fetch_failed <= failed_all[pick_dest] | (update_here & update_fail);
      fetch_hole_valid <= hole_valid_all[pick_dest] | hole_here;
      fetch_first_hole <= hole_here ? ack_hole_position : first_hole_all[pick_dest];
    end
  end

  // PSN CONTEXT BYPASS
  // The read returns the word from before a write at the same edge, and a write at the next edge is not in it either.
  // Both are merged, the older first. The QP needs no bypass, because it is written only while the ring is empty.
  logic               recent_valid;
  logic [LDEST_W-1:0] recent_addr;
  logic [39:0]        recent_data;
  logic               recent_base_write;
  logic [15:0]        recent_marks_mask;
  logic [39:0]        recent_mask;
  logic [39:0]        pending_mask;
  logic [39:0]        word_recent;
  logic [39:0]        word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
      recent_addr <= '0;
      recent_data <= '0;
      recent_base_write <= 1'b0;
      recent_marks_mask <= '0;
    end else begin
      recent_valid <= psn_write;
      recent_addr <= psn_waddr;
      recent_data <= psn_wdata;
      recent_base_write <= psn_base_write;
      recent_marks_mask <= psn_marks_mask;
    end
  end

  assign recent_mask = {recent_marks_mask, {PSN_W{recent_base_write}}};
  assign pending_mask = {psn_marks_mask, {PSN_W{psn_base_write}}};
  assign word_recent = (recent_valid && recent_addr == fetch_dest) ? ((psn_rdata[39:0] & ~recent_mask) | (recent_data & recent_mask)) : psn_rdata[39:0];
  assign word = (psn_write && psn_waddr == fetch_dest) ? ((word_recent & ~pending_mask) | (psn_wdata & pending_mask)) : word_recent;

  // FETCH STAGE
  logic [PSN_W-1:0]  base;
  logic [15:0]       retx_mask;
  logic [QP_W-1:0]   qp;
  logic [SLOT_W-1:0] slot;
  logic [RPTR_W-1:0] head;
  logic [RPTR_W-1:0] inflight;
  logic [3:0]        offset;
  logic              in_window;
  logic              drop;
  logic [PSN_W-5:0]  psn_high;
  logic [PSN_W-1:0]  psn;

  assign base = word[23:0];
  assign retx_mask = word[39:24];
  assign qp = psn_rdata[63:40];
  assign slot = window_slot[fetch_dest[1:0]];

  assign head = fetch_head;
  assign inflight = fetch_sent - head;
  assign offset = fetch_position - head[3:0];
  assign in_window = {1'b0, offset} < inflight;
  assign drop = ~in_window | fetch_failed;

  // The ring position is the PSN modulo 16, so the base PSN gives the upper bits directly.
  assign psn_high = base[23:4] + {19'b0, fetch_position < base[3:0]};
  assign psn = {psn_high, fetch_position};

  // NEXT HOLE
  // The search runs from the entry after the picked one, so its rotation and window come from registers
  // and only the marks arrive late. A picked entry that has left the window searches from the head instead.
  logic [3:0]  search_start;
  logic [4:0]  window_low;
  logic [4:0]  window_high;
  logic [15:0] candidates;
  logic        found;
  logic [3:0]  found_step;
  logic [3:0]  found_offset;
  logic [3:0]  current_offset;
  logic        current_ok;
  logic        take_current;

  assign search_start = fetch_position + 4'd1;
  assign window_low = in_window ? 5'd0 : {1'b0, ~offset};
  assign window_high = in_window ? (inflight - {1'b0, offset} - 5'd1) : ({1'b0, ~offset} + inflight);
  assign candidates = rotate_right16(retx_mask, search_start) & span16(window_low, window_high);
  assign found = |candidates;
  assign found_step = encode16(candidates & ~below16(candidates));
  assign found_offset = offset + 4'd1 + found_step;
  assign current_offset = fetch_first_hole - head[3:0];
  assign current_ok = fetch_hole_valid & ({1'b0, current_offset} < inflight);
  assign take_current = current_ok & (current_offset < found_offset);

  assign hole_write = fetch_valid & fetch_retx & found;
  assign hole_dest = fetch_dest;
  assign hole_position = take_current ? fetch_first_hole : (search_start + found_step);
  assign hole_offset = take_current ? current_offset : found_offset;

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
      tracked_dest <= '0;
      tracked_slot <= '0;
      track_write <= '0;
      track_read <= '0;
    end else begin
      if (track_push) begin
        tracked_dest[track_write] <= fetch_dest;
        tracked_slot[track_write] <= slot;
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

  // IN FLIGHT LIST
  assign flight_valid = {tracked_valid, fetch_valid, pick_valid};
  assign flight_dest = {tracked_dest, fetch_dest, pick_dest};

endmodule
