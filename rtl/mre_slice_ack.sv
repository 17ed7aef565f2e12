// Ack pipeline: decoded acks, timeouts and destination configuration against the SACK and PSN context.
module mre_slice_ack
  import mre_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // DECODED ACK
  input  logic                           dack_valid,
  input  logic [LDEST_W-1:0]             dack_dest,
  input  logic [1:0]                     dack_type,
  input  logic [PSN_W-1:0]               dack_psn,
  input  logic [SACK_W-1:0]              dack_sack,
  input  logic [CREDIT_W-1:0]            dack_credit,
  output logic                           dack_free,

  // TIMEOUT
  input  logic                           tmo_valid,
  input  logic [LDEST_W-1:0]             tmo_dest,

  // CONFIGURATION
  input  logic                           config_request,
  input  logic [LDEST_W-1:0]             config_dest,
  input  logic [63:0]                    config_data,
  input  logic [CFG_RETRY_W-1:0]         retry_limit,
  output logic                           config_done,

  // DESTINATION STATE
  input  logic [63:0][RPTR_W-1:0]        head_all,
  input  logic [63:0][RPTR_W-1:0]        sent_all,
  input  logic [63:0][RPTR_W-1:0]        tail_all,
  input  logic [63:0][RPTR_W-1:0]        limit_all,
  input  logic [63:0][3:0]               first_hole_all,
  input  logic [63:0]                    configured_all,
  input  logic [63:0]                    failed_all,
  input  logic [63:0]                    retx_pending_all,
  input  logic [63:0]                    hole_valid_all,

  // ISSUE STATE
  input  logic                           pick_valid,
  input  logic                           pick_retx,
  input  logic [LDEST_W-1:0]             pick_dest,
  input  logic                           fetch_valid,
  input  logic                           fetch_retx,
  input  logic [LDEST_W-1:0]             fetch_dest,
  input  logic [3:0]                     fetch_position,
  input  logic                           issue_hole_write,
  input  logic [LDEST_W-1:0]             issue_hole_dest,
  input  logic [3:0]                     issue_hole_position,
  input  logic [15:0]                    issue_hole_candidates,   // by ring position
  input  logic                           issue_hole_current,      // the held index is kept
  input  logic [3:0]                     issue_hole_held,
  input  logic [REP_CREDITS+1:0]         flight_valid,
  input  logic [REP_CREDITS+1:0][LDEST_W-1:0] flight_dest,

  // SACK CONTEXT
  output logic                           sack_read,
  output logic [LDEST_W-1:0]             sack_raddr,
  input  logic [63:0]                    sack_rdata,
  output logic                           sack_write,
  output logic [LDEST_W-1:0]             sack_waddr,
  output logic [63:0]                    sack_wdata,

  // PSN CONTEXT WRITE
  output logic                           psn_write,
  output logic [LDEST_W-1:0]             psn_waddr,
  output logic [63:0]                    psn_wdata,
  output logic [63:0]                    psn_wmask,
  output logic                           psn_write_next,
  output logic [LDEST_W-1:0]             psn_waddr_next,
  output logic                           psn_base_next,

  // DESTINATION UPDATES
  output logic                           mark_valid,
  output logic [63:0]                    mark_select,
  output logic                           update_valid,
  output logic [LDEST_W-1:0]             update_dest,
  output logic [63:0]                    update_select,
  output logic [63:0]                    configure_select,
  output logic [63:0]                    hole_select,
  output logic [RPTR_W-1:0]              update_head,
  output logic [RPTR_W-1:0]              update_limit,
  output logic                           update_fail,
  output logic [RPTR_W-1:0]              configure_pointer,
  output logic [RPTR_W-1:0]              configure_limit,
  output logic                           configure_enable,
  output logic                           hole_write,
  output logic [LDEST_W-1:0]             hole_dest,
  output logic [3:0]                     hole_position,

  // PROGRESS
  output logic                           prg_valid,
  output logic [LDEST_W-1:0]             prg_dest
);

  localparam logic [2:0] OP_ACK     = {1'b0, ACK_TYPE_ACK};
  localparam logic [2:0] OP_SACK    = {1'b0, ACK_TYPE_SACK};
  localparam logic [2:0] OP_CREDIT  = {1'b0, ACK_TYPE_CREDIT};
  localparam logic [2:0] OP_TIMEOUT = 3'd3;
  localparam logic [2:0] OP_CONFIG  = 3'd4;

  localparam int QUEUE_W = $clog2(DACK_CREDITS);
  localparam logic [LDEST_W:0] DEST_COUNT = (LDEST_W+1)'(DESTS_PER_SLICE);

  // SACK CONTEXT WORD
  localparam int CTX_SACKED_LSB = 24;
  localparam int CTX_LENGTH_LSB = 40;
  localparam int CTX_RETRY_LSB  = 45;

  function automatic logic [15:0] rotate_left16(input logic [15:0] bits, input logic [3:0] amount);
    return (bits << amount) | (bits >> (5'd16 - {1'b0, amount}));
  endfunction

  function automatic logic [15:0] rotate_right16(input logic [15:0] bits, input logic [3:0] amount);
    return (bits >> amount) | (bits << (5'd16 - {1'b0, amount}));
  endfunction

  // Bits below count, count at most 16.
  function automatic logic [15:0] thermometer16(input logic [4:0] count);
    logic [15:0] result;
    for (int j = 0; j < 16; j++) begin
      result[j] = 5'(j) < count;
    end
    return result;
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

  function automatic logic [15:0] above16(input logic [15:0] bits);
    logic [15:0] result;
    result = bits >> 1;
    result = result | (result >> 1);
    result = result | (result >> 2);
    result = result | (result >> 4);
    result = result | (result >> 8);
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

  function automatic logic [63:0] below64(input logic [63:0] bits);
    logic [63:0] result;
    result = bits << 1;
    result = result | (result << 1);
    result = result | (result << 2);
    result = result | (result << 4);
    result = result | (result << 8);
    result = result | (result << 16);
    result = result | (result << 32);
    return result;
  endfunction

  // Index of the lowest set bit, by a tree of two-way choices.
  function automatic logic [5:0] lowest64(input logic [63:0] bits);
    logic [63:0]      any;
    logic [63:0][5:0] index;
    any = bits;
    index = '0;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        index[i] = any[2*i] ? index[2*i] : (index[2*i+1] | 6'(1 << level));
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return index[0];
  endfunction

  // Ring positions from start up to but not including finish, none when they are equal.
  function automatic logic [15:0] ring_range(input logic [3:0] start, input logic [3:0] finish);
    logic [15:0] result;
    for (int p = 0; p < 16; p++) begin
      result[p] = (start <= finish) ? (4'(p) >= start && 4'(p) < finish) : (4'(p) >= start || 4'(p) < finish);
    end
    return result;
  endfunction

  function automatic logic [3:0] select_position(input logic [63:0] select, input logic [63:0][3:0] positions);
    logic [3:0] result;
    result = '0;
    for (int d = 0; d < 64; d++) begin
      result = result | (positions[d] & {4{select[d]}});
    end
    return result;
  endfunction

  function automatic logic [RPTR_W-1:0] select_pointer(input logic [63:0] select, input logic [63:0][RPTR_W-1:0] pointers);
    logic [RPTR_W-1:0] result;
    result = '0;
    for (int d = 0; d < 64; d++) begin
      result = result | (pointers[d] & {RPTR_W{select[d]}});
    end
    return result;
  endfunction

  // INPUT REGISTER AND QUEUE
  // Every ack is registered as it arrives. It goes straight on to the lookup when nothing waits ahead of it,
  // else into the queue behind the others.
  logic                                  input_valid;
  logic [LDEST_W-1:0]                    input_dest;
  logic [1:0]                            input_type;
  logic [PSN_W-1:0]                      input_psn;
  logic [SACK_W-1:0]                     input_sack;
  logic [CREDIT_W-1:0]                   input_credit;
  logic [DACK_CREDITS-1:0][LDEST_W-1:0]  queue_dest;
  logic [DACK_CREDITS-1:0][1:0]          queue_type;
  logic [DACK_CREDITS-1:0][PSN_W-1:0]    queue_psn;
  logic [DACK_CREDITS-1:0][SACK_W-1:0]   queue_sack;
  logic [DACK_CREDITS-1:0][CREDIT_W-1:0] queue_credit;
  logic [QUEUE_W-1:0]                    queue_write;
  logic [QUEUE_W-1:0]                    queue_read;
  logic [QUEUE_W:0]                      queue_count;
  logic                                  queue_ready;
  logic                                  next_ready;
  logic [LDEST_W-1:0]                    next_dest;
  logic [1:0]                            next_type;
  logic [PSN_W-1:0]                      next_psn;
  logic [SACK_W-1:0]                     next_sack;
  logic [CREDIT_W-1:0]                   next_credit;
  logic                                  next_usable;
  logic [PSN_W-1:0]                      queue_offered;
  logic [PSN_W-1:0]                      input_offered;
  logic [PSN_W-1:0]                      next_offered;
  logic [PSN_W-5:0]                      next_psn_high_less;
  logic                                  queue_push;

  assign queue_ready = queue_count != '0;
  assign queue_offered = queue_psn[queue_read] + {16'b0, queue_credit[queue_read]};
  assign input_offered = input_psn + {16'b0, input_credit};
  assign next_offered = queue_ready ? queue_offered : input_offered;
  assign next_psn_high_less = queue_ready ? (queue_psn[queue_read][23:4] - 20'd1) : (input_psn[23:4] - 20'd1);
  assign next_ready = queue_ready | input_valid;
  assign next_dest = queue_ready ? queue_dest[queue_read] : input_dest;
  assign next_type = queue_ready ? queue_type[queue_read] : input_type;
  assign next_psn = queue_ready ? queue_psn[queue_read] : input_psn;
  assign next_sack = queue_ready ? queue_sack[queue_read] : input_sack;
  assign next_credit = queue_ready ? queue_credit[queue_read] : input_credit;
  assign next_usable = (next_type != 2'd3) && ({1'b0, next_dest} < DEST_COUNT);

  // TIMEOUT FLAGS
  logic               timeout_seen;
  logic [LDEST_W-1:0] timeout_seen_dest;
  logic [63:0]        timeout_flags;
  logic               timeout_any;
  logic [LDEST_W-1:0] timeout_dest;
  logic [63:0]        timeout_first;

  assign timeout_any = |timeout_flags;
  assign timeout_dest = lowest64(timeout_flags);
  assign timeout_first = timeout_flags & ~below64(timeout_flags);

  // ADMISSION
  // Acks go first, then timeouts, then a configuration write. The cycle after a configuration is left empty,
  // so that the next lookup finds the configured state in the destination registers.
  logic               lookup_valid;
  logic [2:0]         lookup_op;
  logic [LDEST_W-1:0] lookup_dest;
  logic [63:0]        lookup_select;
  logic [PSN_W-1:0]   lookup_psn;
  logic [3:0]         lookup_position;       // copies of the low PSN bits, one per ring rotation
  logic [3:0]         lookup_position_sack;
  logic [SACK_W-1:0]  lookup_sack;
  logic [CREDIT_W-1:0] lookup_credit;
  logic [PSN_W-1:0]   lookup_offered;          // psn + credit
  logic [PSN_W-5:0]   lookup_psn_high_less;    // psn[23:4] - 1
  logic               config_started;
  logic               admit_blocked;
  logic               take_ack;
  logic               take_timeout;
  logic               take_config;
  logic [LDEST_W-1:0] select_dest;
  logic [63:0]        select_onehot;

  assign admit_blocked = lookup_valid & (lookup_op == OP_CONFIG);
  assign take_ack = next_ready & ~admit_blocked;
  assign take_timeout = ~next_ready & timeout_any & ~admit_blocked;
  assign take_config = ~next_ready & ~timeout_any & config_request & ~config_started & ~admit_blocked;
  assign queue_push = input_valid & (queue_ready | ~take_ack);
  assign select_dest = take_ack ? next_dest : (take_timeout ? timeout_dest : config_dest);

  assign select_onehot = take_ack ? (64'd1 << next_dest) : (take_timeout ? timeout_first : (64'd1 << config_dest));
  assign sack_read = take_ack | take_timeout | take_config;
  assign sack_raddr = select_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= dack_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_dest <= dack_dest;
    input_type <= dack_type;
    input_psn <= dack_psn;
    input_sack <= dack_sack;
    input_credit <= dack_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      dack_free <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (take_ack && queue_ready) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_W+1)'(queue_push) - (QUEUE_W+1)'(take_ack & queue_ready);
      dack_free <= take_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_dest[queue_write] <= input_dest;
      queue_type[queue_write] <= input_type;
      queue_psn[queue_write] <= input_psn;
      queue_sack[queue_write] <= input_sack;
      queue_credit[queue_write] <= input_credit;
    end
  end

  // A timeout that finds a replica of its destination between pick and credit return is dropped as it arrives,
  // and a pick clears a waiting one. The timer can fire just before the replica's TX store read re-arms it,
  // and such a timeout would otherwise retransmit a replica that has only just left.
  logic        timeout_arrival_busy;
  logic [63:0] timeout_arrival;
  logic [63:0] timeout_picked;

  always_comb begin
    timeout_arrival_busy = 1'b0;
    for (int i = 0; i < REP_CREDITS + 2; i++) begin
      timeout_arrival_busy = timeout_arrival_busy | (flight_valid[i] & (flight_dest[i] == timeout_seen_dest));
    end
  end

  assign timeout_arrival = (timeout_seen & ~timeout_arrival_busy) ? (64'd1 << timeout_seen_dest) : 64'd0;
  assign timeout_picked = pick_valid ? (64'd1 << pick_dest) : 64'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_seen <= 1'b0;
      timeout_seen_dest <= '0;
      timeout_flags <= '0;
    end else begin
      timeout_seen <= tmo_valid;
      timeout_seen_dest <= tmo_dest;
      timeout_flags <= (timeout_flags & ~(take_timeout ? timeout_first : 64'd0) & ~timeout_picked) | timeout_arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_op <= OP_ACK;
      lookup_dest <= '0;
      config_started <= 1'b0;
    end else begin
      lookup_valid <= (take_ack & next_usable) | take_timeout | take_config;
      lookup_op <= take_ack ? {1'b0, next_type} : (take_timeout ? OP_TIMEOUT : OP_CONFIG);
      lookup_dest <= select_dest;
      config_started <= (config_started | take_config) & ~config_done;
    end
  end

  // The destination is also held one-hot, so the state of all 64 is read by an AND-OR tree without a decoder.
  always_ff @(posedge clk) begin
    lookup_select <= select_onehot;
    lookup_psn <= next_psn;
    lookup_position <= next_psn[3:0];
    lookup_position_sack <= next_psn[3:0];
    lookup_sack <= next_sack;
    lookup_credit <= next_credit;
    lookup_offered <= next_offered;
    lookup_psn_high_less <= next_psn_high_less;
  end

  // RESULT STAGE REGISTERS
  logic               result_valid;
  logic [63:0]        result_select;
  logic               result_config;
  logic [LDEST_W-1:0] result_dest;
  logic               result_fail;
  logic [RPTR_W-1:0]  result_head;
  logic [RPTR_W-1:0]  result_limit;
  logic               result_move;
  logic               result_progress;
  logic [15:0]        result_holes;        // by offset from the new head
  logic [15:0]        result_acked;        // by ring position
  logic [15:0]        result_sacked;       // by ring position
  logic [4:0]         result_outstanding;
  logic [4:0]         result_advance;
  logic [PSN_W-1:0]   result_base;
  logic               result_sack_write;
  logic [63:0]        result_word;
  logic [3:0]         result_held_hole;

  // LOOKUP: DESTINATION STATE
  logic               hole_any;
  // The result stage has not reached the destination registers yet, so its head, limit and failure are forwarded.
  logic               forward;
  logic [RPTR_W-1:0]  head_now;
  logic [RPTR_W-1:0]  limit_now;
  logic [RPTR_W-1:0]  sent_now;
  logic [RPTR_W-1:0]  tail_now;
  logic               failed_now;
  logic               live;
  logic [RPTR_W-1:0]  inflight;
  logic [RPTR_W-1:0]  room;

  assign forward = result_valid & ~result_config & (result_dest == lookup_dest);
  assign head_now = forward ? result_head : select_pointer(lookup_select, head_all);
  assign limit_now = forward ? result_limit : select_pointer(lookup_select, limit_all);
  assign failed_now = |(lookup_select & failed_all) | (forward & result_fail);
  assign sent_now = select_pointer(lookup_select, sent_all);
  assign tail_now = select_pointer(lookup_select, tail_all);
  assign live = |(lookup_select & configured_all) & ~failed_now;
  assign inflight = sent_now - head_now;
  assign room = limit_now - head_now;

  // LOOKUP: FIRST HOLE HELD AT THE RESULT STAGE
  // The index that the destination holds once this edge's writes are made, so that the result stage starts
  // from a register. The ack pipeline's own write wins over the issue side's, as in the destination.
  logic [3:0]         held_hole;

  always_comb begin
    if (forward && hole_any) begin
      held_hole = hole_position;
    end else if (issue_hole_write && issue_hole_dest == lookup_dest) begin
      held_hole = issue_hole_position;
    end else begin
      held_hole = select_position(lookup_select, first_hole_all);
    end
  end

  // LOOKUP: SACK CONTEXT BYPASS
  logic               recent_valid;
  logic [LDEST_W-1:0] recent_dest;
  logic [63:0]        recent_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        word;                    // bits above the retry count are spare
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PSN_W-1:0]   base;
  logic [15:0]        sacked;
  logic [4:0]         sack_length;
  logic [3:0]         retry;

  always_comb begin
    word = sack_rdata;
    if (recent_valid && recent_dest == lookup_dest) begin
      word = recent_word;
    end
    if (result_valid && result_sack_write && result_dest == lookup_dest) begin
      word = result_word;
    end
  end

  assign base = word[23:0];
  assign sacked = word[CTX_SACKED_LSB +: 16];
  assign sack_length = word[CTX_LENGTH_LSB +: 5];
  assign retry = word[CTX_RETRY_LSB +: 4];

  // LOOKUP: ADVANCE
  // The ring position equals the PSN modulo 16, so the low four bits of the advance come from the head pointer
  // and the base only has to match in its upper bits.
  logic [3:0]         advance_low;
  logic               borrow;
  logic               base_match_high;
  logic               base_match_less;
  logic               base_match;
  logic               base_match_full;
  logic               partial_advance;
  logic               full_advance;
  logic               in_window;
  logic [4:0]         advance;
  logic               is_ack;
  logic               is_message;
  logic               move;
  logic [4:0]         applied;
  logic [RPTR_W-1:0]  new_head;
  logic [4:0]         outstanding;

  assign advance_low = lookup_psn[3:0] - head_now[3:0];
  assign borrow = lookup_psn[3:0] < head_now[3:0];
  assign base_match_high = lookup_psn[23:4] == base[23:4];
  assign base_match_less = lookup_psn_high_less == base[23:4];
  assign base_match = borrow ? base_match_less : base_match_high;
  assign base_match_full = base_match_less & (advance_low == 4'd0);
  assign partial_advance = base_match & ({1'b0, advance_low} <= inflight);
  assign full_advance = base_match_full & (inflight == 5'd16);
  assign in_window = partial_advance | full_advance;
  assign advance = full_advance ? 5'd16 : {1'b0, advance_low};
  assign is_ack = (lookup_op == OP_ACK) | (lookup_op == OP_SACK);
  assign is_message = is_ack | (lookup_op == OP_CREDIT);
  assign move = live & is_ack & in_window & (advance != 5'd0);
  assign applied = move ? advance : 5'd0;
  assign new_head = head_now + applied;
  assign outstanding = inflight - applied;

  // LOOKUP: CREDIT LIMIT
  // The offered limit is taken only when it lies after the held one, within half the PSN space.
  logic [PSN_W-1:0]   offered_less_room;
  logic [PSN_W-1:0]   limit_difference;
  logic [PSN_W-1:0]   offered_room;
  logic               limit_later;
  logic [4:0]         offered_capped;
  logic [4:0]         credit_capped;
  logic [4:0]         new_room;
  logic               take_limit;
  logic [RPTR_W-1:0]  new_limit;
  logic               raised;
  logic               progress;

  assign offered_less_room = lookup_offered - {19'b0, room};
  assign limit_difference = offered_less_room - base;
  assign offered_room = lookup_offered - base;
  assign limit_later = (limit_difference != '0) & ~limit_difference[PSN_W-1];
  assign offered_capped = (offered_room[PSN_W-1:4] != '0) ? 5'd16 : {1'b0, offered_room[3:0]};
  assign credit_capped = (lookup_credit[CREDIT_W-1:4] != '0) ? 5'd16 : {1'b0, lookup_credit[3:0]};
  assign new_room = move ? credit_capped : offered_capped;
  assign take_limit = live & is_message & limit_later;
  assign new_limit = take_limit ? (new_head + new_room) : limit_now;
  assign raised = take_limit & (new_limit != limit_now);
  assign progress = move | raised;

  // LOOKUP: SACK BITMAP
  // Work by offset from the cumulative PSN. Bits at or past the send pointer are ignored, and a hole counts
  // as new only at or above the end of what earlier SACKs covered.
  logic               sack_ok;
  logic [4:0]         outstanding_early;
  logic [15:0]        sack_bits;
  logic [15:0]        holes_all;
  logic [5:0]         exposed_difference;
  logic [4:0]         exposed_from;
  logic [15:0]        new_holes;
  logic               sack_any;
  logic [4:0]         sack_top;
  logic [5:0]         kept_difference;
  logic [4:0]         kept_length;
  logic [4:0]         length_new;
  logic [15:0]        outstanding_ring;
  logic [15:0]        sacked_kept;
  logic [15:0]        sacked_new;
  logic [15:0]        acked_ring;

  assign sack_ok = live & (lookup_op == OP_SACK) & in_window & ~full_advance;
  assign outstanding_early = inflight - {1'b0, advance_low};

  always_comb begin
    sack_bits[0] = 1'b0;
    for (int j = 1; j < 16; j++) begin
      sack_bits[j] = lookup_sack[j-1] & (5'(j) < outstanding_early);
    end
  end

  assign holes_all = ~sack_bits & above16(sack_bits);
  assign exposed_difference = {1'b0, sack_length} - {2'b0, advance_low};
  assign exposed_from = exposed_difference[5] ? 5'd0 : exposed_difference[4:0];
  assign new_holes = sack_ok ? (holes_all & ~thermometer16(exposed_from)) : 16'd0;
  assign sack_any = |sack_bits;
  assign sack_top = sack_any ? ({1'b0, encode16(sack_bits & ~above16(sack_bits))} + 5'd1) : 5'd0;
  assign kept_difference = {1'b0, sack_length} - {1'b0, applied};
  assign kept_length = kept_difference[5] ? 5'd0 : kept_difference[4:0];
  assign length_new = (sack_ok && sack_top > kept_length) ? sack_top : kept_length;

  assign outstanding_ring = full_advance ? 16'd0 : rotate_left16(thermometer16(outstanding_early), lookup_position);
  assign sacked_kept = move ? (sacked & outstanding_ring) : sacked;
  assign sacked_new = sack_ok ? (sacked_kept | rotate_left16(sack_bits, lookup_position_sack)) : sacked_kept;
  assign acked_ring = move ? rotate_left16(thermometer16(advance), head_now[3:0]) : 16'd0;

  // LOOKUP: TIMEOUT
  // A timeout counts only with entries outstanding or waiting for credit, and not while a replica of the
  // destination is in flight or a retransmission is already marked.
  logic               in_flight;
  logic               unsent_blocked;
  logic               timeout_counts;
  logic [3:0]         retry_plus;
  logic [3:0]         retry_limit_used;
  logic               timeout_fail;
  logic               timeout_mark;
  logic [15:0]        timeout_holes;
  logic [3:0]         retry_new;
  logic [15:0]        holes;

  always_comb begin
    in_flight = 1'b0;
    for (int i = 0; i < REP_CREDITS + 2; i++) begin
      in_flight = in_flight | (flight_valid[i] & (flight_dest[i] == lookup_dest));
    end
  end

  assign unsent_blocked = (sent_now != tail_now) & (sent_now == limit_now);
  assign timeout_counts = (lookup_op == OP_TIMEOUT) & live & ~in_flight & ~|(lookup_select & (retx_pending_all | hole_valid_all)) & ((inflight != 5'd0) | unsent_blocked);
  assign retry_plus = (retry == 4'd15) ? retry : retry + 4'd1;
  assign retry_limit_used = (retry_limit == '0) ? 4'd1 : retry_limit;
  assign timeout_fail = timeout_counts & (retry_plus >= retry_limit_used);
  assign timeout_mark = timeout_counts & ~timeout_fail & (inflight != 5'd0);
  assign timeout_holes = timeout_mark ? (thermometer16(inflight) & ~rotate_right16(sacked, head_now[3:0])) : 16'd0;
  assign retry_new = progress ? 4'd0 : (timeout_counts ? retry_plus : retry);
  assign holes = new_holes | timeout_holes;

  // Marked at this edge so that the arbiter sees the retransmission in the next cycle; the index follows one edge later.
  assign mark_valid = lookup_valid & (holes != 16'd0);
  assign mark_select = lookup_select;

  // CONFIGURATION FIELDS
  logic [PSN_W-1:0]   config_psn;
  logic [QP_W-1:0]    config_qp;
  logic [4:0]         config_room;

  assign config_psn = config_data[CFG_DEST_PSN_LSB +: PSN_W];
  assign config_qp = config_data[CFG_DEST_QP_LSB +: QP_W];
  assign config_room = (config_data[CFG_DEST_CREDIT_LSB+4 +: CREDIT_W-4] != '0) ? 5'd16 : {1'b0, config_data[CFG_DEST_CREDIT_LSB +: 4]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_config <= 1'b0;
      result_dest <= '0;
      result_fail <= 1'b0;
      result_move <= 1'b0;
      result_progress <= 1'b0;
      result_holes <= '0;
      result_sack_write <= 1'b0;
    end else begin
      result_valid <= lookup_valid;
      result_config <= lookup_op == OP_CONFIG;
      result_dest <= lookup_dest;
      result_fail <= timeout_fail;
      result_move <= move;
      result_progress <= progress;
      result_holes <= holes;
      result_sack_write <= live | (lookup_op == OP_CONFIG);
    end
  end

  // Per-destination enables are registered one-hot, so that no single flop drives all 64 destinations.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_select <= '0;
      configure_select <= '0;
    end else begin
      update_select <= lookup_valid && lookup_op != OP_CONFIG ? lookup_select : 64'd0;
      configure_select <= lookup_valid && lookup_op == OP_CONFIG ? lookup_select : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    result_select <= lookup_select;
    result_head <= new_head;
    result_limit <= new_limit;
    result_acked <= acked_ring;
    result_sacked <= sacked_new;
    result_outstanding <= outstanding;
    result_advance <= applied;
    result_base <= lookup_psn;
    result_held_hole <= held_hole;
    if (lookup_op == OP_CONFIG) begin
      result_word <= {40'd0, config_psn};
    end else begin
      result_word <= {15'd0, retry_new, length_new, sacked_new, move ? lookup_psn : base};
    end
  end

  // ISSUE SIDE COPIES
  // The issue side's forwarding and bypass matches have their own flops, to keep them off the result stage's loads.
  logic               issue_base_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      issue_base_next <= 1'b0;
    end else begin
      update_valid <= lookup_valid & (lookup_op != OP_CONFIG);
      issue_base_next <= lookup_valid & ((lookup_op == OP_CONFIG) | move);
    end
  end

  always_ff @(posedge clk) begin
    update_dest <= lookup_dest;
  end

  // RESULT: DESTINATION UPDATE AND SACK CONTEXT WRITE
  assign update_head = result_head;
  assign update_limit = result_limit;
  assign update_fail = result_fail;

  assign configure_pointer = {1'b0, config_psn[3:0]};
  assign configure_limit = configure_pointer + config_room;
  assign configure_enable = config_data[CFG_DEST_ENABLE_BIT];

  assign sack_write = result_valid & result_sack_write;
  assign sack_waddr = result_dest;
  assign sack_wdata = result_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
      recent_dest <= '0;
      prg_valid <= 1'b0;
      prg_dest <= '0;
    end else begin
      recent_valid <= sack_write;
      recent_dest <= result_dest;
      prg_valid <= result_valid & result_progress;
      prg_dest <= result_dest;
    end
  end

  always_ff @(posedge clk) begin
    recent_word <= result_word;
  end

  // RESULT: FIRST HOLE
  // The lowest of the new holes, the index already held and a search result landing at this edge wins.
  // They are compared from the head before this ack, which the search result also counts from.
  logic [3:0]         hole_first;
  logic [3:0]         current_position;
  logic [3:0]         current_offset;
  logic               current_ok;
  logic [4:0]         new_from_old;
  logic [4:0]         current_from_old;
  logic [4:0]         best_from_old;
  logic [3:0]         best_position;
  logic               issue_wins;

  assign hole_any = result_holes != 16'd0;
  assign hole_first = encode16(result_holes & ~below16(result_holes));
  assign current_position = result_held_hole;
  assign current_offset = current_position - result_head[3:0];
  assign current_ok = |(result_select & hole_valid_all) & ({1'b0, current_offset} < result_outstanding);
  assign new_from_old = {1'b0, hole_first} + result_advance;
  assign current_from_old = {1'b0, current_offset} + result_advance;
  assign best_from_old = (current_ok && current_from_old < new_from_old) ? current_from_old : new_from_old;
  assign best_position = (current_ok && current_from_old < new_from_old) ? current_position : (result_head[3:0] + hole_first);

  // The issue side's choice is compared by ring position against those below the best offset, so its own
  // encoder is not in the path.
  logic [3:0]         old_head;
  logic [15:0]        before_best;
  logic               issue_before;

  assign old_head = result_head[3:0] - result_advance[3:0];
  assign before_best = best_from_old[4] ? 16'hFFFF : ring_range(old_head, old_head + best_from_old[3:0]);
  assign issue_before = issue_hole_current ? before_best[issue_hole_held] : ((issue_hole_candidates & before_best) != 16'd0);
  assign issue_wins = issue_hole_write & (issue_hole_dest == result_dest) & issue_before;

  assign hole_write = result_valid & hole_any;
  assign hole_select = hole_any ? update_select : 64'd0;
  assign hole_dest = result_dest;
  assign hole_position = issue_wins ? issue_hole_position : best_position;

  // RESULT: RETRANSMIT MASK
  // Marks below the first live one were already sent, so they are cleared before the index can move below them.
  // Live marks start at the held index or just above a retransmission still between pick and search.
  logic               pick_busy;
  logic               fetch_busy;
  logic [3:0]         busy_position;
  logic [3:0]         busy_offset;
  logic [15:0]        keep_outstanding;
  logic [15:0]        keep_current;
  logic [15:0]        keep_busy;
  logic [15:0]        holes_ring;
  logic [15:0]        mask_bits;

  assign pick_busy = pick_valid & pick_retx & (pick_dest == result_dest);
  assign fetch_busy = fetch_valid & fetch_retx & (fetch_dest == result_dest);
  // The kept marks are the outstanding ones below the smallest of these offsets, formed directly as ring positions.
  assign busy_position = fetch_busy ? fetch_position : current_position;
  assign busy_offset = busy_position - result_head[3:0];
  assign keep_outstanding = result_outstanding[4] ? 16'hFFFF : ring_range(result_head[3:0], result_head[3:0] + result_outstanding[3:0]);
  assign keep_current = current_ok ? ring_range(result_head[3:0], current_position) : 16'hFFFF;
  assign keep_busy = ~(pick_busy | fetch_busy) ? 16'hFFFF : (({1'b0, busy_offset} < result_outstanding) ? ~ring_range(busy_position + 4'd1, result_head[3:0]) : 16'd0);

  assign holes_ring = rotate_left16(result_holes, result_head[3:0]);
  assign mask_bits = result_acked | (keep_outstanding & keep_current & keep_busy) | holes_ring | result_sacked;

  // STORE STAGE
  // The QP is written only by a configuration, and comes from the held configuration word.
  // The regfile's bit mask is driven by one flop per bit, because its pins are a heavy load for a single flop.
  logic               store_valid;
  logic               store_config;
  logic [LDEST_W-1:0] store_dest;
  logic [15:0]        store_marks;
  logic [15:0]        store_marks_mask;
  logic [QP_W-1:0]    store_qp_mask;
  logic [PSN_W-1:0]   store_base_mask;
  logic [PSN_W-1:0]   store_psn;

  assign psn_write_next = result_valid & (result_config | result_move | hole_any);
  assign psn_waddr_next = update_dest;
  assign psn_base_next = issue_base_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_config <= 1'b0;
      store_dest <= '0;
    end else begin
      store_valid <= psn_write_next;
      store_config <= result_config;
      store_dest <= result_dest;
    end
  end

  always_ff @(posedge clk) begin
    store_marks <= result_config ? 16'd0 : holes_ring;
    store_marks_mask <= result_config ? 16'hFFFF : mask_bits;
    store_qp_mask <= {QP_W{result_config}};
    store_base_mask <= {PSN_W{result_config | result_move}};
    store_psn <= result_config ? config_psn : result_base;
  end

  assign psn_write = store_valid;
  assign psn_waddr = store_dest;
  assign psn_wdata = {config_qp, store_marks, store_psn};
  assign psn_wmask = {store_qp_mask, store_marks_mask, store_base_mask};
  assign config_done = store_valid & store_config;

endmodule
