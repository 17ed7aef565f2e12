// Top with the ports of the real one and an issue valid that no reset sets, which the four-state check must refuse.
module mre_top (
  input  logic         pkt_clk,
  input  logic         pkt_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         post_valid,
  output logic         post_ready,
  input  logic [127:0] post_desc,
  output logic         cmpl_valid,
  input  logic         cmpl_ready,
  output logic [63:0]  cmpl_data,
  output logic         iss_valid,
  input  logic         iss_ready,
  output logic [127:0] iss_desc,
  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [63:0]  ack_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  always_ff @(posedge pkt_clk) begin
    if (iss_ready) begin
      iss_valid <= iss_valid;
    end
  end

  assign post_ready  = pkt_rst_n;
  assign cmpl_valid  = 1'b0;
  assign cmpl_data   = '0;
  assign iss_desc    = '0;
  assign ack_ready   = pkt_rst_n;
  assign apb_prdata  = '0;
  assign apb_pready  = 1'b1;
  assign apb_pslverr = 1'b0;
  assign scan_out    = '0;

endmodule
