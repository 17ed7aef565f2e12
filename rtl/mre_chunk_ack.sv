// Raw ack input register, field decode and steering credits per slice.
module mre_chunk_ack
  import mre_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // RAW ACK
  input  logic                ack_valid,
  output logic                ack_ready,
  input  logic [ACK_W-1:0]    ack_data,

  // DECODED ACK
  output logic                dack_valid,
  output logic [DEST_W-1:0]   dack_dest,
  output logic [1:0]          dack_type,
  output logic [PSN_W-1:0]    dack_psn,
  output logic [SACK_W-1:0]   dack_sack,
  output logic [CREDIT_W-1:0] dack_credit,
  input  logic [SLICES-1:0]   dack_free
);

  localparam int HELD_LSB = ACK_CREDIT_LSB;    // bits below the credit are reserved
  localparam int HELD_W   = ACK_W - HELD_LSB;
  localparam int COUNT_W  = $clog2(DACK_CREDITS + 1);

  logic                head_valid;
  logic [HELD_W-1:0]   head;
  logic                skid_valid;
  logic [HELD_W-1:0]   skid;
  logic                accept;
  logic                advance;
  logic                send;
  logic                dropped;
  logic                absent;
  logic                unused_reserved;

  logic [1:0]          head_type;
  logic [DEST_W-1:0]   head_dest;
  logic [1:0]          head_slice;

  logic [SLICES-1:0]   free_return;
  logic [COUNT_W-1:0]  credit_count [SLICES];
  logic [SLICES-1:0]   credit_ok;
  logic [SLICES-1:0]   credit_used;

  // INPUT REGISTER AND SKID
  // The skid entry takes the ack that was accepted while the head waited for a slice credit.
  assign accept = ack_valid & ack_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ack_ready  <= 1'b0;
    end else begin
      head_valid <= skid_valid | accept | (head_valid & ~advance);
      skid_valid <= (skid_valid | accept) & head_valid & ~advance;
      ack_ready  <= ~((skid_valid | accept) & head_valid & ~advance);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      skid <= '0;
    end else begin
      if (skid_valid && advance) begin
        head <= skid;
      end else if (accept && (!head_valid || advance)) begin
        head <= ack_data[ACK_W-1:HELD_LSB];
      end
      if (accept && head_valid && !advance) begin
        skid <= ack_data[ACK_W-1:HELD_LSB];
      end
    end
  end

  // DECODE
  assign head_type  = head[ACK_TYPE_LSB - HELD_LSB +: 2];
  assign head_dest  = head[ACK_DEST_LSB - HELD_LSB +: DEST_W];
  assign head_slice = head_dest[DEST_W-1 -: 2];

  if (DESTS_PER_SLICE < (1 << LDEST_W)) begin : g_partial_slice
    assign absent = head_dest[LDEST_W-1:0] >= LDEST_W'(DESTS_PER_SLICE);
  end else begin : g_full_slice
    assign absent = 1'b0;
  end

  assign dropped = (head_type == 2'd3) | absent;
  assign advance = head_valid & (dropped | credit_ok[head_slice]);
  assign send    = head_valid & ~dropped & credit_ok[head_slice];

  // SLICE CREDITS
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_ok[s]   = credit_count[s] != '0;
      credit_used[s] = send & (head_slice == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_return <= '0;
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= COUNT_W'(DACK_CREDITS);
      end
    end else begin
      free_return <= dack_free;
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= credit_count[s] + COUNT_W'(free_return[s]) - COUNT_W'(credit_used[s]);
      end
    end
  end

  // DECODED ACK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dack_valid  <= 1'b0;
      dack_dest   <= '0;
      dack_type   <= '0;
      dack_psn    <= '0;
      dack_sack   <= '0;
      dack_credit <= '0;
    end else begin
      dack_valid <= send;
      if (send) begin
        dack_dest   <= head_dest;
        dack_type   <= head_type;
        dack_psn    <= head[ACK_PSN_LSB - HELD_LSB +: PSN_W];
        dack_sack   <= head[ACK_SACK_LSB - HELD_LSB +: SACK_W];
        dack_credit <= head[ACK_CREDIT_LSB - HELD_LSB +: CREDIT_W];
      end
    end
  end

  // RESERVED ACK BITS
  assign unused_reserved = ^ack_data[HELD_LSB-1:0];

endmodule
