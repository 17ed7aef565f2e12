// Three-entry issue output queue at the east edge.
module mre_top_issue_queue
  import mre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push_valid,     // TX store read in flight
  input  logic [ISS_W-1:0] push_desc,
  output logic             read_allowed,

  output logic             iss_valid,
  input  logic             iss_ready,
  output logic [ISS_W-1:0] iss_desc,

  output logic [2:0]              held_valid,
  output logic [2:0][DEST_W-1:0]  held_dest
);

  // Entry 0 drives the port. The valid bits fill from entry 0 upwards, so they also form the registered count of free entries.
  logic [2:0]       valid;
  logic [ISS_W-1:0] entry0;
  logic [ISS_W-1:0] entry1;
  logic [ISS_W-1:0] entry2;
  logic [2:0]       entry_clock;

  logic [2:0]       valid_above;
  logic pop;

  // ROOM FOR A NEW READ
  // One more read may start while the free entries exceed the read already in flight.
  assign read_allowed = !valid[2] & !(valid[1] & push_valid);

  // OCCUPANCY
  assign pop = valid[0] & iss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (pop) begin
      valid[0] <= valid[1] | push_valid;
      valid[1] <= valid[2] | (valid[1] & push_valid);
      valid[2] <= valid[2] & push_valid;
    end else begin
      valid[0] <= valid[0] | push_valid;
      valid[1] <= valid[1] | (valid[0] & push_valid);
      valid[2] <= valid[2] | (valid[1] & push_valid);
    end
  end

  // DATA
  // An entry loads a word from above it or the pushed word. An empty entry has only empty entries above it,
  // so the word never depends on iss_ready, which reaches the three clock gates alone.
  assign valid_above = {1'b0, valid[2:1]};

  for (genvar i = 0; i < 3; i++) begin : g_gate
    mre_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((pop & (valid_above[i] | push_valid)) | (!valid[i] & push_valid)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );
  end

  always_ff @(posedge entry_clock[0]) begin
    entry0 <= valid[1] ? entry1 : push_desc;
  end

  always_ff @(posedge entry_clock[1]) begin
    entry1 <= valid[2] ? entry2 : push_desc;
  end

  always_ff @(posedge entry_clock[2]) begin
    entry2 <= push_desc;
  end

  assign iss_valid = valid[0];
  assign iss_desc  = entry0;

  // HELD DESTINATIONS
  assign held_valid   = valid;
  assign held_dest[0] = entry0[POST_TX_W + REP_DEST_LSB +: DEST_W];
  assign held_dest[1] = entry1[POST_TX_W + REP_DEST_LSB +: DEST_W];
  assign held_dest[2] = entry2[POST_TX_W + REP_DEST_LSB +: DEST_W];

endmodule
