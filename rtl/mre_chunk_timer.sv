// Retransmit timer scan over one RAM entry per destination.
module mre_chunk_timer
  import mre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // ACTIVITY
  input  logic                       act_valid,
  input  logic [DEST_W-1:0]          act_dest,
  input  logic [SLICES-1:0]          prg_valid,
  input  logic [SLICES*LDEST_W-1:0]  prg_dest,

  // CONFIGURATION
  input  logic [CFG_TIMEOUT_W-1:0]   cfg_timeout,

  // TIMEOUT
  output logic                       tmo_valid,
  output logic [DEST_W-1:0]          tmo_dest
);

  localparam int DESTS   = 1 << DEST_W;
  localparam int ENTRY_W = 32;

  logic                     issue_valid;
  logic [DEST_W-1:0]        issue_dest;
  logic [SLICES-1:0]        progress_valid;
  logic [LDEST_W-1:0]       progress_dest [SLICES];
  logic [CFG_TIMEOUT_W-1:0] timeout_limit;

  logic [DESTS-1:0]         active;
  logic [DESTS-1:0]         active_set;
  logic [DESTS-1:0]         active_clear;

  logic [DEST_W-1:0]        scan_index;
  logic                     scan_write;
  logic                     scan_fill;
  logic                     active_seen;
  logic                     active_late;
  logic                     event_here;
  logic [ENTRY_W-1:0]       entry_read;
  logic [ENTRY_W-1:0]       entry_write;
  logic [CFG_TIMEOUT_W-1:0] idle_sweeps;
  logic                     expired;
  logic                     present;
  logic                     unused_entry;

  // INPUT REGISTERS
  // The limit is held one below TIMEOUT so that the stored count is compared directly. A TIMEOUT of 0 acts as 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid    <= 1'b0;
      issue_dest     <= '0;
      progress_valid <= '0;
      timeout_limit  <= '0;
      for (int s = 0; s < SLICES; s++) begin
        progress_dest[s] <= '0;
      end
    end else begin
      issue_valid    <= act_valid;
      issue_dest     <= act_dest;
      progress_valid <= prg_valid;
      timeout_limit  <= (cfg_timeout == '0) ? '0 : cfg_timeout - 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        progress_dest[s] <= prg_dest[s*LDEST_W +: LDEST_W];
      end
    end
  end

  // ACTIVITY FLAGS
  // A flag set in the cycle the scan clears it stays set and re-arms the next sweep.
  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      active_set[d]   = (issue_valid & (issue_dest == DEST_W'(d)))
                      | (progress_valid[d >> LDEST_W] & (progress_dest[d >> LDEST_W] == LDEST_W'(d)));
      active_clear[d] = ~scan_write & (scan_index == DEST_W'(d));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= (active & ~active_clear) | active_set;
    end
  end

  // SCAN SEQUENCE
  // Entry i is read in one cycle and written back in the next.
  // The first sweep after reset writes zero everywhere, because RAM contents survive reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_index  <= '0;
      scan_write  <= 1'b0;
      scan_fill   <= 1'b1;
      active_seen <= 1'b0;
    end else begin
      scan_write <= ~scan_write;
      if (scan_write) begin
        scan_index <= scan_index + 1'b1;
      end
      if (scan_write && scan_index == '1) begin
        scan_fill <= 1'b0;
      end
      if (!scan_write) begin
        active_seen <= active[scan_index];
      end
    end
  end

  mre_ram_256x32 u_timer_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst_n),
    .write   (scan_write),
    .addr    (scan_index),
    .wdata   (entry_write),
    .rdata   (entry_read)
  );

  // LATE ACTIVITY
  // A replica read or progress event that lands between the flag sample and the write-back still re-arms the entry.
  // Without it a timeout could leave just after a first send and be counted against it.
  assign event_here  = (issue_valid & (issue_dest == scan_index))
                     | (progress_valid[scan_index[DEST_W-1:LDEST_W]] & (progress_dest[scan_index[DEST_W-1:LDEST_W]] == scan_index[LDEST_W-1:0]));
  assign active_late = active_seen | active[scan_index] | event_here;

  // ENTRY UPDATE
  // Bits 15:0 count the sweeps without activity, bits 31:16 are written as zero.
  assign idle_sweeps  = entry_read[CFG_TIMEOUT_W-1:0];
  assign unused_entry = ^entry_read[ENTRY_W-1:CFG_TIMEOUT_W];
  assign expired      = ~scan_fill & ~active_late & present & (idle_sweeps >= timeout_limit);
  assign entry_write  = (scan_fill | active_late | expired) ? '0 : ENTRY_W'(idle_sweeps + 1'b1);

  if (DESTS_PER_SLICE < (1 << LDEST_W)) begin : g_partial_slice
    assign present = scan_index[LDEST_W-1:0] < LDEST_W'(DESTS_PER_SLICE);
  end else begin : g_full_slice
    assign present = 1'b1;
  end

  // TIMEOUT OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tmo_valid <= 1'b0;
      tmo_dest  <= '0;
    end else begin
      tmo_valid <= scan_write & expired;
      if (scan_write) begin
        tmo_dest <= scan_index;
      end
    end
  end

endmodule
