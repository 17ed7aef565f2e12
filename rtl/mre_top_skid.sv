// Two-entry valid/ready stage with registered ready and registered outputs.
module mre_top_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,        // input side accepts only while high

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;

  logic main_clock;
  logic spare_clock;

  logic accept;
  logic main_free;
  logic spare_valid_next;

  // HANDSHAKES
  assign accept    = in_valid & ready_q;
  assign main_free = !main_valid | out_ready;

  assign spare_valid_next = main_free ? 1'b0 : (spare_valid | accept);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= spare_valid | accept;
      end
      spare_valid <= spare_valid_next;
      ready_q     <= enable & !spare_valid_next;
    end
  end

  // DATA
  // The spare register takes every accepted word and only its valid bit decides whether the word is kept.
  mre_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_free & (spare_valid | accept)),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  mre_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge main_clock) begin
    main_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= in_data;
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
