// Reference model of the replication engine, used as the scoreboard of every port transfer.
package mre_ref_model;

  import mre_pkg::DESTS_PER_SLICE;

  // PSN ARITHMETIC
  localparam int unsigned PSN_MASK = 32'h00FF_FFFF;
  localparam int unsigned PSN_HALF = 32'h0080_0000;
  localparam int unsigned RING     = 16;
  localparam int          SWEEP    = 512;

  function automatic int unsigned psn_add(input int unsigned a, input int unsigned b);
    return (a + b) & PSN_MASK;
  endfunction

  function automatic int unsigned psn_sub(input int unsigned a, input int unsigned b);
    return (a - b) & PSN_MASK;
  endfunction

  function automatic bit psn_after(input int unsigned a, input int unsigned b);
    int unsigned distance;
    distance = psn_sub(a, b);
    return distance != 0 && distance < PSN_HALF;
  endfunction

  // Local indices at or above the slice size are not built.
  function automatic bit implemented(input int d);
    return (d % 64) < DESTS_PER_SLICE;
  endfunction

  // TOLERANCES IN CYCLES
  // The engine sees an ack some cycles after the port accepts it, so a retransmission formed before
  // that point may still leave. Cycles with iss_ready low are added on top.
  localparam longint ACK_LAG        = 40;
  localparam longint TIMEOUT_SLACK  = 4;
  localparam longint TIMEOUT_LATE   = 40;
  localparam longint COMPLETE_LATE  = 400;
  localparam longint PRIORITY_LAG   = 64;
  // COMPLETION ORDER (interface specification, Replication, completion order)
  // The model cannot see the edge at which a chunk is finished, so it keeps an upper bound of it: the
  // walker work owed in each slice, counted down only in cycles in which the slice's walker cannot be
  // stopped by what the ports show (iss_ready high, no replica of the slice at the issue port, no
  // failing destination of the slice unsettled), pushed back when a retransmission that may have held
  // the walker leaves late, and then FINISH_LAG edges more.
  localparam int     OVERTAKE_LIMIT = 133;    // completions accepted after a chunk is finished, before its own
  localparam longint WALK_SWITCH    = 2;      // walker cycles lost per ack run and per held entry
  localparam longint WALK_ROUND     = 64 * (RING + WALK_SWITCH);  // every destination's ring walked once
  localparam longint FINISH_LAG     = 32;     // from the count to the finish edge, tolerance
  localparam longint FAIL_SETTLE    = 64;     // after a failure is seen, its replicas and walk are done
  // SLOT RETURN (interface specification, Replication, slot return)
  // The pick after a post at edge P counts every completion accepted up to P + SLOT_RETURN_LEAD. A
  // slot is free two edges before its completion is accepted, and the pick sees the slots freed up
  // to one edge after P.
  localparam longint SLOT_RETURN_LEAD = 3;

  // A healthy receiver never lets its destination fail. A failing one acknowledges nothing more, so
  // its destination must fail.
  typedef enum int {KIND_HEALTHY, KIND_FAILING} receiver_kind_e;

  typedef struct {
    int     id;
    bit     done;                     // 1 for a completion, 0 for a post
    longint at;
    bit     straight;                 // went through without waiting
  } slot_event_t;

  class chunk_record;
    int         id;
    bit [63:0]  tx_word;
    bit [51:0]  cookie;
    bit [7:0]   group;
    longint     post_time;
    bit [255:0] must;                 // counted members
    bit [255:0] may;                  // members that may or may not be counted
    bit [255:0] sent;
    bit [255:0] acked;
    longint     last_ack;
    longint     hold_at_last_ack;
    longint     stall_at_last_ack;
    longint     first_replica_at;
    longint     completed_at;
    bit         finish_seen;          // every counted member has acknowledged
    bit         overtake_reported;
    longint     completions_at_finish;  // taken when bounded is set
    bit [3:0]   counted_in;           // slices with a counted member
    int         unsent [4];           // members of each slice without a first send
    longint     slice_ack [4];        // cycle of the last ack of a member in each slice
    longint     slice_progress [4];   // walker progress of the slice at that ack
    longint     walk_left [4];        // walker cycles still owed before its entries are counted
    longint     walk_cap [4];         // one walker round from its last ack
    bit         counting;             // finish_seen, walker work still owed
    bit         counted;              // walker work and expansions done
    longint     counted_at;
    longint     hold_at_counted;
    bit         bounded;              // FINISH_LAG edges after counted_at: surely finished
    longint     completions_at_ack;   // completions accepted before the ack that finished it
    longint     completions_before;   // completions accepted before its own
    int         slot;
    bit         completed;
    bit         discarded;
    bit         late_reported;
    bit [3:0]   failed;

    function new(int index);
      id = index;
      slot = -1;
      first_replica_at = -1;
      completed_at = -1;
      finish_seen = 0;
      overtake_reported = 0;
      completions_at_finish = 0;
      counted_in = '0;
      counting = 0;
      counted = 0;
      counted_at = -1;
      hold_at_counted = 0;
      bounded = 0;
      completions_at_ack = 0;
      completions_before = 0;
      for (int s = 0; s < 4; s++) begin
        unsent[s] = 0;
        slice_ack[s] = -1;
        slice_progress[s] = 0;
        walk_left[s] = 0;
        walk_cap[s] = 0;
      end
      must = '0;
      may = '0;
      sent = '0;
      acked = '0;
      completed = 0;
      discarded = 0;
      late_reported = 0;
      failed = '0;
    endfunction
  endclass

  class destination_state;
    int             index;
    bit             configured;
    bit             enabled;
    receiver_kind_e kind;
    int unsigned    qp;
    int unsigned    head;
    int unsigned    sent;
    int unsigned    limit;            // later-limit rule, capped at head + 16 when taken
    bit             waiting [int];    // chunks expanded to it and not yet sent
    int             chunk_at [int unsigned];
    longint         acked_at [int unsigned];
    longint         acked_stall [int unsigned];
    longint         sacked_at [int unsigned];
    bit             marked [int unsigned];
    longint         marked_at [int unsigned];
    longint         marked_ready [int unsigned];
    bit             latency_sample [int unsigned];
    bit             sack_valid;
    int unsigned    sack_high;
    longint         last_activity;  // last event that re-armed the timer
    longint         rearm_at;       // same, without configurations
    longint         progress_stall;
    longint         last_round;
    longint         last_first_send;
    longint         previous_round;
    bit             deadline_reported;
    longint         failed_seen;    // completion that showed the failure, -1 before
    int             failed_chunk;
    int             timeout_rounds;
    int             first_sends;
    int             retransmits;

    function new(int number);
      index = number;
      clear(0);
      rearm_at = 0;
      configured = 0;
      enabled = 0;
      kind = KIND_HEALTHY;
      qp = 0;
    endfunction

    function void clear(int unsigned first_psn);
      head = first_psn;
      sent = first_psn;
      limit = first_psn;
      waiting.delete();
      chunk_at.delete();
      acked_at.delete();
      acked_stall.delete();
      sacked_at.delete();
      marked.delete();
      marked_at.delete();
      marked_ready.delete();
      latency_sample.delete();
      sack_valid = 0;
      sack_high = 0;
      last_activity = 0;
      progress_stall = 0;
      last_round = -1;
      last_first_send = 0;
      previous_round = -1;
      deadline_reported = 0;
      failed_seen = -1;
      failed_chunk = -1;
      timeout_rounds = 0;
      first_sends = 0;
      retransmits = 0;
    endfunction

    function int unsigned capped(int unsigned offer);
      int unsigned cap;
      cap = psn_add(head, RING);
      return psn_after(offer, cap) ? cap : offer;
    endfunction

    function bit outstanding(int unsigned psn);
      return psn_sub(psn, head) < psn_sub(sent, head);
    endfunction
  endclass

  class reference_model;
    destination_state destination [256];
    chunk_record      chunk [$];
    int               chunk_of_tx [bit [63:0]];
    int               chunk_of_cookie [bit [51:0]];
    bit               open [int];
    bit [255:0]       row [256];
    bit [255:0]       row_changing [256];
    int unsigned      timeout_sweeps;
    int unsigned      retry_limit;
    longint           now;
    longint           stall_cycles;   // cycles with iss_ready low
    longint           hold_cycles;    // cycles with cmpl_ready low
    int               errors;
    string            first_error;
    bit               check_deadlines;
    bit               measure_latency;
    int               worst_latency;
    int               latency_samples;
    longint           first_failure [int];  // group -> first completion with a failed bit
    longint           earliest_timeout;     // cycles after the re-arm, less the timer length
    longint           latest_timeout;       // cycles after the last possible re-arm, less T + 1 sweeps
    int               timeout_count;
    int               traced;               // destination whose transfers are printed, -1 for none
    bit               slot_watch;           // posts and completions are logged for the slot rules
    slot_event_t      slot_events [$];
    longint           sweeps_from [$];      // TIMEOUT history, start cycles
    int unsigned      sweeps_value [$];
    int               slot_return_seen [longint];  // decisive checks by distance
    longint           completions_accepted;        // never cleared
    longint           most_overtaken;
    int               overtake_samples;
    longint           most_counted_lag;     // cycles from a chunk's last ack to its count bound
    longint           walk_progress [4];    // cycles in which the slice's walker surely made progress
    longint           walk_debt [4];        // walker work owed in the slice, upper bound
    bit               replica_seen [4];     // a replica of the slice left in this cycle
    int               failing_dests [4];    // destinations of the slice that are not healthy
    bit               tracked [int];        // chunks acknowledged by every member and not yet bounded

    // PORT COUNTS SINCE THE LAST PACKET RESET
    int unsigned      posts;
    int unsigned      replicas;
    int unsigned      retransmits;
    int unsigned      completions;
    int unsigned      failed_completions;

    function new();
      foreach (destination[d]) destination[d] = new(d);
      foreach (row[g]) begin
        row[g] = '0;
        row_changing[g] = '0;
      end
      timeout_sweeps = 64;
      retry_limit = 4;
      now = 0;
      stall_cycles = 0;
      hold_cycles = 0;
      errors = 0;
      first_error = "";
      check_deadlines = 1;
      measure_latency = 0;
      traced = -1;
      slot_watch = 0;
      worst_latency = 0;
      latency_samples = 0;
      earliest_timeout = 1 << 30;
      latest_timeout = -(1 << 30);
      timeout_count = 0;
      completions_accepted = 0;
      most_overtaken = 0;
      overtake_samples = 0;
      most_counted_lag = 0;
      clear_walk();
      clear_counts();
    endfunction

    function void clear_walk();
      for (int s = 0; s < 4; s++) begin
        walk_progress[s] = 0;
        walk_debt[s] = 0;
        replica_seen[s] = 0;
      end
      tracked.delete();
    endfunction

    function void count_failing(int d);
      int slice;
      slice = d / 64;
      failing_dests[slice] = 0;
      for (int i = slice * 64; i < slice * 64 + 64; i++) if (destination[i].kind != KIND_HEALTHY) failing_dests[slice]++;
    endfunction

    function longint timer_length();
      return longint'(timeout_sweeps == 0 ? 1 : timeout_sweeps) * SWEEP;
    endfunction

    // TIMEOUT HISTORY
    // A failure is held to the shortest timer length set since the destination's last re-arm.
    function void note_timeout();
      if (sweeps_value.size() == 0 || sweeps_value[$] != timeout_sweeps) begin
        sweeps_from.push_back(now);
        sweeps_value.push_back(timeout_sweeps);
      end
    endfunction

    function longint shortest_timer_since(longint from);
      longint shortest;
      longint length;
      note_timeout();
      shortest = timer_length();
      foreach (sweeps_value[i]) begin
        if (i + 1 < sweeps_value.size() && sweeps_from[i + 1] <= from) continue;
        length = longint'(sweeps_value[i] == 0 ? 1 : sweeps_value[i]) * SWEEP;
        if (length < shortest) shortest = length;
      end
      return shortest;
    endfunction

    function void clear_counts();
      posts = 0;
      replicas = 0;
      retransmits = 0;
      completions = 0;
      failed_completions = 0;
    endfunction

    function void error(string text);
      if (errors == 0) first_error = $sformatf("cycle %0d: %s", now, text);
      errors++;
      if (errors <= 40) $display("BENCH ERROR cycle %0d: %s", now, text);
      if (errors == 40) $display("BENCH ERROR further errors are counted only");
    endfunction

    // CONFIGURATION
    function void configure(int d, int unsigned qp, int unsigned first_psn, int credit, bit enable,
                            receiver_kind_e kind);
      destination_state s;
      s = destination[d];
      if (!implemented(d)) return;
      if (s.configured && (s.head != s.sent || s.waiting.size() != 0) && s.kind == KIND_HEALTHY)
        error($sformatf("bench configures destination %0d while its ring holds entries", d));
      s.clear(first_psn & PSN_MASK);
      s.limit = s.capped(psn_add(first_psn, credit));
      s.configured = 1;
      s.enabled = enable;
      s.kind = kind;
      count_failing(d);
      s.qp = qp & PSN_MASK;
      s.last_activity = now;
      s.progress_stall = stall_cycles;
    endfunction

    function void set_kind(int d, receiver_kind_e kind);
      destination[d].kind = kind;
      count_failing(d);
    endfunction

    // A row write is open from the start of its APB access until its end. Posts that are still
    // waiting for expansion meanwhile may take either row.
    function void row_begin(int group, int slice, bit [63:0] bits);
      bit [255:0] changed;
      changed = '0;
      changed[slice * 64 +: 64] = row[group][slice * 64 +: 64] ^ bits;
      row_changing[group] |= changed;
      foreach (open[id]) begin
        chunk_record c;
        c = chunk[id];
        if (c.group != group[7:0]) continue;
        for (int d = slice * 64; d < slice * 64 + 64; d++) begin
          if (!changed[d] || c.sent[d]) continue;
          if (c.must[d]) begin
            c.must[d] = 0;
            c.may[d] = 1;
          end else if (!c.may[d] && destination[d].configured && destination[d].enabled) begin
            c.may[d] = 1;
            destination[d].waiting[id] = 1;
          end
        end
      end
    endfunction

    function void row_end(int group, int slice, bit [63:0] bits);
      row[group][slice * 64 +: 64] = bits;
      row_changing[group][slice * 64 +: 64] = '0;
    endfunction

    // POST
    function void post(bit [127:0] descriptor);
      chunk_record      c;
      destination_state s;
      bit               member;
      bit               alone;            // no post waits ahead
      c = new(chunk.size());
      c.tx_word = descriptor[63:0];
      c.cookie = descriptor[115:64];
      c.group = descriptor[127:120];
      c.post_time = now;
      alone = open.size() < 127;
      foreach (open[id]) if (chunk[id].slot < 0) alone = 0;
      c.last_ack = now;
      c.hold_at_last_ack = hold_cycles;
      c.stall_at_last_ack = stall_cycles;
      if (chunk_of_tx.exists(c.tx_word) || chunk_of_cookie.exists(c.cookie))
        error("bench posted a tx_word or cookie twice");
      for (int d = 0; d < 256; d++) begin
        s = destination[d];
        member = row[c.group][d] | row_changing[c.group][d];
        if (!member || !s.configured || !s.enabled) continue;
        if (row_changing[c.group][d] || s.kind != KIND_HEALTHY) c.may[d] = 1;
        else c.must[d] = 1;
        if (c.must[d]) c.counted_in[d / 64] = 1;
        c.unsent[d / 64]++;
        // a failed destination's entries are walked too
        if (s.kind != KIND_HEALTHY) walk_debt[d / 64] += 1 + WALK_SWITCH;
        s.waiting[c.id] = 1;
      end
      chunk_of_tx[c.tx_word] = c.id;
      chunk_of_cookie[c.cookie] = c.id;
      open[c.id] = 1;
      chunk.push_back(c);
      posts++;
      if (slot_watch) slot_events.push_back('{c.id, 1'b0, now, alone});
    endfunction

    // REPLICA
    function void replica(bit [127:0] descriptor);
      bit [63:0]        tx;
      int unsigned      qp;
      bit               again;
      int unsigned      psn;
      int               d;
      int               slot;
      destination_state s;
      chunk_record      c;
      tx = descriptor[63:0];
      qp = descriptor[87:64];
      again = descriptor[88];
      psn = descriptor[112:89];
      d = descriptor[120:113];
      slot = descriptor[127:121];
      s = destination[d];
      replicas++;
      if (again) retransmits++;
      replica_seen[d / 64] = 1;
      if (d == traced)
        $display("trace cycle %0d: replica destination %0d PSN %06h retx %0d slot %0d", now, d, psn, again, slot);
      if (!s.configured) begin
        error($sformatf("replica to destination %0d, which is not configured", d));
        return;
      end
      if (qp != s.qp) error($sformatf("replica to destination %0d carries QP %06h, expected %06h", d, qp, s.qp));
      if (!chunk_of_tx.exists(tx)) begin
        error($sformatf("replica to destination %0d PSN %06h carries tx_word %016h of no posted chunk", d, psn, tx));
        return;
      end
      c = chunk[chunk_of_tx[tx]];
      if (c.discarded) error($sformatf("replica of chunk %0d, which the packet reset dropped", c.id));
      if (s.failed_seen >= 0)
        error($sformatf("replica of chunk %0d to destination %0d, which had failed by the completion of chunk %0d at cycle %0d",
                        c.id, d, s.failed_chunk, s.failed_seen));
      if (c.slot < 0) begin
        c.slot = slot;
        c.first_replica_at = now;
      end else if (c.slot != slot)
        error($sformatf("replica of chunk %0d carries slot %0d, earlier replicas slot %0d", c.id, slot, c.slot));
      if (again) retransmission(s, c, psn);
      else first_send(s, c, psn);
      s.last_activity = now;
      s.rearm_at = now;
      s.progress_stall = stall_cycles;
      s.deadline_reported = 0;
    endfunction

    function void first_send(destination_state s, chunk_record c, int unsigned psn);
      int          d;
      d = s.index;
      if (!s.waiting.exists(c.id)) begin
        if (c.sent[d]) error($sformatf("chunk %0d sent a second time to destination %0d (PSN %06h)", c.id, d, psn));
        else error($sformatf("chunk %0d sent to destination %0d, which is no member", c.id, d));
        return;
      end
      if (c.completed) error($sformatf("first send of chunk %0d to destination %0d after its completion", c.id, d));
      if (psn != s.sent) error($sformatf("destination %0d first send PSN %06h, expected %06h", d, psn, s.sent));
      if (!psn_after(s.limit, s.sent))
        error($sformatf("destination %0d first send PSN %06h beyond the credit limit %06h (head %06h)",
                        d, s.sent, s.limit, s.head));
      foreach (s.marked[q]) begin
        if (now - stall_cycles - s.marked_ready[q] > PRIORITY_LAG)
          error($sformatf("destination %0d first send while its retransmission of PSN %06h waits for %0d cycles",
                          d, q, now - stall_cycles - s.marked_ready[q]));
      end
      s.waiting.delete(c.id);
      if (c.unsent[d / 64] > 0) c.unsent[d / 64]--;
      c.sent[d] = 1;
      s.chunk_at[s.sent] = c.id;
      s.sent = psn_add(s.sent, 1);
      s.first_sends++;
      s.last_first_send = now;
    endfunction

    function void retransmission(destination_state s, chunk_record c, int unsigned psn);
      int          d;
      longint      lag;
      int unsigned q;
      d = s.index;
      s.retransmits++;
      if (!s.chunk_at.exists(psn) || (!s.outstanding(psn) && !s.acked_at.exists(psn))) begin
        error($sformatf("destination %0d retransmission of PSN %06h, which was never sent", d, psn));
        return;
      end
      if (s.chunk_at[psn] != c.id)
        error($sformatf("destination %0d retransmission of PSN %06h carries chunk %0d, the first send carried %0d",
                        d, psn, c.id, s.chunk_at[psn]));
      if (c.completed && !c.acked[d])
        error($sformatf("destination %0d retransmission of PSN %06h after chunk %0d completed without its ack",
                        d, psn, c.id));
      if (!s.outstanding(psn)) begin
        late_replica(c, d / 64);
        lag = now - s.acked_at[psn] - (stall_cycles - s.acked_stall[psn]);
        if (lag > ACK_LAG)
          error($sformatf("destination %0d retransmission of PSN %06h, acknowledged %0d cycles earlier",
                          d, psn, now - s.acked_at[psn]));
        s.marked.delete(psn);
        return;
      end
      if (s.marked.exists(psn)) begin
        if (measure_latency && s.latency_sample.exists(psn)) begin
          lag = now - s.marked_at[psn];
          latency_samples++;
          if (lag > worst_latency) worst_latency = int'(lag);
          $display("retransmit latency: destination %0d PSN %06h, %0d cycles", d, psn, lag);
        end
        s.marked.delete(psn);
        s.latency_sample.delete(psn);
        return;
      end
      if (now - s.last_activity >= timer_length()) begin
        timeout_count++;
        if (now - s.last_activity - timer_length() < earliest_timeout)
          earliest_timeout = now - s.last_activity - timer_length();
        if (now - s.last_activity - (stall_cycles - s.progress_stall) - timer_length() - SWEEP > latest_timeout)
          latest_timeout = now - s.last_activity - (stall_cycles - s.progress_stall) - timer_length() - SWEEP;
        s.timeout_rounds++;
        s.previous_round = s.last_round;
        s.last_round = now;
        q = s.head;
        while (q != s.sent) begin
          if (q != psn && (!s.sacked_at.exists(q) || now - s.sacked_at[q] <= ACK_LAG)) begin
            s.marked[q] = 1;
            s.marked_ready[q] = now - stall_cycles;
            s.latency_sample.delete(q);
          end
          q = psn_add(q, 1);
        end
        return;
      end
      error($sformatf("destination %0d retransmission of PSN %06h without a SACK hole or a timeout (%0d cycles since its timer was last re-armed, %0d needed)",
                      d, psn, now - s.last_activity, timer_length()));
    endfunction

    // ACK
    function void ack(bit [63:0] message);
      bit [1:0]         kind;
      int               d;
      int unsigned      cum;
      bit [15:0]        sack;
      int unsigned      credit;
      int unsigned      advance;
      int unsigned      window;
      int unsigned      offer;
      destination_state s;
      kind = message[63:62];
      d = message[61:54];
      cum = message[53:30];
      sack = message[29:14];
      credit = message[13:6];
      if (kind == 2'd3) return;
      if ((d % 64) >= DESTS_PER_SLICE) return;
      s = destination[d];
      if (d == traced)
        $display("trace cycle %0d: ack destination %0d type %0d cum %06h sack %04h credit %0d", now, d, kind, cum, sack, credit);
      if (!s.configured) return;
      advance = psn_sub(cum, s.head);
      window = psn_sub(s.sent, s.head);
      if (kind != 2'd2 && advance >= 1 && advance <= window) acknowledge(s, cum);
      if (kind == 2'd1 && advance <= window) holes(s, cum, sack);
      // An offer later than the held limit is capped at the new head + 16, and it re-arms the timer
      // only when that raises the held limit.
      offer = psn_add(cum, credit);
      if (psn_after(offer, s.limit) && psn_after(s.capped(offer), s.limit)) begin
        s.limit = s.capped(offer);
        s.last_activity = now;
        s.rearm_at = now;
        s.progress_stall = stall_cycles;
        s.deadline_reported = 0;
      end
    endfunction

    function void acknowledge(destination_state s, int unsigned cum);
      int unsigned q;
      int unsigned old;
      int          slice;
      longint      work;
      chunk_record c;
      chunk_record w;
      slice = s.index / 64;
      work = longint'(psn_sub(cum, s.head)) + WALK_SWITCH;
      walk_debt[slice] += work;
      foreach (tracked[id]) begin
        w = chunk[id];
        if (w.counting && w.counted_in[slice]) begin
          w.walk_left[slice] += work;
          if (w.walk_left[slice] > w.walk_cap[slice]) w.walk_left[slice] = w.walk_cap[slice];
        end
      end
      q = s.head;
      while (q != cum) begin
        if (s.chunk_at.exists(q)) begin
          c = chunk[s.chunk_at[q]];
          c.acked[s.index] = 1;
          c.last_ack = now;
          c.hold_at_last_ack = hold_cycles;
          c.stall_at_last_ack = stall_cycles;
          c.slice_ack[slice] = now;
          c.slice_progress[slice] = walk_progress[slice];
          if (!c.finish_seen && c.may == 0 && c.must != 0 && (c.must & ~c.acked) == 0) begin
            c.finish_seen = 1;
            c.completions_at_ack = completions_accepted;
            c.counting = 1;
            tracked[c.id] = 1;
            for (int t = 0; t < 4; t++) begin
              c.walk_left[t] = c.counted_in[t] ? walk_debt[t] + failing_walk(t) : 0;
              c.walk_cap[t] = WALK_ROUND;
              if (c.walk_left[t] > c.walk_cap[t]) c.walk_left[t] = c.walk_cap[t];
            end
          end
        end
        s.acked_at[q] = now;
        s.acked_stall[q] = stall_cycles;
        s.marked.delete(q);
        s.latency_sample.delete(q);
        old = psn_sub(q, 256);
        s.acked_at.delete(old);
        s.acked_stall.delete(old);
        s.chunk_at.delete(old);
        s.sacked_at.delete(old);
        q = psn_add(q, 1);
      end
      s.head = cum;
      s.last_activity = now;
      s.rearm_at = now;
      s.progress_stall = stall_cycles;
      s.deadline_reported = 0;
    endfunction

    // Only holes above the highest PSN SACKed before are marked, so a loss reported by many SACKs
    // is expected once.
    function void holes(destination_state s, int unsigned cum, bit [15:0] sack);
      int          top;
      int unsigned high;
      int unsigned previous;
      int unsigned q;
      bit [15:0]   received;
      top = -1;
      for (int i = 0; i < 16; i++) if (sack[i]) top = i;
      if (top < 0) return;
      high = psn_add(cum, top + 1);
      if (s.sack_valid && !psn_after(s.head, s.sack_high)) previous = s.sack_high;
      else previous = psn_sub(s.head, 1);
      if (psn_after(high, previous)) begin
        q = psn_add(previous, 1);
        while (q != high) begin
          received = (q == cum) ? 16'h0 : sack >> (psn_sub(q, cum) - 1);
          if (s.outstanding(q) && !received[0] && !s.sacked_at.exists(q) && !s.marked.exists(q)) begin
            s.marked[q] = 1;
            s.marked_at[q] = now;
            s.marked_ready[q] = now - stall_cycles;
            s.latency_sample[q] = 1;
          end
          q = psn_add(q, 1);
        end
        s.sack_high = high;
        s.sack_valid = 1;
      end
      for (int i = 0; i < 16; i++) if (sack[i]) s.sacked_at[psn_add(cum, i + 1)] = now;
    endfunction

    // COMPLETION
    // after_idle marks a completion accepted at the first edge that offered it.
    function void completion(bit [63:0] data, bit after_idle = 0);
      longint      earliest;
      longint      due;
      bit [51:0]   cookie;
      bit [7:0]    group;
      bit [3:0]    failed;
      chunk_record c;
      bit          one;
      bit          zero;
      longint      overtaken;
      cookie = data[51:0];
      group = data[59:52];
      failed = data[63:60];
      overtaken = completions_accepted;
      completions_accepted++;
      completions++;
      if (failed != 0) failed_completions++;
      if (!chunk_of_cookie.exists(cookie)) begin
        error($sformatf("completion with cookie %013h of no posted chunk", cookie));
        return;
      end
      c = chunk[chunk_of_cookie[cookie]];
      if (c.discarded) begin
        error($sformatf("completion of chunk %0d, which the packet reset dropped", c.id));
        return;
      end
      if (c.completed) begin
        error($sformatf("second completion of chunk %0d", c.id));
        return;
      end
      if (group != c.group) error($sformatf("completion of chunk %0d carries group %0d, posted to %0d", c.id, group, c.group));
      c.completed = 1;
      tracked.delete(c.id);
      c.completed_at = now;
      c.completions_before = overtaken;
      c.failed = failed;

      // Completions accepted after the edge by which the chunk is surely finished. A chunk that
      // finishes by a failure, has no counted member or may count a member of a changing row has
      // no ack that finishes it and is left out.
      if (c.bounded && c.may == 0 && failed == 0) begin
        overtaken -= c.completions_at_finish;
        overtake_samples++;
        if (overtaken > most_overtaken) most_overtaken = overtaken;
        if (overtaken > OVERTAKE_LIMIT && !c.overtake_reported)
          error($sformatf("chunk %0d (slot %0d) completed after %0d other completions since it was finished by cycle %0d (last ack at cycle %0d), at most %0d allowed",
                          c.id, c.slot, overtaken, c.counted_at + FINISH_LAG, c.last_ack, OVERTAKE_LIMIT));
      end
      if (slot_watch) slot_events.push_back('{c.id, 1'b1, now, after_idle});
      if (traced >= 0 && (c.must[traced] || c.may[traced]))
        $display("trace cycle %0d: completion of chunk %0d, failed %b", now, c.id, failed);
      open.delete(c.id);
      if (failed != 0 && !first_failure.exists(c.group)) first_failure[c.group] = now;
      for (int slice = 0; slice < 4; slice++) begin
        one = 0;
        zero = 1;
        earliest = -1;
        for (int d = slice * 64; d < slice * 64 + 64; d++) begin
          if (!(c.must[d] | c.may[d])) continue;
          destination[d].waiting.delete(c.id);
          if (c.acked[d]) continue;
          if (destination[d].kind == KIND_FAILING) begin
            one = 1;
            zero = 0;
            // A member that took the chunk and never acknowledged it has failed by now (interface
            // specification, Replication and Timeouts and failure).
            if (c.sent[d] && destination[d].failed_seen < 0) begin
              destination[d].failed_seen = now;
              destination[d].failed_chunk = c.id;
            end
            // earliest timeout (interface specification, Timeouts and failure)
            due = destination[d].rearm_at + shortest_timer_since(destination[d].rearm_at);
            if (earliest < 0 || due < earliest) earliest = due;
          end else if (c.must[d] || c.sent[d]) begin
            error($sformatf("chunk %0d completed before destination %0d acknowledged it", c.id, d));
          end
        end
        if (failed[slice] && earliest > now)
          error($sformatf("chunk %0d completed with the failure bit of slice %0d at cycle %0d, but none of its failing members can have timed out before cycle %0d",
                          c.id, slice, now, earliest));
        if (one && !failed[slice])
          error($sformatf("chunk %0d completed without the failure bit of slice %0d, whose failed member never acknowledged it",
                          c.id, slice));
        if (zero && failed[slice])
          error($sformatf("chunk %0d completed with the failure bit of slice %0d, whose members are all healthy", c.id, slice));
      end
    endfunction

    // PACKET RESET
    function void packet_reset();
      foreach (open[id]) chunk[id].discarded = 1;
      open.delete();
      clear_walk();
      foreach (destination[d]) begin
        destination[d].clear(0);
        destination[d].configured = 0;
        destination[d].enabled = 0;
      end
      foreach (row[g]) begin
        row_changing[g] = row[g];
        row[g] = '0;
      end
      timeout_sweeps = 64;
      retry_limit = 4;
      clear_counts();
    endfunction

    // The release re-arms every timer. Its cycles count from the first edge after it, so the edge
    // before is taken as the event.
    function void packet_release();
      foreach (destination[d]) begin
        destination[d].last_activity = now - 1;
        destination[d].rearm_at = now - 1;
        destination[d].progress_stall = stall_cycles;
      end
    endfunction

    // WALKER BOUND
    // Walker work of a failing destination that has not settled: its ring, walked once.
    function longint failing_walk(int slice);
      longint work;
      destination_state s;
      work = 0;
      for (int d = slice * 64; d < slice * 64 + 64; d++) begin
        s = destination[d];
        if (s.configured && s.kind != KIND_HEALTHY && s.head != s.sent) work += RING + WALK_SWITCH;
      end
      return work;
    endfunction

    // A failing destination whose failure is not yet seen, or seen only lately, may hold or slow
    // the walker at any time.
    function bit slice_unsettled(int slice);
      destination_state s;
      for (int d = slice * 64; d < slice * 64 + 64; d++) begin
        s = destination[d];
        if (s.configured && s.kind != KIND_HEALTHY && s.head != s.sent &&
            (s.failed_seen < 0 || now - s.failed_seen < FAIL_SETTLE)) return 1;
      end
      return 0;
    endfunction

    // A retransmission that leaves after its PSN was acknowledged may have held the last member of
    // its slot in the walker since that slot's last ack in the slice. The progress credited since
    // then is taken back from every chunk of the slice counted meanwhile.
    function void late_replica(chunk_record held, int slice);
      longint      since;
      longint      lost;
      chunk_record w;
      since = held.slice_ack[slice] < 0 ? 0 : held.slice_ack[slice];
      lost = walk_progress[slice] - held.slice_progress[slice] + WALK_SWITCH;
      if (held.slice_ack[slice] < 0) lost = walk_progress[slice] + WALK_SWITCH;
      walk_debt[slice] += lost;
      foreach (open[id]) begin
        w = chunk[id];
        if (!w.counted_in[slice] || !w.finish_seen) continue;
        if (w.counted && w.counted_at < since) continue;
        if (w.counted) begin
          w.counted = 0;
          w.bounded = 0;
          w.counting = 1;
          tracked[w.id] = 1;
          for (int t = 0; t < 4; t++) begin
            w.walk_left[t] = 0;
            w.walk_cap[t] = 0;
          end
        end
        w.walk_left[slice] += lost;
        w.walk_cap[slice] += lost;
      end
    endfunction

    // Called once a cycle, after the cycle's transfers.
    function void walk_tick(bit issue_ready);
      bit          credit [4];
      int          front [4];          // lowest open chunk with a member not yet sent, per slice
      bit          done;
      chunk_record c;
      bit          front_known;
      int          finished [$];
      front_known = 0;
      for (int s = 0; s < 4; s++) begin
        credit[s] = issue_ready && !replica_seen[s] && !(failing_dests[s] != 0 && slice_unsettled(s));
        replica_seen[s] = 0;
        if (credit[s]) begin
          walk_progress[s]++;
          if (walk_debt[s] > 0) walk_debt[s]--;
        end
      end
      foreach (tracked[id]) begin
        c = chunk[id];
        if (c.counting) begin
          done = 1;
          for (int s = 0; s < 4; s++) begin
            if (credit[s] && c.walk_cap[s] > 0) begin
              c.walk_cap[s]--;
              if (c.walk_left[s] > 0) c.walk_left[s]--;
              if (c.walk_left[s] > c.walk_cap[s]) c.walk_left[s] = c.walk_cap[s];
            end
            if (c.walk_left[s] > 0) done = 0;
          end
          if (done && !front_known) begin
            for (int s = 0; s < 4; s++) front[s] = 1 << 30;
            foreach (open[j]) for (int s = 0; s < 4; s++) if (chunk[j].unsent[s] > 0 && j < front[s]) front[s] = j;
            front_known = 1;
          end
          if (done) for (int s = 0; s < 4; s++) if (front[s] < id) done = 0;
          if (done) begin
            c.counting = 0;
            c.counted = 1;
            c.counted_at = now;
            c.hold_at_counted = hold_cycles;
            if (now - c.last_ack > most_counted_lag) most_counted_lag = now - c.last_ack;
          end
        end
        if (c.counted && !c.bounded && now - c.counted_at >= FINISH_LAG) begin
          c.bounded = 1;
          c.completions_at_finish = completions_accepted;
          finished.push_back(id);
        end
      end
      foreach (finished[i]) tracked.delete(finished[i]);
    endfunction

    // PERIODIC CHECKS
    function void check_progress();
      destination_state s;
      chunk_record      c;
      longint           elapsed;
      longint           allowed;
      note_timeout();
      if (!check_deadlines) return;
      allowed = timer_length() + SWEEP + TIMEOUT_SLACK + TIMEOUT_LATE;
      foreach (destination[d]) begin
        s = destination[d];
        if (!s.configured || s.kind != KIND_HEALTHY || s.head == s.sent || s.deadline_reported) continue;
        elapsed = now - s.last_activity - (stall_cycles - s.progress_stall);
        if (elapsed > allowed) begin
          error($sformatf("destination %0d has PSN %06h outstanding with no retransmission or ack for %0d cycles",
                          d, s.head, elapsed));
          s.deadline_reported = 1;
        end
      end
      foreach (open[id]) begin
        c = chunk[id];
        if (c.bounded && !c.overtake_reported && c.may == 0 && completions_accepted - c.completions_at_finish > OVERTAKE_LIMIT) begin
          error($sformatf("chunk %0d (slot %0d) has waited through %0d other completions since it was finished by cycle %0d (last ack at cycle %0d), at most %0d allowed",
                          id, c.slot, completions_accepted - c.completions_at_finish, c.counted_at + FINISH_LAG, c.last_ack, OVERTAKE_LIMIT));
          c.overtake_reported = 1;
        end
        // From the count bound, or, while the model has none, from the last ack less the cycles with
        // iss_ready low, in which a slice may hold its count.
        if (c.late_reported || c.may != 0 || c.must == 0 || (c.must & ~c.acked) != 0) continue;
        if (c.counted) elapsed = now - c.counted_at - (hold_cycles - c.hold_at_counted);
        else elapsed = now - c.last_ack - (hold_cycles - c.hold_at_last_ack) - (stall_cycles - c.stall_at_last_ack);
        if (elapsed > COMPLETE_LATE) begin
          error($sformatf("chunk %0d was acknowledged by every member at cycle %0d%s and has not completed %0d cycles later",
                          id, c.last_ack, c.counted ? $sformatf(" and counted by cycle %0d", c.counted_at) : "", elapsed));
          c.late_reported = 1;
        end
      end
    endfunction

    // SLOT RULES
    // The logged posts and completions are replayed from an idle engine. Each post must take the
    // lowest slot free when the previous post was accepted, counting the completions up to
    // SLOT_RETURN_LEAD edges later. Slots are freed in completion order, so the pick may also have
    // counted later ones, up to the first that was surely freed after it (last ack at or after the
    // previous post's first replica, or both straight through). With no slot free, the pick takes
    // the first slot returned. The first post has no known pick.
    function bit slot_freed_after_pick(slot_event_t pick_post, chunk_record p, slot_event_t done,
                                       chunk_record j);
      if (p.first_replica_at >= 0 && j.last_ack >= p.first_replica_at) return 1;
      return pick_post.straight && done.straight;
    endfunction

    function void check_slot_order();
      bit          free [128];
      bit          sure [128];
      bit          allowed [128];
      int          previous;
      int          expected;
      int          running;
      bit          lower;
      bit          after;
      longint      distance;
      string       text;
      slot_event_t pick_post;
      chunk_record c;
      chunk_record p;
      chunk_record j;
      foreach (free[i]) free[i] = 1;
      previous = -1;
      slot_return_seen.delete();
      foreach (slot_events[i]) begin
        c = chunk[slot_events[i].id];
        if (slot_events[i].done) begin
          if (c.slot >= 0) free[c.slot] = 1;
          continue;
        end
        if (c.slot < 0) begin
          error($sformatf("chunk %0d left no replica, so its slot was not seen", c.id));
          previous = -1;
          continue;
        end
        if (previous < 0) begin
          if (!free[c.slot]) error($sformatf("chunk %0d took slot %0d, which an open chunk holds", c.id, c.slot));
        end else begin
          // slots the pick counts
          pick_post = slot_events[previous];
          p = chunk[pick_post.id];
          foreach (sure[s]) begin
            sure[s] = 1;
            allowed[s] = 0;
          end
          for (int e = 0; e <= previous; e++) begin
            j = chunk[slot_events[e].id];
            if (j.slot >= 0) sure[j.slot] = slot_events[e].done;
          end
          for (int e = previous + 1; e < slot_events.size(); e++) begin
            j = chunk[slot_events[e].id];
            if (!slot_events[e].done || j.slot < 0 || j.id >= p.id) continue;
            if (slot_events[e].at - pick_post.at <= SLOT_RETURN_LEAD) sure[j.slot] = 1;
          end
          expected = -1;
          for (int s = 0; s < 128; s++) begin
            if (sure[s]) begin
              expected = s;
              break;
            end
          end
          running = expected;
          if (running >= 0) allowed[running] = 1;
          for (int e = previous + 1; e < slot_events.size(); e++) begin
            j = chunk[slot_events[e].id];
            if (!slot_events[e].done || j.slot < 0 || j.id >= p.id) continue;
            if (slot_events[e].at - pick_post.at <= SLOT_RETURN_LEAD) continue;
            after = slot_freed_after_pick(pick_post, p, slot_events[e], j);
            if (after && running >= 0) break;
            if (running < 0 || j.slot < running) running = j.slot;
            allowed[running] = 1;
            if (after) break;
          end
          // decisive checks
          if (pick_post.straight) begin
            for (int e = previous + 1; e < slot_events.size(); e++) begin
              if (!slot_events[e].done || !slot_events[e].straight) continue;
              j = chunk[slot_events[e].id];
              if (j.slot < 0 || j.id >= p.id || (p.first_replica_at >= 0 && j.last_ack >= p.first_replica_at)) continue;
              distance = slot_events[e].at - pick_post.at;
              if (distance < SLOT_RETURN_LEAD - 1 || distance > SLOT_RETURN_LEAD + 2) continue;
              lower = 1;
              for (int s = 0; s < j.slot; s++) if (sure[s]) lower = 0;
              if (lower) begin
                if (!slot_return_seen.exists(distance)) slot_return_seen[distance] = 0;
                slot_return_seen[distance]++;
              end
            end
          end
          if (!allowed[c.slot]) begin
            text = "";
            foreach (allowed[s]) if (allowed[s]) text = {text, $sformatf(" %0d", s)};
            if (expected >= 0)
              error($sformatf("chunk %0d took slot %0d; the pick after the post of cycle %0d had slot %0d as the lowest free one (allowed:%s)",
                              c.id, c.slot, pick_post.at, expected, text));
            else
              error($sformatf("chunk %0d took slot %0d; no slot was free for the pick after the post of cycle %0d, so it takes the first slot returned (allowed:%s)",
                              c.id, c.slot, pick_post.at, text));
          end
        end
        free[c.slot] = 0;
        previous = i;
      end
      slot_events.delete();
    endfunction

    function int open_chunks();
      return open.size();
    endfunction

    function void check_drained();
      destination_state s;
      foreach (open[id])
        error($sformatf("chunk %0d (group %0d) never completed: members %0d, acknowledged %0d",
                        id, chunk[id].group, $countones(chunk[id].must | chunk[id].may), $countones(chunk[id].acked)));
      foreach (destination[d]) begin
        s = destination[d];
        if (!s.configured || s.kind != KIND_HEALTHY) continue;
        if (s.head != s.sent)
          error($sformatf("destination %0d ends with PSNs %06h to %06h unacknowledged", d, s.head, psn_sub(s.sent, 1)));
        if (s.waiting.size() != 0)
          error($sformatf("destination %0d ends with %0d chunks never sent", d, s.waiting.size()));
      end
    endfunction

    // A failing destination retries until the limit, and may fail on the timeout that reaches it.
    function void check_retry_rounds(int d);
      int unsigned limit;
      destination_state s;
      s = destination[d];
      limit = (retry_limit == 0) ? 1 : retry_limit;
      if (s.first_sends == 0) return;
      if (s.timeout_rounds + 1 < int'(limit) || s.timeout_rounds > int'(limit))
        error($sformatf("destination %0d had %0d timeout rounds before it failed, with a retry limit of %0d",
                        d, s.timeout_rounds, limit));
    endfunction

    function void report();
      int first_sends;
      int resends;
      first_sends = 0;
      resends = 0;
      foreach (destination[d]) begin
        first_sends += destination[d].first_sends;
        resends += destination[d].retransmits;
      end
      $display("model: %0d chunks, %0d first sends, %0d retransmissions, %0d errors",
               chunk.size(), first_sends, resends, errors);
      if (overtake_samples != 0)
        $display("model: at most %0d completions accepted after a chunk was surely finished and before its own completion, over %0d chunks; count bound at most %0d cycles after the last ack",
                 most_overtaken, overtake_samples, most_counted_lag);
      if (timeout_count != 0)
        $display("model: %0d timeouts, from %0d cycles after the timer length to %0d cycles after T + 1 sweeps",
                 timeout_count, earliest_timeout, latest_timeout);
    endfunction
  endclass

endpackage
