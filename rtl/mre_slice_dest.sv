// Ring pointers, credit limit, retransmit flags and pick eligibility of one destination.
module mre_slice_dest
  import mre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // PICK
  input  logic              grant_first,
  input  logic              grant_retx,
  input  logic              retx_picked,          // in the pick register as a retransmission

  // EXPANSION AND WALK
  input  logic              append,
  input  logic [RPTR_W-1:0] append_tail,          // tail after the append
  input  logic              walk_step,
  input  logic [RPTR_W-1:0] walk_pointer,         // walked pointer after the step

  // ACK PIPELINE
  input  logic              retx_mark,
  input  logic              update,
  input  logic [RPTR_W-1:0] update_head,
  input  logic [RPTR_W-1:0] update_limit,
  input  logic              update_fail,
  input  logic              configure,
  input  logic [RPTR_W-1:0] configure_pointer,
  input  logic [RPTR_W-1:0] configure_limit,
  input  logic              configure_enable,

  // FIRST HOLE
  input  logic              ack_hole_write,
  input  logic [3:0]        ack_hole_position,
  input  logic              issue_hole_write,
  input  logic [3:0]        issue_hole_position,

  // STATE
  output logic [RPTR_W-1:0] walked,
  output logic [RPTR_W-1:0] head,
  output logic [RPTR_W-1:0] sent,
  output logic [RPTR_W-1:0] tail,
  output logic [RPTR_W-1:0] credit_limit,
  output logic [3:0]        first_hole,
  output logic              retx_pending,
  output logic              hole_valid,
  output logic              failed,
  output logic              enabled,
  output logic              configured,
  output logic              eligible,
  output logic              retx_request
);

  logic [RPTR_W-1:0] sent_plus;
  logic [RPTR_W-1:0] limit_after;
  logic              failed_after;
  logic              tail_room;
  logic              tail_room_two;
  logic              credit_room;
  logic              credit_room_two;
  logic              send_once;
  logic              send_twice;
  logic              pending_after;

  assign sent_plus = sent + 1'b1;
  assign limit_after = update ? update_limit : credit_limit;
  assign failed_after = failed | (update & update_fail);

  // LOOK-AHEAD ELIGIBILITY
  // Both outcomes of this cycle's grant are formed from early state, so the late grant only selects one.
  assign tail_room = append ? (sent != append_tail) : (sent != tail);
  assign tail_room_two = append ? (sent != tail) : (sent_plus != tail);
  assign credit_room = sent != limit_after;
  assign credit_room_two = sent_plus != limit_after;
  assign send_once = configured & ~failed_after & tail_room & credit_room;
  assign send_twice = send_once & tail_room_two & credit_room_two;

  // RETRANSMIT FLAGS
  // A new mark wins over the grant that clears the flag, because it stands for holes the grant did not take.
  assign pending_after = retx_mark | issue_hole_write | (retx_pending & ~grant_retx);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walked <= '0;
      head <= '0;
      sent <= '0;
      tail <= '0;
      credit_limit <= '0;
      first_hole <= '0;
      retx_pending <= 1'b0;
      hole_valid <= 1'b0;
      failed <= 1'b0;
      enabled <= 1'b0;
      configured <= 1'b0;
      eligible <= 1'b0;
      retx_request <= 1'b0;
    end else if (configure) begin
      walked <= configure_pointer;
      head <= configure_pointer;
      sent <= configure_pointer;
      tail <= configure_pointer;
      credit_limit <= configure_limit;
      retx_pending <= 1'b0;
      hole_valid <= 1'b0;
      failed <= 1'b0;
      enabled <= configure_enable;
      configured <= 1'b1;
      eligible <= 1'b0;
      retx_request <= 1'b0;
    end else begin
      if (walk_step) begin
        walked <= walk_pointer;
      end
      if (update) begin
        head <= update_head;
        credit_limit <= update_limit;
      end
      if (grant_first) begin
        sent <= sent_plus;
      end
      if (append) begin
        tail <= append_tail;
      end
      if (ack_hole_write) begin
        first_hole <= ack_hole_position;
      end else if (issue_hole_write) begin
        first_hole <= issue_hole_position;
      end
      failed <= failed_after;
      eligible <= grant_first ? send_twice : send_once;
      retx_pending <= pending_after & ~failed_after;
      retx_request <= pending_after & ~failed_after & ~grant_retx & ~retx_picked;
      hole_valid <= (ack_hole_write | issue_hole_write | hole_valid) & ~grant_retx & ~failed_after;
    end
  end

endmodule
