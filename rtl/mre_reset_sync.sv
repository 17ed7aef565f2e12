// Reset synchronizer with a registered, timed output.
module mre_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic retime1;
  logic retime2;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Two plain flops make assertion synchronous too, so every synchronous reset is timed
  always_ff @(posedge clk) begin
    retime1 <= stage2;
    retime2 <= retime1;
  end

  assign rst_n = retime2;

endmodule
