// Walker: reads the slot of every acknowledged or failed window entry and hands it to the retire counters.
module mre_slice_walk
  import mre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // DESTINATION STATE
  input  logic [63:0][RPTR_W-1:0]  walked_all,
  input  logic [63:0][RPTR_W-1:0]  head_all,
  input  logic [63:0][RPTR_W-1:0]  tail_all,
  input  logic [63:0]              failed_all,

  // WINDOW BANKS
  input  logic                     issue_read,
  input  logic [1:0]               issue_bank,
  output logic                     walk_read,
  output logic [1:0]               walk_bank,
  output logic [7:0]               walk_address,
  input  logic [3:0][SLOT_W-1:0]   window_slot,

  // RETIRE COUNTERS
  input  logic                     hold,
  output logic                     entry_valid,
  output logic [SLOT_W-1:0]        entry_slot,
  output logic                     entry_failed,

  // WALKED POINTER
  output logic                     step_valid,
  output logic [LDEST_W-1:0]       step_dest,
  output logic [RPTR_W-1:0]        step_pointer
);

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

  // Round robin: the lowest destination above the last one taken, else the lowest of all.
  function automatic logic [5:0] next_in_turn(input logic [63:0] pool, input logic [63:0] above);
    logic [63:0] later;
    later = pool & above;
    if (later != 64'd0) begin
      return lowest64(later);
    end
    return lowest64(pool) & {6{pool != 64'd0}};
  endfunction

  function automatic logic [63:0] above_index(input logic [5:0] index);
    logic [63:0] result;
    for (int d = 0; d < 64; d++) begin
      result[d] = 6'(d) > index;
    end
    return result;
  endfunction

  logic               current_valid;
  logic [LDEST_W-1:0] current_dest;
  logic [RPTR_W-1:0]  read_pointer;
  logic [LDEST_W-1:0] entry_dest;
  logic [RPTR_W-1:0]  entry_pointer;
  logic               entry_held;
  logic [SLOT_W-1:0]  held_slot;
  logic               candidate_valid;
  logic [LDEST_W-1:0] candidate_dest;

  // WALK LIMITS
  // A failed destination is walked up to its tail, and only entries from its head on carry the failure.
  logic [63:0]        need;
  logic [RPTR_W-1:0]  current_head;
  logic [RPTR_W-1:0]  current_tail;
  logic [RPTR_W-1:0]  current_limit;
  logic               read_failed;

  for (genvar d = 0; d < 64; d++) begin : g_need
    assign need[d] = walked_all[d] != (failed_all[d] ? tail_all[d] : head_all[d]);
  end

  assign current_head = head_all[current_dest];
  assign current_tail = tail_all[current_dest];
  assign current_limit = failed_all[current_dest] ? current_tail : current_head;
  assign read_failed = failed_all[current_dest] & ((read_pointer - current_head) < (current_tail - current_head));

  // READ
  logic more;
  logic last;
  logic switch_dest;

  assign more = current_valid & (read_pointer != current_limit);
  assign walk_read = more & ~entry_held & ~(issue_read & (issue_bank == current_dest[1:0]));
  assign walk_bank = current_dest[1:0];
  assign walk_address = {current_dest[5:2], read_pointer[3:0]};
  assign last = walk_read & ((read_pointer + 1'b1) == current_limit);
  assign switch_dest = ~more | last;

  // COMMIT
  assign entry_slot = entry_held ? held_slot : window_slot[entry_dest[1:0]];
  assign step_valid = entry_valid & ~hold;
  assign step_dest = entry_dest;
  assign step_pointer = entry_pointer + 1'b1;

  // NEXT DESTINATION
  // Destinations with a read in flight, the current one and a candidate being taken now are left out,
  // so that a destination never has two readers. The search runs both with and without the candidate,
  // because whether it is taken now is known late.
  logic [63:0] exclude;
  logic [63:0] pool;
  logic [63:0] pool_taken;
  logic [63:0] current_above;                    // destinations after the one last taken
  logic [63:0] taken_above;
  logic [5:0]  next_dest;

  assign exclude = (current_valid ? (64'd1 << current_dest) : 64'd0) | (entry_valid ? (64'd1 << entry_dest) : 64'd0);
  assign pool = need & ~exclude;
  assign pool_taken = pool & ~(candidate_valid ? (64'd1 << candidate_dest) : 64'd0);
  assign current_above = above_index(current_dest);
  assign taken_above = above_index(candidate_valid ? candidate_dest : current_dest);
  assign next_dest = switch_dest ? next_in_turn(pool_taken, taken_above) : next_in_turn(pool, current_above);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_dest <= '0;
    end else begin
      candidate_valid <= switch_dest ? (pool_taken != 64'd0) : (pool != 64'd0);
      candidate_dest <= next_dest;
    end
  end

  // WALKER STATE
  // A held entry stays in place and the walker goes back to the entry after it, dropping a read made meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_dest <= '0;
      read_pointer <= '0;
      entry_valid <= 1'b0;
      entry_dest <= '0;
      entry_pointer <= '0;
      entry_failed <= 1'b0;
      entry_held <= 1'b0;
      held_slot <= '0;
    end else if (entry_valid && hold) begin
      entry_held <= 1'b1;
      held_slot <= entry_slot;
      current_valid <= 1'b1;
      current_dest <= entry_dest;
      read_pointer <= entry_pointer + 1'b1;
    end else begin
      entry_held <= 1'b0;
      entry_valid <= walk_read;
      if (walk_read) begin
        entry_dest <= current_dest;
        entry_pointer <= read_pointer;
        entry_failed <= read_failed;
      end
      if (switch_dest) begin
        current_valid <= candidate_valid;
        current_dest <= candidate_dest;
        read_pointer <= walked_all[candidate_dest];
      end else if (walk_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

endmodule
