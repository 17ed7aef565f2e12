// Round-robin merge of the four slices' replicas onto the TX store read port.
module mre_top_merge
  import mre_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // REPLICAS FROM THE SLICES
  input  logic [SLICES-1:0]            rep_valid,
  input  logic [SLICES-1:0][REP_W-1:0] rep_desc,
  output logic [SLICES-1:0]            rcr_valid,

  // TX STORE READ
  input  logic                         read_allowed,  // issue queue has room
  output logic                         txr_valid,
  output logic [SLOT_W-1:0]            txr_slot,

  // SLICE PART OF THE REPLICA IN READ
  output logic                         read_valid,    // TX store data arrives in this cycle
  output logic [REP_W-1:0]             read_desc
);

  localparam int SLICE_W = $clog2(SLICES);

  logic [SLICES-1:0] head_valid;
  logic [SLOT_W-1:0] head_slot [SLICES];
  logic [REP_W-1:0]  popped_desc [SLICES];
  logic [SLICES-1:0] grant;
  logic [SLICES-1:0] pop;

  logic [SLICE_W-1:0] last_grant;
  logic               read_q;
  logic [SLICES-1:0]  credit_q;

  // FIFOS
  for (genvar s = 0; s < SLICES; s++) begin : g_fifo
    mre_top_replica_fifo u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write_valid (rep_valid[s]),
      .write_desc  (rep_desc[s]),
      .head_valid  (head_valid[s]),
      .head_slot   (head_slot[s]),
      .pop         (pop[s]),
      .popped_desc (popped_desc[s])
    );
  end

  // ROUND-ROBIN PICK
  // The priority order comes from the last grant register alone, so the late request only passes one and-or level before the grant.
  // The same register names the slice whose read is in flight.
  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      logic [SLICE_W-1:0] rank_i;
      logic               blocked;
      rank_i  = SLICE_W'(i) - last_grant - 1'b1;
      blocked = 1'b0;
      for (int j = 0; j < SLICES; j++) begin
        logic [SLICE_W-1:0] rank_j;
        rank_j = SLICE_W'(j) - last_grant - 1'b1;
        if (rank_j < rank_i) begin
          blocked = blocked | head_valid[j];
        end
      end
      grant[i] = head_valid[i] & !blocked;
    end
  end

  assign pop       = grant & {SLICES{read_allowed}};
  assign txr_valid = |head_valid & read_allowed;

  always_comb begin
    txr_slot = '0;
    for (int s = 0; s < SLICES; s++) begin
      txr_slot = txr_slot | (head_slot[s] & {SLOT_W{grant[s]}});
    end
  end

  // GRANT STATE AND CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
      read_q     <= 1'b0;
      credit_q   <= '0;
    end else begin
      read_q   <= txr_valid;
      credit_q <= pop;
      for (int s = 0; s < SLICES; s++) begin
        if (pop[s]) begin
          last_grant <= SLICE_W'(s);
        end
      end
    end
  end

  assign rcr_valid = credit_q;

  // CARRIED SLICE PART
  assign read_valid = read_q;
  assign read_desc  = popped_desc[last_grant];

endmodule
