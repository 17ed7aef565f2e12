// Completion store read, completion output queue and slot return.
module mre_chunk_complete
  import mre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // FINISHED SLOT
  input  logic              read_valid,
  input  logic [SLOT_W-1:0] read_slot,
  input  logic [SLICES-1:0] read_failed,
  output logic              read_taken,

  // COMPLETION STORE
  input  logic              store_busy,          // a post write holds the port this cycle
  input  logic [CMPL_W-1:0] store_data,

  // COMPLETION
  output logic              cmpl_valid,
  input  logic              cmpl_ready,
  output logic [CMPL_W-1:0] cmpl_data,

  // SLOT RETURN
  output logic              free_valid,
  output logic [SLOT_W-1:0] free_slot
);

  logic              flight_valid;
  logic [SLOT_W-1:0] flight_slot;
  logic [SLICES-1:0] flight_failed;
  logic [CMPL_W-1:0] flight_word;
  logic              skid_valid;
  logic [CMPL_W-1:0] skid_data;
  logic              transfer;
  logic [1:0]        occupancy;
  logic              room;

  // READ ISSUE
  // A read is made only when the word it returns has a place in the output register or the skid entry.
  assign transfer   = cmpl_valid & cmpl_ready;
  assign occupancy  = 2'(flight_valid) + 2'(cmpl_valid) + 2'(skid_valid);
  assign room       = (occupancy < 2'd2) | ((occupancy == 2'd2) & transfer);
  assign read_taken = read_valid & room & ~store_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid  <= 1'b0;
      flight_slot   <= '0;
      flight_failed <= '0;
    end else begin
      flight_valid <= read_taken;
      if (read_taken) begin
        flight_slot   <= read_slot;
        flight_failed <= read_failed;
      end
    end
  end

  // The store word carries zeros in the failure field.
  always_comb begin
    flight_word = store_data;
    flight_word[CMPL_FAIL_LSB +: SLICES] = flight_failed;
  end

  // SLOT RETURN
  // The slot is free again at the edge that takes its completion word off the store's data pins.
  assign free_valid = flight_valid;
  assign free_slot  = flight_slot;

  // OUTPUT REGISTER AND SKID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmpl_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      cmpl_valid <= skid_valid | flight_valid | (cmpl_valid & ~transfer);
      skid_valid <= ((skid_valid | flight_valid) & cmpl_valid & ~transfer) | (skid_valid & flight_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmpl_data <= '0;
      skid_data <= '0;
    end else begin
      if (skid_valid && transfer) begin
        cmpl_data <= skid_data;
      end else if (flight_valid && (!cmpl_valid || transfer)) begin
        cmpl_data <= flight_word;
      end
      if (flight_valid && cmpl_valid && (skid_valid || !transfer)) begin
        skid_data <= flight_word;
      end
    end
  end

endmodule
