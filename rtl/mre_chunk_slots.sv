// Free slot map with one slot picked ahead for the next post.
module mre_chunk_slots
  import mre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              take,         // the post stage used slot this cycle
  input  logic              free_valid,
  input  logic [SLOT_W-1:0] free_slot,

  output logic              slot_valid,
  output logic [SLOT_W-1:0] slot
);

  logic [SLOTS-1:0]  free_map;
  logic              pick_found;
  logic [SLOTS-1:0]  pick_grant;
  logic [SLOT_W-1:0] pick_index;
  logic              load;
  logic [SLOTS-1:0]  returned;

  // PICK
  mre_chunk_pick u_pick (
    .request (free_map),
    .found   (pick_found),
    .grant   (pick_grant),
    .index   (pick_index)
  );

  assign load = ~slot_valid | take;

  // RETURN AFTER THE COMPLETION READ
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      returned[i] = free_valid & (free_slot == SLOT_W'(i));
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map   <= '1;
      slot_valid <= 1'b0;
      slot       <= '0;
    end else begin
      free_map <= (free_map & ~(pick_grant & {SLOTS{load}})) | returned;
      if (load) begin
        slot_valid <= pick_found;
        slot       <= pick_index;
      end
    end
  end

endmodule
