// Replica FIFO of one slice, flow-through when empty.
module mre_top_replica_fifo
  import mre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              write_valid,
  input  logic [REP_W-1:0]  write_desc,

  output logic              head_valid,
  output logic [SLOT_W-1:0] head_slot,
  input  logic              pop,

  output logic [REP_W-1:0]  popped_desc     // word popped at the last edge
);

  localparam int DEPTH   = REP_CREDITS;
  localparam int INDEX_W = $clog2(DEPTH);

  logic [INDEX_W:0]            write_pointer;
  logic [INDEX_W:0]            read_pointer;
  logic [INDEX_W-1:0]          popped_index;
  logic [DEPTH-1:0][REP_W-1:0] entry;

  logic                        empty;
  logic [INDEX_W-1:0]          head_index;

  // STORAGE
  // Every replica is written, even one that flows through and pops at the same edge, so the write enable never waits for the pick.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [REP_W-1:0] word;

    mre_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_valid & (write_pointer[INDEX_W-1:0] == INDEX_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= write_desc;
    end

    assign entry[i] = word;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      popped_index  <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
        popped_index <= read_pointer[INDEX_W-1:0];
      end
    end
  end

  // HEAD
  assign empty      = (write_pointer == read_pointer);
  assign head_index = read_pointer[INDEX_W-1:0];

  assign head_valid = !empty | write_valid;
  assign head_slot  = empty ? write_desc[REP_SLOT_LSB +: SLOT_W] : entry[head_index][REP_SLOT_LSB +: SLOT_W];

  // The popped entry stays intact for the next cycle, because the slice cannot refill it before its credit returns.
  assign popped_desc = entry[popped_index];

endmodule
