// Lowest set bit of a 128-bit request vector, picked in two levels of eight.
module mre_chunk_pick (
  input  logic [127:0] request,
  output logic         found,
  output logic [127:0] grant,
  output logic [6:0]   index
);

  logic [15:0] block_any;
  logic [15:0] block_grant;
  logic [7:0]  bit_grant [16];
  logic [2:0]  bit_index [16];
  logic [3:0]  block_index;
  logic [2:0]  low_index;

  // FIRST BLOCK
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      block_any[b] = |request[8*b +: 8];
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      block_grant[b] = block_any[b];
      for (int c = 0; c < b; c++) begin
        block_grant[b] = block_grant[b] & ~block_any[c];
      end
    end
  end

  // FIRST BIT OF EVERY BLOCK
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      bit_index[b] = '0;
      for (int j = 0; j < 8; j++) begin
        bit_grant[b][j] = request[8*b + j];
        for (int k = 0; k < j; k++) begin
          bit_grant[b][j] = bit_grant[b][j] & ~request[8*b + k];
        end
        bit_index[b] = bit_index[b] | ({3{bit_grant[b][j]}} & 3'(j));
      end
    end
  end

  // ONE-HOT AND BINARY RESULT
  always_comb begin
    block_index = '0;
    low_index   = '0;
    for (int b = 0; b < 16; b++) begin
      block_index = block_index | ({4{block_grant[b]}} & 4'(b));
      low_index   = low_index | ({3{block_grant[b]}} & bit_index[b]);
      for (int j = 0; j < 8; j++) begin
        grant[8*b + j] = block_grant[b] & bit_grant[b][j];
      end
    end
  end

  assign found = |block_any;
  assign index = {block_index, low_index};

endmodule
