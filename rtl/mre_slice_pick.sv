// Issue arbiter: retransmissions first by fixed priority, then first sends round robin over four groups of sixteen.
module mre_slice_pick
  import mre_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // REQUESTS
  input  logic [63:0]        eligible,
  input  logic [63:0]        retx_request,

  // REPLICA CREDITS
  input  logic               credit_return,
  input  logic               drop_return,

  // GRANTS
  output logic [63:0]        grant_first,
  output logic [63:0]        grant_retx,

  // PICK REGISTER
  output logic               pick_valid,
  output logic               pick_retx,
  output logic [LDEST_W-1:0] pick_dest
);

  localparam int GROUP_COUNT = 4;
  localparam int GROUP_SIZE = 16;
  localparam int CREDIT_COUNT_W = $clog2(REP_CREDITS + 1);

  // Bit k is set when any bit below k is set; four OR levels, no ripple.
  function automatic logic [15:0] below16(input logic [15:0] bits);
    logic [15:0] result;
    result = bits << 1;
    result = result | (result << 1);
    result = result | (result << 2);
    result = result | (result << 4);
    result = result | (result << 8);
    return result;
  endfunction

  function automatic logic [3:0] below4(input logic [3:0] bits);
    logic [3:0] result;
    result = bits << 1;
    result = result | (result << 1);
    result = result | (result << 2);
    return result;
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [1:0] encode4(input logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < 4; i++) begin
      if (onehot[i]) begin
        index = index | 2'(i);
      end
    end
    return index;
  endfunction

  logic [GROUP_SIZE-1:0]  rotate_mask [GROUP_COUNT];     // members above the last grant
  logic [GROUP_COUNT-1:0] group_mask;                    // groups above the last grant
  logic [CREDIT_COUNT_W-1:0] credits;
  logic                   credit_ok;

  logic [GROUP_SIZE-1:0]  member_grant [GROUP_COUNT];
  logic [GROUP_SIZE-1:0]  member_above [GROUP_COUNT];
  logic [3:0]             member_index [GROUP_COUNT];
  logic [GROUP_COUNT-1:0] group_request;
  logic [GROUP_COUNT-1:0] group_masked;
  logic [GROUP_COUNT-1:0] group_masked_below;
  logic [GROUP_COUNT-1:0] group_request_below;
  logic [GROUP_COUNT-1:0] group_grant;
  logic [GROUP_COUNT-1:0] group_above;
  logic                   group_masked_any;
  logic                   first_any;

  logic [GROUP_SIZE-1:0]  retx_member_grant [GROUP_COUNT];
  logic [3:0]             retx_member_index [GROUP_COUNT];
  logic [GROUP_COUNT-1:0] retx_group_request;
  logic [GROUP_COUNT-1:0] retx_group_grant;
  logic                   retx_any;

  logic                   pick;
  logic                   first_pick;
  logic [1:0]             first_group;
  logic [1:0]             retx_group;
  logic [1:0]             returned;
  logic [CREDIT_COUNT_W-1:0] available;

  // FIRST SENDS, INSIDE EACH GROUP
  for (genvar g = 0; g < GROUP_COUNT; g++) begin : g_group
    logic [GROUP_SIZE-1:0] request;
    logic [GROUP_SIZE-1:0] masked;
    logic [GROUP_SIZE-1:0] masked_below;
    logic [GROUP_SIZE-1:0] request_below;
    logic                  masked_any;
    logic [GROUP_SIZE-1:0] retx_bits;

    assign request = eligible[g*GROUP_SIZE +: GROUP_SIZE];
    assign masked = request & rotate_mask[g];
    assign masked_any = |masked;
    assign masked_below = below16(masked);
    assign request_below = below16(request);
    assign member_grant[g] = masked_any ? (masked & ~masked_below) : (request & ~request_below);
    assign member_above[g] = masked_any ? masked_below : request_below;
    assign member_index[g] = encode16(member_grant[g]);
    assign group_request[g] = |request;

    assign retx_bits = retx_request[g*GROUP_SIZE +: GROUP_SIZE];
    assign retx_member_grant[g] = retx_bits & ~below16(retx_bits);
    assign retx_member_index[g] = encode16(retx_member_grant[g]);
    assign retx_group_request[g] = |retx_bits;
  end

  // FIRST SENDS, ACROSS GROUPS
  assign group_masked = group_request & group_mask;
  assign group_masked_any = |group_masked;
  assign group_masked_below = below4(group_masked);
  assign group_request_below = below4(group_request);
  assign group_grant = group_masked_any ? (group_masked & ~group_masked_below) : (group_request & ~group_request_below);
  assign group_above = group_masked_any ? group_masked_below : group_request_below;
  assign first_any = |group_request;

  // RETRANSMISSIONS
  assign retx_group_grant = retx_group_request & ~below4(retx_group_request);
  assign retx_any = |retx_group_request;

  // GRANTS
  assign pick = credit_ok & (retx_any | first_any);
  assign first_pick = credit_ok & ~retx_any & first_any;

  for (genvar g = 0; g < GROUP_COUNT; g++) begin : g_grant
    for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_member
      assign grant_first[g*GROUP_SIZE+i] = first_pick & group_grant[g] & member_grant[g][i];
      assign grant_retx[g*GROUP_SIZE+i] = credit_ok & retx_group_grant[g] & retx_member_grant[g][i];
    end
  end

  assign first_group = encode4(group_grant);
  assign retx_group = encode4(retx_group_grant);

  // REPLICA CREDITS
  // A credit is taken at the pick and comes back with rcr_valid or when the slice drops the replica.
  assign returned = {1'b0, credit_return} + {1'b0, drop_return};
  assign available = credits + CREDIT_COUNT_W'(returned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_COUNT_W'(REP_CREDITS);
      credit_ok <= 1'b1;
    end else begin
      credits <= available - CREDIT_COUNT_W'(pick);
      credit_ok <= pick ? (available >= CREDIT_COUNT_W'(2)) : (available != '0);
    end
  end

  // ROUND-ROBIN STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_mask <= '0;
      for (int g = 0; g < GROUP_COUNT; g++) begin
        rotate_mask[g] <= '0;
      end
    end else if (first_pick) begin
      group_mask <= group_above;
      for (int g = 0; g < GROUP_COUNT; g++) begin
        if (group_grant[g]) begin
          rotate_mask[g] <= member_above[g];
        end
      end
    end
  end

  // PICK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_retx <= 1'b0;
      pick_dest <= '0;
    end else begin
      pick_valid <= pick;
      pick_retx <= retx_any;
      pick_dest <= retx_any ? {retx_group, retx_member_index[retx_group]} : {first_group, member_index[first_group]};
    end
  end

endmodule
