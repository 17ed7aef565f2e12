// Packet-domain registers, counters and configuration bus.
module mre_top_regs
  import mre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // CROSSING FROM THE APB SIDE
  input  logic                     request,          // APB domain
  input  logic                     access_write,     // held while request is high
  input  logic [11:0]              access_address,
  input  logic [31:0]              access_data,
  output logic                     acknowledge,
  output logic [31:0]              response_data,
  output logic                     response_error,

  // EVENTS
  input  logic                     post_taken,
  input  logic                     replica_taken,
  input  logic                     retransmit_taken,
  input  logic                     completion_taken,
  input  logic                     failed_taken,

  // CONTROL
  output logic                     post_enable,
  output logic [CFG_TIMEOUT_W-1:0] cfg_timeout,
  output logic [CFG_RETRY_W-1:0]   cfg_retry_limit,
  output logic [SLICES-1:0]        cfg_wr_valid,
  output logic [1:0]               cfg_wr_sel,
  output logic [9:0]               cfg_wr_addr,
  output logic [63:0]              cfg_wr_data,
  input  logic [SLICES-1:0]        cfg_wr_done
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT     = 12'h008;
  localparam logic [11:0] ADDR_RETRY_LIMIT = 12'h00C;
  localparam logic [11:0] ADDR_GRP_SEL     = 12'h010;
  localparam logic [11:0] ADDR_GRP_LO      = 12'h014;
  localparam logic [11:0] ADDR_GRP_HI      = 12'h018;
  localparam logic [11:0] ADDR_DST_SEL     = 12'h020;
  localparam logic [11:0] ADDR_DST_QP      = 12'h024;
  localparam logic [11:0] ADDR_DST_PSN     = 12'h028;
  localparam logic [11:0] ADDR_DST_CTRL    = 12'h02C;
  localparam logic [11:0] ADDR_POSTS       = 12'h040;
  localparam logic [11:0] ADDR_REPLICAS    = 12'h044;
  localparam logic [11:0] ADDR_RETRANSMITS = 12'h048;
  localparam logic [11:0] ADDR_COMPLETIONS = 12'h04C;
  localparam logic [11:0] ADDR_FAILED_CMPL = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h4D52_4501;

  localparam logic [CFG_TIMEOUT_W-1:0] TIMEOUT_RESET = 16'd64;
  localparam logic [CFG_RETRY_W-1:0]   RETRY_RESET   = 4'd4;

  typedef enum logic [2:0] {
    DRAIN,
    IDLE,
    ACCESS,
    CONFIG,
    ACK
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        abandoned;
  logic        acknowledge_q;
  logic        write_q;
  logic [11:0] address_q;
  logic [31:0] data_q;
  logic [31:0] response_data_q;
  logic        response_error_q;

  logic                     enable_q;
  logic [CFG_TIMEOUT_W-1:0] timeout_q;
  logic [CFG_RETRY_W-1:0]   retry_q;
  logic [CFG_RETRY_W-1:0]   retry_bus_q;
  logic [9:0]               group_select_q;
  logic [31:0]              group_low_q;
  logic [DEST_W-1:0]        dest_select_q;
  logic [QP_W-1:0]          dest_qp_q;
  logic [PSN_W-1:0]         dest_psn_q;

  logic [31:0] posts_q;
  logic [31:0] replicas_q;
  logic [31:0] retransmits_q;
  logic [31:0] completions_q;
  logic [31:0] failed_q;

  logic [4:0]  event_q;

  logic [SLICES-1:0] config_valid_q;
  logic [1:0]        config_slice_q;
  logic [1:0]        config_sel_q;
  logic [9:0]        config_addr_q;
  logic [63:0]       config_data_q;

  logic        hit;
  logic [31:0] read_value;
  logic        config_done;

  mre_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // ADDRESS DECODE
  always_comb begin
    hit        = 1'b1;
    read_value = '0;
    case (address_q)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = {31'b0, enable_q};
      ADDR_TIMEOUT:     read_value = {16'b0, timeout_q};
      ADDR_RETRY_LIMIT: read_value = {28'b0, retry_q};
      ADDR_GRP_SEL:     read_value = {22'b0, group_select_q};
      ADDR_GRP_LO:      read_value = group_low_q;
      ADDR_GRP_HI:      read_value = '0;
      ADDR_DST_SEL:     read_value = {24'b0, dest_select_q};
      ADDR_DST_QP:      read_value = {8'b0, dest_qp_q};
      ADDR_DST_PSN:     read_value = {8'b0, dest_psn_q};
      ADDR_DST_CTRL:    read_value = '0;
      ADDR_POSTS:       read_value = posts_q;
      ADDR_REPLICAS:    read_value = replicas_q;
      ADDR_RETRANSMITS: read_value = retransmits_q;
      ADDR_COMPLETIONS: read_value = completions_q;
      ADDR_FAILED_CMPL: read_value = failed_q;
      default:          hit = 1'b0;
    endcase
  end

  assign config_done = |(cfg_wr_done & (SLICES'(1) << config_slice_q));

  // ACCESS HANDSHAKE
  // After a packet reset the request may still be high from an access that the APB side is about to fail, so it must fall before one is served.
  // A request that falls while its access runs was abandoned by an APB reset. The access completes without an acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= DRAIN;
      abandoned        <= 1'b0;
      acknowledge_q    <= 1'b0;
      write_q          <= 1'b0;
      address_q        <= '0;
      data_q           <= '0;
    end else begin
      if ((state == ACCESS || state == CONFIG) && !request_sync) begin
        abandoned <= 1'b1;
      end

      case (state)
        DRAIN: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          abandoned <= 1'b0;
          if (request_sync) begin
            write_q   <= access_write;
            address_q <= access_address;
            data_q    <= access_data;
            state     <= ACCESS;
          end
        end

        ACCESS: begin
          if (write_q && (address_q == ADDR_GRP_HI || address_q == ADDR_DST_CTRL)) begin
            state <= CONFIG;
          end else begin
            state <= ACK;
          end
        end

        CONFIG: begin
          if (config_done) begin
            state <= ACK;
          end
        end

        ACK: begin
          if (request_sync && !abandoned) begin
            acknowledge_q <= 1'b1;
          end else begin
            acknowledge_q <= 1'b0;
            state         <= IDLE;
          end
        end

        default: begin
          state <= DRAIN;
        end
      endcase
    end
  end

  // RESPONSE
  // The response is kept through a packet reset. An acknowledge that the APB side has already taken into its synchronizer is still answered with it.
  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      response_data_q  <= write_q ? 32'h0 : read_value;
      response_error_q <= !hit;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q       <= 1'b0;
      timeout_q      <= TIMEOUT_RESET;
      retry_q        <= RETRY_RESET;
      retry_bus_q    <= RETRY_RESET;
      group_select_q <= '0;
      group_low_q    <= '0;
      dest_select_q  <= '0;
      dest_qp_q      <= '0;
      dest_psn_q     <= '0;
    end else if (state == ACCESS && write_q) begin
      case (address_q)
        ADDR_CTRL: begin
          enable_q <= data_q[0];
        end
        ADDR_TIMEOUT: begin
          timeout_q <= data_q[CFG_TIMEOUT_W-1:0];
        end
        // A limit of 0 acts as 1, so the bus carries the value already mapped
        ADDR_RETRY_LIMIT: begin
          retry_q     <= data_q[CFG_RETRY_W-1:0];
          retry_bus_q <= (data_q[CFG_RETRY_W-1:0] == '0) ? CFG_RETRY_W'(1) : data_q[CFG_RETRY_W-1:0];
        end
        ADDR_GRP_SEL: begin
          group_select_q <= data_q[9:0];
        end
        ADDR_GRP_LO: begin
          group_low_q <= data_q;
        end
        ADDR_DST_SEL: begin
          dest_select_q <= data_q[DEST_W-1:0];
        end
        ADDR_DST_QP: begin
          dest_qp_q <= data_q[QP_W-1:0];
        end
        ADDR_DST_PSN: begin
          dest_psn_q <= data_q[PSN_W-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // CONFIGURATION WRITES
  // Only the addressed slice sees cfg_wr_valid, and the access waits for its cfg_wr_done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid_q <= '0;
      config_slice_q <= '0;
      config_sel_q   <= '0;
      config_addr_q  <= '0;
      config_data_q  <= '0;
    end else begin
      config_valid_q <= '0;
      if (state == ACCESS && write_q && address_q == ADDR_GRP_HI) begin
        config_valid_q <= SLICES'(1) << group_select_q[9:8];
        config_slice_q <= group_select_q[9:8];
        config_sel_q   <= CFG_SEL_GROUP;
        config_addr_q  <= group_select_q;
        config_data_q  <= {data_q, group_low_q};
      end
      if (state == ACCESS && write_q && address_q == ADDR_DST_CTRL) begin
        config_valid_q <= SLICES'(1) << dest_select_q[DEST_W-1:LDEST_W];
        config_slice_q <= dest_select_q[DEST_W-1:LDEST_W];
        config_sel_q   <= CFG_SEL_DEST;
        config_addr_q  <= {2'b00, dest_select_q};
        config_data_q  <= '0;
        config_data_q[CFG_DEST_QP_LSB +: QP_W]         <= dest_qp_q;
        config_data_q[CFG_DEST_PSN_LSB +: PSN_W]       <= dest_psn_q;
        config_data_q[CFG_DEST_CREDIT_LSB +: CREDIT_W] <= data_q[15:8];
        config_data_q[CFG_DEST_ENABLE_BIT]             <= data_q[0];
      end
    end
  end

  // COUNTERS
  // Events are registered first, so no port reaches a carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q       <= '0;
      posts_q       <= '0;
      replicas_q    <= '0;
      retransmits_q <= '0;
      completions_q <= '0;
      failed_q      <= '0;
    end else begin
      event_q <= {failed_taken, completion_taken, retransmit_taken, replica_taken, post_taken};
      if (event_q[0]) begin
        posts_q <= posts_q + 1'b1;
      end
      if (event_q[1]) begin
        replicas_q <= replicas_q + 1'b1;
      end
      if (event_q[2]) begin
        retransmits_q <= retransmits_q + 1'b1;
      end
      if (event_q[3]) begin
        completions_q <= completions_q + 1'b1;
      end
      if (event_q[4]) begin
        failed_q <= failed_q + 1'b1;
      end
    end
  end

  assign acknowledge    = acknowledge_q;
  assign response_data  = response_data_q;
  assign response_error = response_error_q;

  assign post_enable     = enable_q;
  assign cfg_timeout     = timeout_q;
  assign cfg_retry_limit = retry_bus_q;
  assign cfg_wr_valid    = config_valid_q;
  assign cfg_wr_sel      = config_sel_q;
  assign cfg_wr_addr     = config_addr_q;
  assign cfg_wr_data     = config_data_q;

endmodule
