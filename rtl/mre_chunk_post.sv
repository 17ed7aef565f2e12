// Post queue, chunk store writes and the slot announce.
module mre_chunk_post
  import mre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // POST
  input  logic                 post_valid,
  output logic                 post_ready,
  input  logic [POST_W-1:0]    post_desc,

  // SLOT
  input  logic                 slot_valid,
  input  logic [SLOT_W-1:0]    slot,
  output logic                 slot_take,

  // COMPLETION STORE WRITE
  output logic                 cmpl_write,
  output logic [SLOT_W-1:0]    cmpl_write_slot,
  output logic [CMPL_W-1:0]    cmpl_write_data,

  // TX STORE WRITE
  output logic                 tx_write,           // request, granted while txr_valid is low
  output logic [SLOT_W-1:0]    tx_write_slot,
  output logic [POST_TX_W-1:0] tx_write_data,
  input  logic                 txr_valid,

  // ANNOUNCE
  output logic                 ann_valid,
  output logic [SLOT_W-1:0]    ann_slot,
  output logic [GROUP_W-1:0]   ann_group,
  input  logic [SLICES-1:0]    ann_credit
);

  localparam int COUNT_W = $clog2(ANN_CREDITS + 1);

  logic [1:0]               queue_valid;
  logic [POST_TX_W-1:0]     queue_tx [2];
  logic [POST_COOKIE_W-1:0] queue_cookie [2];
  logic [GROUP_W-1:0]       queue_group [2];
  logic                     accept;
  logic                     move;
  logic                     load_head_post;
  logic                     load_head_next;
  logic                     load_next;
  logic                     head_written;
  logic                     unused_reserved;

  logic [1:0]               ring_valid;
  logic [1:0]               ring_written;
  logic [SLOT_W-1:0]        ring_slot [2];
  logic [POST_TX_W-1:0]     ring_tx [2];
  logic [GROUP_W-1:0]       ring_group [2];
  logic                     fill_pointer;
  logic                     write_pointer;
  logic                     announce_pointer;
  logic                     ring_room;
  logic                     written;
  logic                     leave;

  logic [SLICES-1:0]        credit_return;
  logic [COUNT_W-1:0]       credit_count [SLICES];
  logic                     credit_ok;

  // INPUT QUEUE
  // Entry 0 is the head. post_ready is low exactly while entry 1 is full.
  assign accept         = post_valid & post_ready;
  assign load_head_next = move & queue_valid[1];
  assign load_head_post = accept & (move ? ~queue_valid[1] : ~queue_valid[0]);
  assign load_next      = accept & ~move & queue_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      post_ready  <= 1'b0;
    end else begin
      queue_valid[0] <= (queue_valid[0] & ~move) | queue_valid[1] | accept;
      queue_valid[1] <= (queue_valid[1] & ~move) | load_next;
      post_ready     <= ~((queue_valid[1] & ~move) | load_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_tx[0]     <= '0;
      queue_cookie[0] <= '0;
      queue_group[0]  <= '0;
      queue_tx[1]     <= '0;
      queue_cookie[1] <= '0;
      queue_group[1]  <= '0;
    end else begin
      if (load_head_next) begin
        queue_tx[0]     <= queue_tx[1];
        queue_cookie[0] <= queue_cookie[1];
        queue_group[0]  <= queue_group[1];
      end else if (load_head_post) begin
        queue_tx[0]     <= post_desc[POST_TX_LSB +: POST_TX_W];
        queue_cookie[0] <= post_desc[POST_COOKIE_LSB +: POST_COOKIE_W];
        queue_group[0]  <= post_desc[POST_GROUP_LSB +: GROUP_W];
      end
      if (load_next) begin
        queue_tx[1]     <= post_desc[POST_TX_LSB +: POST_TX_W];
        queue_cookie[1] <= post_desc[POST_COOKIE_LSB +: POST_COOKIE_W];
        queue_group[1]  <= post_desc[POST_GROUP_LSB +: GROUP_W];
      end
    end
  end

  // SLOT AND COMPLETION STORE WRITE
  // The head's completion word is written in its first cycle with a slot, whether or not the ring has room.
  // The write then depends on flops alone and stays off the ring's path into the completion read arbitration.
  assign move            = queue_valid[0] & slot_valid & ring_room;
  assign slot_take       = move;
  assign cmpl_write      = queue_valid[0] & slot_valid & ~head_written;
  assign cmpl_write_slot = slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_written <= 1'b0;
    end else begin
      head_written <= (head_written | cmpl_write) & ~move;
    end
  end

  // The failure field is filled in when the completion is read.
  always_comb begin
    cmpl_write_data = '0;
    cmpl_write_data[CMPL_COOKIE_LSB +: POST_COOKIE_W] = queue_cookie[0];
    cmpl_write_data[CMPL_GROUP_LSB +: GROUP_W]        = queue_group[0];
  end

  // WRITE RING
  assign ring_room     = ~ring_valid[fill_pointer] | leave;
  assign tx_write      = ring_valid[write_pointer] & ~ring_written[write_pointer];
  assign tx_write_slot = ring_slot[write_pointer];
  assign tx_write_data = ring_tx[write_pointer];
  assign written       = tx_write & ~txr_valid;
  assign leave         = ring_valid[announce_pointer] & ring_written[announce_pointer] & credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_valid       <= '0;
      ring_written     <= '0;
      fill_pointer     <= 1'b0;
      write_pointer    <= 1'b0;
      announce_pointer <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (move && fill_pointer == 1'(e)) begin
          ring_valid[e]   <= 1'b1;
          ring_written[e] <= 1'b0;
        end else begin
          if (leave && announce_pointer == 1'(e)) begin
            ring_valid[e] <= 1'b0;
          end
          if (written && write_pointer == 1'(e)) begin
            ring_written[e] <= 1'b1;
          end
        end
      end
      fill_pointer     <= fill_pointer ^ move;
      write_pointer    <= write_pointer ^ written;
      announce_pointer <= announce_pointer ^ leave;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        ring_slot[e]  <= '0;
        ring_tx[e]    <= '0;
        ring_group[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (move && fill_pointer == 1'(e)) begin
          ring_slot[e]  <= slot;
          ring_tx[e]    <= queue_tx[0];
          ring_group[e] <= queue_group[0];
        end
      end
    end
  end

  // ANNOUNCE CREDITS
  always_comb begin
    credit_ok = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      credit_ok = credit_ok & (credit_count[s] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= COUNT_W'(ANN_CREDITS);
      end
    end else begin
      credit_return <= ann_credit;
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= credit_count[s] + COUNT_W'(credit_return[s]) - COUNT_W'(leave);
      end
    end
  end

  // ANNOUNCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ann_valid <= 1'b0;
      ann_slot  <= '0;
      ann_group <= '0;
    end else begin
      ann_valid <= leave;
      if (leave) begin
        ann_slot  <= ring_slot[announce_pointer];
        ann_group <= ring_group[announce_pointer];
      end
    end
  end

  // RESERVED DESCRIPTOR BITS
  assign unused_reserved = ^post_desc[POST_GROUP_LSB-1:POST_COOKIE_LSB+POST_COOKIE_W];

endmodule
