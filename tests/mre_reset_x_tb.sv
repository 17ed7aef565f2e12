// Four-state check that no control output of the top is unknown once reset has acted.
`timescale 1ns/1ps
module mre_reset_x_tb;

  logic         pkt_clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         pkt_rst_n = 1'b0;
  logic         apb_presetn = 1'b0;

  logic         post_valid = 1'b0;
  logic         post_ready;
  logic [127:0] post_desc = '0;
  logic         cmpl_valid;
  logic         cmpl_ready = 1'b1;
  logic [63:0]  cmpl_data;
  logic         iss_valid;
  logic         iss_ready = 1'b1;
  logic [127:0] iss_desc;
  logic         ack_valid = 1'b0;
  logic         ack_ready;
  logic [63:0]  ack_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  int           unknown = 0;

  mre_top dut (.*);

  // CLOCKS
  always #0.533 pkt_clk = ~pkt_clk;
  always #5.0 apb_pclk = ~apb_pclk;

  // CONTROL OUTPUTS
  // Reset is held from time zero. Its synchronizers and their retiming flops take four edges to act, so the packet side
  // is judged from its 16th cycle and the APB side from its 5th.
  task automatic judge_packet(string phase);
    if ($isunknown({post_ready, cmpl_valid, iss_valid, ack_ready})) begin
      unknown++;
      $display("unknown packet-side control output %s at %0t ns: post_ready %b cmpl_valid %b iss_valid %b ack_ready %b",
               phase, $time, post_ready, cmpl_valid, iss_valid, ack_ready);
    end
  endtask

  task automatic judge_apb(string phase);
    if ($isunknown({apb_pready, scan_out})) begin
      unknown++;
      $display("unknown APB or scan output %s at %0t ns: apb_pready %b scan_out %b", phase, $time, apb_pready, scan_out);
    end
  endtask

  // Outputs are judged at falling edges, away from the edges that change them.
  initial begin
    repeat (16) @(posedge pkt_clk);
    repeat (60) begin
      @(negedge pkt_clk);
      judge_packet("in reset");
    end
  end

  initial begin
    repeat (5) @(posedge apb_pclk);
    repeat (4) begin
      @(negedge apb_pclk);
      judge_apb("in reset");
    end
    pkt_rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (20) begin
      @(negedge apb_pclk);
      judge_apb("after reset");
      judge_packet("after reset");
    end
    if (unknown != 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs", unknown);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
