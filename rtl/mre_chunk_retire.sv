// Retire masks and failure flags per slot, and the pick of finished slots.
module mre_chunk_retire
  import mre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // RETIRE
  input  logic [SLICES-1:0]        ret_valid,
  input  logic [SLICES*SLOT_W-1:0] ret_slot,
  input  logic [SLICES-1:0]        ret_failed,

  // COMPLETION READ
  output logic                     read_valid,
  output logic [SLOT_W-1:0]        read_slot,
  output logic [SLICES-1:0]        read_failed,
  input  logic                     read_taken,    // the completion store read of read_slot is made this cycle
  input  logic                     clear_valid,   // the read of clear_slot was made at the last edge
  input  logic [SLOT_W-1:0]        clear_slot
);

  logic [SLICES-1:0] retire_valid;
  logic [SLOT_W-1:0] retire_slot [SLICES];
  logic [SLICES-1:0] retire_failed;

  logic [SLOTS-1:0]  retired [SLICES];
  logic [SLOTS-1:0]  failed [SLICES];
  logic [SLOTS-1:0]  retire_hit [SLICES];
  logic [SLOTS-1:0]  finished;
  logic [SLOT_W-1:0] last_slot;       // slot of the last pick
  logic [SLOTS-1:0]  above_last;
  logic [SLOTS-1:0]  finished_above;
  logic [SLOTS-1:0]  pick_request;
  logic [SLOTS-1:0]  read_clear;

  logic              pick_found;
  logic [SLOTS-1:0]  pick_grant;
  logic [SLOT_W-1:0] pick_index;
  logic              fill;
  logic              queue_full;
  logic [SLOT_W-1:0] queue_slot;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid  <= '0;
      retire_failed <= '0;
      for (int s = 0; s < SLICES; s++) begin
        retire_slot[s] <= '0;
      end
    end else begin
      retire_valid  <= ret_valid;
      retire_failed <= ret_failed;
      for (int s = 0; s < SLICES; s++) begin
        retire_slot[s] <= ret_slot[s*SLOT_W +: SLOT_W];
      end
    end
  end

  // SLOT DECODE
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < SLOTS; i++) begin
        retire_hit[s][i] = retire_valid[s] & (retire_slot[s] == SLOT_W'(i));
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      read_clear[i] = clear_valid & (clear_slot == SLOT_W'(i));
    end
  end

  // FINISHED SLOT PICK
  always_comb begin
    finished = '1;
    for (int s = 0; s < SLICES; s++) begin
      finished = finished & retired[s];
    end
  end

  // A pick takes the lowest finished slot above the last one picked, or the lowest when there is none. New posts take the lowest free slots, so a lowest-first pick would let the same few slots win every pick.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      above_last[i] = SLOT_W'(i) > last_slot;
    end
    finished_above = finished & above_last;
    pick_request   = (|finished_above) ? finished_above : finished;
  end

  mre_chunk_pick u_pick (
    .request (pick_request),
    .found   (pick_found),
    .grant   (pick_grant),
    .index   (pick_index)
  );

  // A pick is made while the second queue entry is empty, so the pick and the mask clear never wait for cmpl_ready.
  assign fill = pick_found & ~queue_full;

  // MASKS AND FLAGS
  // A slot's mask is cleared when it is picked, so it is never picked twice. Its failure flags are kept until the cycle after its completion store read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        retired[s] <= '0;
        failed[s]  <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        retired[s] <= (retired[s] & ~(pick_grant & {SLOTS{fill}})) | retire_hit[s];
        failed[s]  <= (failed[s] & ~read_clear) | (retire_hit[s] & {SLOTS{retire_failed[s]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slot <= '1;
    end else if (fill) begin
      last_slot <= pick_index;
    end
  end

  // PICK QUEUE
  // Entry 0 is read_slot, entry 1 is queue_slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      queue_full <= 1'b0;
      read_slot  <= '0;
      queue_slot <= '0;
    end else begin
      read_valid <= queue_full | fill | (read_valid & ~read_taken);
      queue_full <= (queue_full & ~read_taken) | (fill & read_valid & ~read_taken);
      if (queue_full && read_taken) begin
        read_slot <= queue_slot;
      end else if (fill && (!read_valid || read_taken)) begin
        read_slot <= pick_index;
      end
      if (fill && read_valid && !read_taken) begin
        queue_slot <= pick_index;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      read_failed[s] = failed[s][read_slot];
    end
  end

endmodule
