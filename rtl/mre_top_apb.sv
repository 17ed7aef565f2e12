// APB slave side of the register access crossing.
module mre_top_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        packet_up,        // packet reset released, seen in this domain

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CROSSING
  output logic        request,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_data,
  input  logic        acknowledge,      // packet domain, synchronized here
  input  logic [31:0] response_data,    // held while acknowledge is high
  input  logic        response_error
);

  // A packet reset is seen here up to five edges after its release, so an access that starts in that window waits this long before it fails.
  localparam int RELEASE_WAIT = 6;

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic [2:0]  release_count;
  logic        acknowledge_sync;
  logic        request_q;
  logic        write_q;
  logic [11:0] address_q;
  logic [31:0] data_q;
  logic [31:0] prdata_q;
  logic        pready_q;
  logic        pslverr_q;

  mre_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // ACCESS CAPTURE
  // The setup phase may fall while this side is still in reset, so an access starts on apb_psel alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q   <= 1'b0;
      address_q <= '0;
      data_q    <= '0;
    end else if (state == IDLE && apb_psel) begin
      write_q   <= apb_pwrite;
      address_q <= apb_paddr;
      data_q    <= apb_pwdata;
    end
  end

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      release_count <= '0;
      request_q     <= 1'b0;
      prdata_q      <= '0;
      pready_q      <= 1'b0;
      pslverr_q     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          release_count <= '0;
          if (apb_psel) begin
            state <= START;
          end
        end

        // The previous handshake must be complete before a new request rises
        START: begin
          if (packet_up) begin
            if (!acknowledge_sync) begin
              request_q <= 1'b1;
              state     <= WAIT;
            end
          end else if (release_count == 3'(RELEASE_WAIT - 1)) begin
            prdata_q  <= '0;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            state     <= RESPOND;
          end else begin
            release_count <= release_count + 1'b1;
          end
        end

        // A packet reset ends the access with an error even if the acknowledge arrives in the same cycle
        WAIT: begin
          if (!packet_up) begin
            request_q <= 1'b0;
            prdata_q  <= '0;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            state     <= RESPOND;
          end else if (acknowledge_sync) begin
            request_q <= 1'b0;
            prdata_q  <= response_data;
            pready_q  <= 1'b1;
            pslverr_q <= response_error;
            state     <= RESPOND;
          end
        end

        RESPOND: begin
          if (apb_penable) begin
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;
            state     <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;

  assign request        = request_q;
  assign access_write   = write_q;
  assign access_address = address_q;
  assign access_data    = data_q;

endmodule
