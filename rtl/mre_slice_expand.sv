// Post expansion: group bitmap read per announce and one append per window bank per cycle.
module mre_slice_expand
  import mre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // ANNOUNCE
  input  logic                       ann_valid,
  input  logic [SLOT_W-1:0]          ann_slot,
  input  logic [GROUP_W-1:0]         ann_group,
  output logic                       ann_credit,

  // GROUP BITMAPS
  output logic                       group_enable,
  output logic                       group_write,
  output logic [GROUP_W-1:0]         group_address,
  output logic [63:0]                group_wdata,
  input  logic [63:0]                group_rdata,

  // CONFIGURATION
  input  logic                       config_request,
  input  logic [GROUP_W-1:0]         config_group,
  input  logic [63:0]                config_row,
  output logic                       config_done,

  // DESTINATION STATE
  input  logic [63:0]                enabled_all,
  input  logic [63:0]                failed_all,
  input  logic [63:0][RPTR_W-1:0]    tail_all,
  input  logic [63:0][RPTR_W-1:0]    walked_all,

  // WINDOW BANKS
  input  logic [3:0]                 bank_busy,
  output logic [3:0]                 append_write,
  output logic [3:0][7:0]            append_address,
  output logic [SLOT_W-1:0]          append_slot,

  // APPEND EVENTS
  output logic [3:0]                 append_valid,
  output logic [3:0][3:0]            append_index,
  output logic [3:0][RPTR_W-1:0]     append_tail,

  // RETIRE COUNTER LOAD
  output logic                       load_valid,
  output logic [SLOT_W-1:0]          load_slot,
  output logic [7:0]                 load_row,         // slot bits 6:4, one-hot
  output logic [15:0]                load_column,      // slot bits 3:0, one-hot
  output logic [6:0]                 load_count,
  output logic                       load_failed,
  input  logic                       load_blocked
);

  localparam int QUEUE_W = $clog2(ANN_CREDITS);

  function automatic logic [15:0] below16(input logic [15:0] bits);
    logic [15:0] result;
    result = bits << 1;
    result = result | (result << 1);
    result = result | (result << 2);
    result = result | (result << 4);
    result = result | (result << 8);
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

  // Adder tree, six levels deep.
  function automatic logic [6:0] count64(input logic [63:0] bits);
    logic [31:0][1:0] level1;
    logic [15:0][2:0] level2;
    logic [7:0][3:0]  level3;
    logic [3:0][4:0]  level4;
    logic [1:0][5:0]  level5;
    for (int i = 0; i < 32; i++) begin
      level1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 16; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level4[i] = {1'b0, level3[2*i]} + {1'b0, level3[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level5[i] = {1'b0, level4[2*i]} + {1'b0, level4[2*i+1]};
    end
    return {1'b0, level5[0]} + {1'b0, level5[1]};
  endfunction

  // ANNOUNCE QUEUE
  // Announces are registered as they arrive and queued one cycle later; the credits cover both places.
  logic                                input_valid;
  logic [SLOT_W-1:0]                   input_slot;
  logic [GROUP_W-1:0]                  input_group;
  logic [ANN_CREDITS-1:0][SLOT_W-1:0]  queue_slot;
  logic [ANN_CREDITS-1:0][GROUP_W-1:0] queue_group;
  logic [QUEUE_W-1:0]                  queue_write;
  logic [QUEUE_W-1:0]                  queue_read;
  logic [QUEUE_W:0]                    queue_count;
  logic                                reading;
  logic                                loading;
  logic                                skipped_failed;
  logic [SLOT_W-1:0]                   read_slot;
  logic [63:0]                         mask;             // members still to append
  logic                                mask_active;
  logic                                start_read;

  // One announce at a time: the next bitmap is read once every member of the last one is appended.
  assign start_read = (queue_count != '0) & ~reading & ~loading & ~mask_active & ~load_blocked;

  always_ff @(posedge clk) begin
    input_slot <= ann_slot;
    input_group <= ann_group;
    if (input_valid) begin
      queue_slot[queue_write] <= input_slot;
      queue_group[queue_write] <= input_group;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      ann_credit <= 1'b0;
    end else begin
      input_valid <= ann_valid;
      if (input_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (start_read) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_W+1)'(input_valid) - (QUEUE_W+1)'(start_read);
      ann_credit <= start_read;
    end
  end

  // GROUP RAM PORT
  assign config_done = config_request & ~start_read;
  assign group_enable = start_read | config_done;
  assign group_write = config_done;
  assign group_address = start_read ? queue_group[queue_read] : config_group;
  assign group_wdata = config_row;

  // BITMAP READ
  // Membership is fixed here: a member that fails later is still appended and retired with the failure flag.
  // Bits of destinations that the slice does not implement read as not enabled.
  logic [63:0] members;
  logic [6:0]  member_count;

  assign members = group_rdata & enabled_all & ~failed_all;
  assign load_valid = loading;
  assign load_slot = read_slot;
  assign load_count = member_count;
  assign load_failed = skipped_failed;

  // APPENDS
  logic [63:0] cleared;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [15:0]       candidate;
    logic [15:0]       choice;
    logic [RPTR_W-1:0] tail_position;

    always_comb begin
      tail_position = '0;
      for (int i = 0; i < 16; i++) begin
        candidate[i] = mask[4*i+b] & ((tail_all[4*i+b] ^ walked_all[4*i+b]) != 5'b10000);
      end
      choice = candidate & ~below16(candidate);
      for (int i = 0; i < 16; i++) begin
        if (choice[i]) begin
          tail_position = tail_position | tail_all[4*i+b];
        end
      end
    end

    assign append_write[b] = (candidate != 16'd0) & ~bank_busy[b];
    assign append_address[b] = {encode16(choice), tail_position[3:0]};

    for (genvar i = 0; i < 16; i++) begin : g_member
      assign cleared[4*i+b] = choice[i] & ~bank_busy[b];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        append_valid[b] <= 1'b0;
      end else begin
        append_valid[b] <= append_write[b];
      end
    end

    always_ff @(posedge clk) begin
      append_index[b] <= encode16(choice);
      append_tail[b] <= tail_position + 1'b1;
    end
  end

  assign append_slot = read_slot;

  always_ff @(posedge clk) begin
    if (reading) begin
      skipped_failed <= |(group_rdata & failed_all);
      member_count <= count64(members);
    end
    if (start_read) begin
      read_slot <= queue_slot[queue_read];
    end
    if (reading) begin
      load_row <= 8'd1 << read_slot[6:4];
      load_column <= 16'd1 << read_slot[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      loading <= 1'b0;
      mask <= '0;
      mask_active <= 1'b0;
    end else begin
      reading <= start_read;
      loading <= reading;
      if (reading) begin
        mask <= members;
        mask_active <= members != 64'd0;
      end else begin
        mask <= mask & ~cleared;
        mask_active <= (mask & ~cleared) != 64'd0;
      end
    end
  end

endmodule
