// Retire counters: members still outstanding per slot, and the retire of each slot once they are done.
module mre_slice_retire
  import mre_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // LOAD AT EXPANSION
  input  logic                               load_valid,
  input  logic [SLOT_W-1:0]                  load_slot,
  input  logic [7:0]                         load_row,
  input  logic [15:0]                        load_column,
  input  logic [6:0]                         load_count,
  input  logic                               load_failed,
  output logic                               load_blocked,

  // WALKED ENTRY
  input  logic                               entry_valid,
  input  logic [SLOT_W-1:0]                  entry_slot,
  input  logic                               entry_failed,
  output logic                               hold,

  // REPLICAS IN FLIGHT
  input  logic [REP_CREDITS-1:0]             tracked_valid,
  input  logic [REP_CREDITS-1:0][SLOT_W-1:0] tracked_slot,

  // RETIRE
  output logic                               ret_valid,
  output logic [SLOT_W-1:0]                  ret_slot,
  output logic                               ret_failed
);

  logic [SLOTS-1:0][6:0] count;
  logic [SLOTS-1:0]      failure;

  // DECREMENT PORT
  // The last member of a slot waits while a replica of that slot is still ahead of its TX store read,
  // because the slot could otherwise be reused under it. A held entry writes its count back unchanged,
  // so that the counter's enable does not wait for the hold.
  logic [6:0] current;
  logic [6:0] decremented;
  logic       last;
  logic       in_flight;
  logic       commit;
  logic       retire;

  assign current = count[entry_slot];
  assign last = current == 7'd1;

  always_comb begin
    in_flight = 1'b0;
    for (int i = 0; i < REP_CREDITS; i++) begin
      in_flight = in_flight | (tracked_valid[i] & (tracked_slot[i] == entry_slot));
    end
  end

  assign hold = entry_valid & last & in_flight;
  assign commit = entry_valid & ~hold;
  assign retire = commit & last;
  assign decremented = (current - 7'd1) | {6'd0, last & in_flight};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      failure <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (load_valid && load_row[s/16] && load_column[s%16]) begin
          count[s] <= load_count;
          failure[s] <= load_failed;
        end else if (entry_valid && entry_slot == SLOT_W'(s)) begin
          count[s] <= decremented;
          failure[s] <= failure[s] | entry_failed;
        end
      end
    end
  end

  // RETIRE OUTPUT
  // A slot with no members retires from a one-entry buffer in a cycle the walker leaves free.
  logic              empty_pending;
  logic [SLOT_W-1:0] empty_slot;
  logic              empty_failed;

  assign load_blocked = empty_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_pending <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      if (load_valid && load_count == 7'd0) begin
        empty_pending <= 1'b1;
      end else if (!retire) begin
        empty_pending <= 1'b0;
      end
      ret_valid <= retire | empty_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid && load_count == 7'd0) begin
      empty_slot <= load_slot;
      empty_failed <= load_failed;
    end
    ret_slot <= retire ? entry_slot : empty_slot;
    ret_failed <= retire ? (failure[entry_slot] | entry_failed) : empty_failed;
  end

endmodule
