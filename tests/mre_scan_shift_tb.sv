// Shift test of every scan chain of a layout netlist, against the chain lengths traced in the netlist.
`timescale 1ns/1ps
module mre_scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CYCLES = 2 * LONGEST + 64;  // pattern length in shift cycles

  logic                shift_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  bit                  sent [CHAINS][CYCLES];
  int                  mismatches [CHAINS];
  int                  unknowns [CHAINS];
  int                  failed = 0;
  string               lengths = "";

  `include "scan_dut.svh"

  // SHIFT CLOCK
  always #5.0 shift_clk = ~shift_clk;

  // SHIFT
  // Each falling edge first samples scan_out, which then holds the bit shifted in LENGTH rising edges before, and then
  // drives the next pattern bit. Bits sampled before a chain is flushed are not judged.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            mismatches[chain]++;
          end
        end
        sent[chain][cycle] = $urandom_range(1);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!TRACED[chain] || LENGTH[chain] == 0 || mismatches[chain] != 0 || unknowns[chain] != 0) begin
        failed++;
        $display("scan chain %0d: %0d flops traced%s, %0d of %0d bits wrong, %0d unknown after the flush",
                 chain, LENGTH[chain], TRACED[chain] ? "" : " (broken)", mismatches[chain],
                 CYCLES - LENGTH[chain], unknowns[chain]);
      end
      lengths = {lengths, (chain == 0) ? "" : (chain % 4 == 0) ? " " : "/", $sformatf("%0d", LENGTH[chain])};
    end
    if (failed != 0) begin
      $display("scan %s FAIL %0d of %0d chains, %s flops (from %s)", LEVEL, failed, CHAINS, lengths, STAGE);
      $error("scan shift failed");
    end else begin
      $display("scan %s PASS %0d chains, %s flops (from %s)", LEVEL, CHAINS, lengths, STAGE);
    end
    $finish;
  end

endmodule
