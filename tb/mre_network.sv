// Receivers and the ack path of the network around the replication engine.
package mre_network;

  import mre_ref_model::*;

  // A generator of its own keeps the stimulus the same in every simulator.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] value;
      value = next();
      return low + int'(value % (high - low + 1));
    endfunction

    function bit chance(int permille);
      bit [31:0] value;
      value = next();
      return (value % 1000) < permille;
    endfunction
  endclass

  class receiver;
    int          dest;
    int unsigned expected;           // every PSN below it has arrived
    bit          received [int unsigned];
    int          credit;             // buffers offered beyond expected
    bit          manual;             // the test sends the acks
    bit          silent;             // takes nothing and answers nothing
    bit          sack_each;          // a SACK after every packet while a hole is open
    int          ack_every;
    int          ack_delay;
    int          delay_low;
    int          delay_high;
    int          drop_permille;
    int          ack_drop_permille;
    int unsigned drop_psn [$];
    int          since_ack;
    bit          ack_owed;
    longint      ack_due;
    bit          answers_retransmission;
    longint      repeat_period;      // credit-only messages, 0 for none
    longint      repeat_due;
    int          taken;
    int          lost;
    int          duplicates;
    int          acks_lost;

    function new(int index);
      dest = index;
      credit = 16;
      manual = 0;
      silent = 0;
      sack_each = 0;
      ack_every = 4;
      ack_delay = 48;
      delay_low = 8;
      delay_high = 32;
      drop_permille = 0;
      ack_drop_permille = 0;
      taken = 0;
      lost = 0;
      duplicates = 0;
      acks_lost = 0;
      restart(0);
    endfunction

    function void restart(int unsigned first_psn);
      expected = first_psn & PSN_MASK;
      received.delete();
      drop_psn.delete();
      since_ack = 0;
      ack_owed = 0;
      ack_due = 0;
      answers_retransmission = 0;
      repeat_period = 0;
      repeat_due = 0;
    endfunction

    function bit loses(int unsigned psn, random_source random);
      foreach (drop_psn[i]) begin
        if (drop_psn[i] == psn) begin
          drop_psn.delete(i);
          return 1;
        end
      end
      return drop_permille != 0 && random.chance(drop_permille);
    endfunction

    // Returns 1 when an ack must leave at once.
    function bit take(int unsigned psn, bit retransmission, bit lose, longint now);
      if (silent) return 0;
      if (lose) begin
        lost++;
        return 0;
      end
      taken++;
      if (retransmission) answers_retransmission = 1;
      if (psn == expected) begin
        expected = psn_add(expected, 1);
        while (received.exists(expected)) begin
          received.delete(expected);
          expected = psn_add(expected, 1);
        end
      end else if (psn_after(psn, expected)) begin
        received[psn] = 1;
      end else begin
        duplicates++;
        return !manual;
      end
      since_ack++;
      if (manual) return 0;
      if (sack_each && received.size() != 0) return 1;
      if (since_ack >= ack_every) return 1;
      if (!ack_owed) begin
        ack_owed = 1;
        ack_due = now + ack_delay;
      end
      return 0;
    endfunction

    function bit [15:0] sack_bits();
      bit [15:0]   bits;
      int unsigned offset;
      bits = '0;
      foreach (received[p]) begin
        offset = psn_sub(p, expected);
        if (offset >= 1 && offset <= 16) bits[offset - 1] = 1'b1;
      end
      return bits;
    endfunction

    // The reserved bits carry noise, which the engine must ignore, and so does the bitmap of an ACK,
    // which only a SACK may use.
    function bit [63:0] message(random_source random);
      bit [15:0] bits;
      bit [1:0]  kind;
      bit [31:0] noise;
      bits = sack_bits();
      kind = (bits != 0) ? 2'd1 : 2'd0;
      noise = random.next();
      if (kind == 2'd0) bits = noise[31:16];
      return {kind, dest[7:0], expected[23:0], bits, credit[7:0], noise[5:0]};
    endfunction

    function bit [63:0] credit_message(random_source random);
      bit [31:0] noise;
      noise = random.next();
      return {2'd2, dest[7:0], expected[23:0], noise[21:6], credit[7:0], noise[5:0]};
    endfunction

    function void acked();
      since_ack = 0;
      ack_owed = 0;
      answers_retransmission = 0;
    endfunction
  endclass

  class ack_network;
    longint    due [$];
    bit [63:0] message [$];

    function void send(bit [63:0] text, longint when);
      int i;
      i = due.size();
      while (i > 0 && due[i - 1] > when) i--;
      due.insert(i, when);
      message.insert(i, text);
    endfunction

    function bit ready(longint now);
      return due.size() != 0 && due[0] <= now;
    endfunction

    function bit [63:0] take();
      void'(due.pop_front());
      return message.pop_front();
    endfunction

    function int size();
      return due.size();
    endfunction

    function void clear();
      due.delete();
      message.delete();
    endfunction
  endclass

  function automatic bit [63:0] ack_message(bit [1:0] kind, int dest, int unsigned cum, bit [15:0] sack, int credit);
    return {kind, dest[7:0], cum[23:0], sack, credit[7:0], 6'h0};
  endfunction

endpackage
