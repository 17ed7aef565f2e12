// Self-checking top-level testbench of the replication engine.
`timescale 1ns/1ps
module mre_tb;

  import mre_pkg::DESTS_PER_SLICE;
  import mre_ref_model::*;
  import mre_network::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_TIMEOUT     = 12'h008;
  localparam logic [11:0] REG_RETRY_LIMIT = 12'h00C;
  localparam logic [11:0] REG_GRP_SEL     = 12'h010;
  localparam logic [11:0] REG_GRP_LO      = 12'h014;
  localparam logic [11:0] REG_GRP_HI      = 12'h018;
  localparam logic [11:0] REG_DST_SEL     = 12'h020;
  localparam logic [11:0] REG_DST_QP      = 12'h024;
  localparam logic [11:0] REG_DST_PSN     = 12'h028;
  localparam logic [11:0] REG_DST_CTRL    = 12'h02C;
  localparam logic [11:0] REG_POSTS       = 12'h040;
  localparam logic [11:0] REG_REPLICAS    = 12'h044;
  localparam logic [11:0] REG_RETRANSMITS = 12'h048;
  localparam logic [11:0] REG_COMPLETIONS = 12'h04C;
  localparam logic [11:0] REG_FAILED_CMPL = 12'h050;
  localparam logic [31:0] ID_VALUE        = 32'h4D52_4501;

  localparam int APB_WAIT_LIMIT = 3000;     // group writes wait for free cycles under full traffic
  localparam int RESET_SETTLE   = 3;        // edges before a reset reaches the port flops
  localparam int ACK_READY_RISE = 6;        // edge after a packet reset release at which ack_ready rises
  localparam int ENABLE_RISE    = 6;        // packet edge after S + 1 of a CTRL.enable write from which post_ready may rise
  localparam int APB_RESET_LEAVE = 4;       // apb_pclk edge after the APB reset release at which the APB side leaves reset
  localparam int RELEASE_WAITS  = 6;        // wait states of an access that starts in packet reset and is not released in time
  localparam int PACKET_UP_EDGES = 5;       // apb_pclk edges until the APB side sees a packet reset release
  localparam real APB_PERIOD_NS = 10.0;
  localparam int EMPTY_GROUP    = 255;
  localparam int DENSE_OFFSET = 14;         // start of an ack stream in bursts, ahead of the same write
  localparam int ACK_QUEUE_OFFSET = 12;     // cycles from a DST_CTRL write to its first ack; the slice write lands 21 to 26 cycles in
  localparam int TIMEOUT_TO_PORT = 9;       // edges from a timeout reaching its slice to its retransmission at an idle port
  localparam int HELD_LEAD = 70;            // stall before a timeout that held replicas meet
  localparam int HELD_TAIL = 20;            // and after it
  localparam int RETIRE_GROUP = 160;        // eight groups of one member for the retire maps
  localparam int HELD_PICKS = 6;            // completions picked and waiting while cmpl_ready is low
  localparam int SUSTAINED_CYCLES = 4000;   // posting with every slot taken
  localparam int SUSTAINED_GROUP = 64;      // eight groups of one member
  localparam int STALL_GROUP = 176;         // two groups of one member for the completion stall
  localparam int STALL_CYCLES = 3000;       // iss_ready low after the finishing ack

  // CLOCKS
  real  period_ns = 1.0667;
  logic pkt_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic pkt_rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  // Both phases are whole picoseconds, so every simulator makes the same clock, and the period
  // stays within half a picosecond of the one asked for.
  initial begin
    int period_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    low_ps = period_ps / 2;
    forever begin
      #(real'(low_ps) / 1000.0) pkt_clk = 1'b1;
      #(real'(period_ps - low_ps) / 1000.0) pkt_clk = 1'b0;
    end
  end

  // The APB clock starts at an offset that no multiple of the packet period meets.
  initial begin
    #3.71;
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // DUT
  logic         post_valid = 1'b0;
  logic         post_ready;
  logic [127:0] post_desc = '0;
  logic         cmpl_valid;
  logic         cmpl_ready = 1'b0;
  logic [63:0]  cmpl_data;
  logic         iss_valid;
  logic         iss_ready = 1'b0;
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
  logic [23:0]  scan_out;

  mre_top dut (
    .pkt_clk     (pkt_clk),
    .pkt_rst_n   (pkt_rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .post_valid  (post_valid),
    .post_ready  (post_ready),
    .post_desc   (post_desc),
    .cmpl_valid  (cmpl_valid),
    .cmpl_ready  (cmpl_ready),
    .cmpl_data   (cmpl_data),
    .iss_valid   (iss_valid),
    .iss_ready   (iss_ready),
    .iss_desc    (iss_desc),
    .ack_valid   (ack_valid),
    .ack_ready   (ack_ready),
    .ack_data    (ack_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (24'h0),
    .scan_out    (scan_out)
  );

  // BENCH STATE
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_BURSTS} ready_mode_e;

  reference_model model;
  ack_network     network;
  random_source   random;
  receiver        rx [256];

  string          test_name = "workload";
  longint         cycle = 0;
  longint         watchdog_limit = 100000;
  int             reset_edges = 0;
  int             release_edges = 0;
  int             reset_length = 0;        // edges sampled in the last packet reset
  bit             ack_ready_risen = 1'b0;
  int             enable_state = 0;        // since the packet reset: 0 no CTRL.enable write, 1 one pending, 2 answered, 3 done
  realtime        enable_request_at = 0;   // edge S + 1 of the pending write
  int             enable_edges = 0;        // packet edges after it
  int             apb_reset_edges = 0;
  int             apb_release_edges = 0;
  bit             apb_answer_due = 1'b0;   // no access answered since the APB reset release
  realtime        apb_setup_at = 0;        // last setup edge
  int             apb_setup_release_edge = 0;
  bit             checking = 1'b0;
  int             post_permission = 0;     // 0 posts refused, 1 accepted, 2 CTRL write in flight
  ready_mode_e    issue_mode = READY_HIGH;
  ready_mode_e    completion_mode = READY_HIGH;
  int             issue_permille = 1000;
  int             completion_permille = 1000;
  int             issue_run = 0;
  int             completion_run = 0;
  bit             issue_level = 1'b1;
  bit             completion_level = 1'b1;
  bit [127:0]     post_queue [$];
  int             post_gap_permille = 0;
  bit             owed [int];
  bit             repeating [int];
  int             active [$];
  bit [255:0]     group_rows [256];
  bit [63:0]      row_shadow [256][4];
  bit             row_valid [256][4];
  int unsigned    psn_shadow = 0;
  bit             psn_shadow_valid = 1'b0;
  longint         post_serial = 0;
  longint         members_posted = 0;
  bit             feeding = 1'b0;
  int             feed_groups [$];
  int             feed_depth = 6;
  int             timed_running = 0;
  longint         reset_cycle = 0;
  longint         release_cycle = 0;       // last cycle before the release
  logic           cmpl_valid_before = 1'b0;  // cmpl_valid at the previous edge

  // PACKET EDGE
  // Transfers are sampled at the edge and the inputs for the next cycle are driven with nonblocking
  // assignments, so the engine and the bench see the same edge.
  always @(posedge pkt_clk) begin : packet_edge
    bit post_taken;
    bit ack_taken;
    bit issue_taken;
    bit completion_taken;
    bit completion_after_idle;
    cycle = cycle + 1;
    if (model != null) begin
      model.now = cycle;
      if (!iss_ready) model.stall_cycles++;
      if (!cmpl_ready) model.hold_cycles++;
      if (!pkt_rst_n) begin
        release_edges = 0;
      end else if (reset_edges != 0) begin
        release_edges = 1;
        reset_length = reset_edges;
        model.packet_release();
      end else if (release_edges != 0 && release_edges <= ACK_READY_RISE + 1) begin
        release_edges++;
      end
      reset_edges = pkt_rst_n ? 0 : reset_edges + 1;
      // The first three edges after the assertion may still show the old outputs, also after a short reset.
      if (checking && release_edges != 0 && reset_length + release_edges > RESET_SETTLE) begin
        if (release_edges < ACK_READY_RISE && ack_ready !== 1'b0)
          model.error($sformatf("ack_ready is high %0d edges after the packet reset release", release_edges));
        if (release_edges == ACK_READY_RISE) ack_ready_risen = ack_ready === 1'b1;
        if (release_edges == ACK_READY_RISE + 1 && !ack_ready_risen && ack_ready !== 1'b1)
          model.error($sformatf("ack_ready is still low %0d edges after the packet reset release", release_edges));
      end
      post_taken = post_valid && post_ready;
      if (checking && release_edges != 0 && reset_length + release_edges > RESET_SETTLE) check_post_ready(post_taken);
      ack_taken = ack_valid && ack_ready;
      issue_taken = iss_valid && iss_ready;
      completion_taken = cmpl_valid && cmpl_ready;
      completion_after_idle = cmpl_valid_before !== 1'b1;
      cmpl_valid_before = cmpl_valid;
      if (reset_edges == 1) packet_reset_seen();
      if (reset_edges > RESET_SETTLE) begin
        if (checking && (post_ready !== 1'b0 || ack_ready !== 1'b0 || iss_valid !== 1'b0 || cmpl_valid !== 1'b0))
          model.error($sformatf("packet domain in reset: post_ready %b ack_ready %b iss_valid %b cmpl_valid %b",
                                post_ready, ack_ready, iss_valid, cmpl_valid));
        post_taken = 0;
        ack_taken = 0;
      end else if (reset_edges != 0) begin
        if (post_taken || ack_taken || issue_taken || completion_taken)
          $display("note: cycle %0d, transfer (post %b ack %b issue %b completion %b) at edge %0d after the packet reset assertion is dropped with the reset",
                   cycle, post_taken, ack_taken, issue_taken, completion_taken, reset_edges);
      end else if (checking) begin
        if ($isunknown({post_ready, ack_ready, iss_valid, cmpl_valid}))
          model.error($sformatf("unknown control output: post_ready %b ack_ready %b iss_valid %b cmpl_valid %b",
                                post_ready, ack_ready, iss_valid, cmpl_valid));
        if (post_taken) accept_post();
        if (issue_taken) accept_replica();
        if (completion_taken) accept_completion(completion_after_idle);
        if (ack_taken) model.ack(ack_data);
        model.walk_tick(iss_ready === 1'b1);
        serve_receivers();
        if (cycle % 32 == 0) model.check_progress();
      end
      drive_post(post_taken);
      drive_ack(ack_taken);
      drive_ready();
    end
  end

  always @(posedge apb_pclk) begin : apb_edge
    apb_reset_edges = apb_presetn ? 0 : apb_reset_edges + 1;
    if (!apb_presetn) begin
      apb_release_edges = 0;
      apb_answer_due = checking;
    end else if (apb_release_edges <= APB_RESET_LEAVE + 1) begin
      apb_release_edges++;
    end
    if (checking && apb_reset_edges > RESET_SETTLE && apb_pready !== 1'b0)
      model.error("apb_pready is not low while apb_presetn is asserted");
    if (checking && apb_presetn && apb_answer_due && apb_pready !== 1'b0 && !(apb_psel && apb_penable))
      model.error("apb_pready is high after the APB reset release before an access was answered");
    if (apb_presetn && apb_psel && apb_penable && apb_pready === 1'b1) apb_answer_due = 0;
    if (apb_psel && !apb_penable) begin
      apb_setup_at = $realtime;
      apb_setup_release_edge = apb_release_edges;
    end
    watch_enable_write();
  end

  // CTRL.ENABLE AFTER A PACKET RESET
  // A write that ends with apb_pslverr has no effect, so post_ready must stay low after it.
  function automatic void watch_enable_write();
    if (apb_psel && !apb_penable && apb_pwrite && apb_paddr == REG_CTRL) begin
      if (apb_pwdata[0] && enable_state == 0) begin
        enable_state = 1;
        enable_request_at = $realtime + APB_PERIOD_NS;
        enable_edges = 0;
      end else if (!apb_pwdata[0] && enable_state != 0) begin
        enable_state = 3;
      end
    end
    if (enable_state == 1 && apb_psel && apb_penable && apb_pready === 1'b1 && apb_paddr == REG_CTRL)
      enable_state = apb_pslverr ? 0 : 2;
  endfunction

  function automatic void check_post_ready(bit taken);
    if (enable_state == 1 && $realtime > enable_request_at) enable_edges++;
    if (enable_state == 0 || (enable_state == 1 && enable_edges < ENABLE_RISE)) begin
      if (post_ready !== 1'b0)
        model.error(enable_state == 0 ? "post_ready is high after the packet reset before CTRL.enable was written"
                                      : $sformatf("post_ready is high at packet edge %0d after edge S + 1 of the CTRL.enable write",
                                                  enable_edges));
    end else if (enable_state == 2 && post_ready !== 1'b1) begin
      model.error("post_ready is low after the CTRL.enable write was answered, with no post taken");
    end
    if (taken && enable_state != 0) enable_state = 3;
  endfunction

  always @(negedge pkt_clk) begin : feeder
    if (feeding && feed_groups.size() != 0 && post_queue.size() < feed_depth)
      post_queue.push_back(new_post(feed_groups[random.range(0, feed_groups.size() - 1)]));
  end

  initial begin : watchdog
    forever begin
      repeat (1000) @(negedge pkt_clk);
      if (cycle > watchdog_limit) begin
        $display("BENCH FAIL watchdog: test %s still running at cycle %0d, %0d chunks open, %0d posts queued",
                 test_name, cycle, model.open_chunks(), post_queue.size());
        $fatal(1, "watchdog");
      end
    end
  end

  // TRANSFERS
  function automatic void accept_post();
    if (post_permission == 0) model.error("post accepted while CTRL.enable is 0");
    members_posted += $countones(group_rows[post_desc[127:120]]);
    model.post(post_desc);
  endfunction

  function automatic void accept_replica();
    int          dest;
    int unsigned psn;
    bit          again;
    bit          lose;
    if ($isunknown(iss_desc)) begin
      model.error($sformatf("replica with unknown bits: %h", iss_desc));
      return;
    end
    model.replica(iss_desc);
    dest = iss_desc[120:113];
    psn = iss_desc[112:89];
    again = iss_desc[88];
    lose = !again && rx[dest].loses(psn, random);
    if (rx[dest].take(psn, again, lose, cycle)) send_ack(dest);
    else if (rx[dest].ack_owed) owed[dest] = 1;
  endfunction

  function automatic void accept_completion(bit after_idle);
    if ($isunknown(cmpl_data)) begin
      model.error($sformatf("completion with unknown bits: %h", cmpl_data));
      return;
    end
    model.completion(cmpl_data, after_idle);
  endfunction

  // An ack that answers a retransmission is never lost, so a healthy destination always makes
  // progress after a timeout.
  function automatic void send_ack(int dest);
    bit [63:0] message;
    bit        protect;
    message = rx[dest].message(random);
    protect = rx[dest].answers_retransmission;
    rx[dest].acked();
    if (!protect && rx[dest].ack_drop_permille != 0 && random.chance(rx[dest].ack_drop_permille)) begin
      rx[dest].acks_lost++;
      return;
    end
    network.send(message, cycle + random.range(rx[dest].delay_low, rx[dest].delay_high));
  endfunction

  function automatic void serve_receivers();
    int due [$];
    foreach (owed[d]) if (rx[d].ack_due <= cycle) due.push_back(d);
    foreach (due[i]) begin
      owed.delete(due[i]);
      if (rx[due[i]].ack_owed) send_ack(due[i]);
    end
    foreach (repeating[d]) begin
      if (rx[d].repeat_period != 0 && rx[d].repeat_due <= cycle) begin
        network.send(rx[d].credit_message(random), cycle + rx[d].delay_low);
        rx[d].repeat_due += rx[d].repeat_period;
      end
    end
  endfunction

  function automatic void packet_reset_seen();
    model.packet_reset();
    enable_state = 0;
    network.clear();
    owed.delete();
    repeating.delete();
    foreach (rx[d]) rx[d].restart(0);
    post_permission = 0;
    psn_shadow_valid = 0;
    foreach (row_valid[g, s]) row_valid[g][s] = 0;
    $display("packet reset seen at cycle %0d", cycle);
  endfunction

  // DRIVERS
  task automatic drive_post(input bit taken);
    if (post_valid && !taken) begin
    end else if (post_queue.size() != 0 && !(post_gap_permille != 0 && random.chance(post_gap_permille))) begin
      post_valid <= 1'b1;
      post_desc <= post_queue.pop_front();
    end else begin
      post_valid <= 1'b0;
    end
  endtask

  task automatic drive_ack(input bit taken);
    if (ack_valid && !taken) begin
    end else if (network.ready(cycle)) begin
      ack_valid <= 1'b1;
      ack_data <= network.take();
    end else begin
      ack_valid <= 1'b0;
    end
  endtask

  function automatic bit ready_level(ready_mode_e mode, int permille, ref int run, ref bit level);
    case (mode)
      READY_HIGH:   return 1'b1;
      READY_LOW:    return 1'b0;
      READY_RANDOM: return random.chance(permille);
      default: begin
        if (run == 0) begin
          run = random.range(1, 6);
          level = random.chance(permille);
        end
        run--;
        return level;
      end
    endcase
  endfunction

  task automatic drive_ready();
    iss_ready <= ready_level(issue_mode, issue_permille, issue_run, issue_level);
    cmpl_ready <= ready_level(completion_mode, completion_permille, completion_run, completion_level);
  endtask

  // APB
  // One process owns the bus, so the access sequence is compiled once. It drives at the falling
  // edge of apb_pclk and samples at the rising edge.
  bit          apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  int          apb_requests = 0;
  int          apb_answers = 0;
  logic [31:0] apb_answer_data = '0;
  bit          apb_answer_error = 1'b0;
  int          apb_answer_waits = 0;
  bit          apb_answer_aborted = 1'b0;
  int          apb_accesses = 0;
  int          apb_fewest_waits = 1000000;
  int          apb_most_waits = 0;

  // BACK-TO-BACK ACCESSES
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_access_t;

  typedef struct {
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
  } apb_answer_t;

  apb_access_t apb_chain [$];       // driven right after the current access, with no idle cycle
  bit          apb_chaining = 1'b0;
  apb_answer_t apb_chain_answers [$];

  initial begin : apb_master
    bit          chained;
    apb_access_t next;
    chained = 0;
    forever begin
      if (!chained) wait (apb_requests != apb_answers);
      apb_answer_data = '0;
      apb_answer_error = 0;
      apb_answer_waits = 0;
      apb_answer_aborted = 0;
      if (!chained) @(negedge apb_pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      @(posedge apb_pclk);
      if (!apb_presetn) apb_answer_aborted = 1;
      @(negedge apb_pclk);
      if (!apb_answer_aborted) apb_penable = 1'b1;
      while (!apb_answer_aborted) begin
        @(posedge apb_pclk);
        // an answer at the first edge of an APB reset still counts
        if (apb_pready === 1'b1) begin
          break;
        end else if (!apb_presetn) begin
          apb_answer_aborted = 1;
        end else begin
          apb_answer_waits++;
          if (apb_answer_waits > APB_WAIT_LIMIT) begin
            model.error($sformatf("APB access to %03h not answered after %0d wait states", apb_request_address,
                                  apb_answer_waits));
            apb_answer_aborted = 1;
          end
        end
      end
      if (!apb_answer_aborted) begin
        apb_answer_data = apb_prdata;
        apb_answer_error = apb_pslverr;
        if (!apb_answer_error) begin
          apb_accesses++;
          if (apb_answer_waits < apb_fewest_waits) apb_fewest_waits = apb_answer_waits;
          if (apb_answer_waits > apb_most_waits) apb_most_waits = apb_answer_waits;
        end
        if (!apb_request_write && !apb_answer_error && $isunknown(apb_answer_data))
          model.error($sformatf("APB read of %03h returned unknown bits %h", apb_request_address, apb_answer_data));
      end
      @(negedge apb_pclk);
      if (apb_chaining)
        apb_chain_answers.push_back('{apb_answer_data, apb_answer_error, apb_answer_waits, apb_answer_aborted});
      chained = apb_chain.size() != 0;
      if (chained) begin
        next = apb_chain.pop_front();
        apb_request_write = next.write;
        apb_request_address = next.address;
        apb_request_data = next.data;
      end else begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      apb_answers++;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit slave_error, output int waits,
                              output bit aborted);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_requests++;
    wait (apb_answers == apb_requests);
    read_data = apb_answer_data;
    slave_error = apb_answer_error;
    waits = apb_answer_waits;
    aborted = apb_answer_aborted;
  endtask

  // The first access starts like any other, and each later one takes the bus at the falling edge
  // after the previous answer.
  task automatic apb_back_to_back(input apb_access_t accesses [$], output apb_answer_t answers [$]);
    apb_chain_answers.delete();
    apb_chaining = 1;
    apb_chain = accesses[1:$];
    apb_request_write = accesses[0].write;
    apb_request_address = accesses[0].address;
    apb_request_data = accesses[0].data;
    apb_requests += accesses.size();
    wait (apb_answers == apb_requests);
    apb_chaining = 0;
    answers = apb_chain_answers;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          slave_error;
    bit          aborted;
    int          waits;
    apb_transfer(1, address, data, unused, slave_error, waits, aborted);
    if (slave_error || aborted) model.error($sformatf("APB write of %08h to %03h ended with an error", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    bit aborted;
    int waits;
    apb_transfer(0, address, 32'h0, data, slave_error, waits, aborted);
    if (slave_error || aborted) model.error($sformatf("APB read of %03h ended with an error", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      model.error($sformatf("register %s reads %08h, expected %08h (mask %08h)", name, data, expected, mask));
  endtask

  // CONFIGURATION
  task automatic setup_registers(input int timeout, input int retry_limit);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_write(REG_TIMEOUT, timeout);
    model.timeout_sweeps = timeout;
    reg_write(REG_RETRY_LIMIT, retry_limit);
    model.retry_limit = retry_limit;
  endtask

  task automatic set_enable(input bit enable);
    post_permission = 2;
    reg_write(REG_CTRL, {31'h0, enable});
    post_permission = enable;
  endtask

  function automatic int unsigned qp_of(int d);
    return {d[7:0], d[7:0] ^ 8'hA5, 8'h3C};
  endfunction

  // Slice s starts a quarter of the slice further along the same sequence, so the first quarter of
  // every slice together reaches every local index once, and tests with few destinations per
  // slice still touch the whole slice.
  function automatic int destination_of(int slice, int i);
    return slice * 64 + ((i + slice * DESTS_PER_SLICE / 4) * 37) % DESTS_PER_SLICE;
  endfunction

  task automatic configure_destination(input int d, input int unsigned first_psn, input int credit, input bit enable,
                                       input receiver_kind_e kind);
    reg_write(REG_DST_SEL, d);
    reg_write(REG_DST_QP, qp_of(d));
    if (!psn_shadow_valid || psn_shadow != first_psn) begin
      reg_write(REG_DST_PSN, first_psn);
      psn_shadow = first_psn;
      psn_shadow_valid = 1;
    end
    reg_write(REG_DST_CTRL, (credit << 8) | enable);
    model.configure(d, qp_of(d), first_psn, credit, enable, kind);
    rx[d].restart(first_psn);
  endtask

  // Every fourth destination starts a few PSNs short of the wrap, so modular compares are exercised.
  task automatic configure_destinations(input int per_slice, input int credit);
    int unsigned wrap_psn;
    int unsigned plain_psn;
    int          d;
    wrap_psn = 24'hFFFFF4 + random.range(0, 6);
    plain_psn = random.next() & PSN_MASK;
    active.delete();
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < per_slice; i++) begin
        for (int slice = 0; slice < 4; slice++) begin
          if ((i % 4 == 0) != (pass == 0)) continue;
          d = destination_of(slice, i);
          configure_destination(d, pass == 0 ? wrap_psn : plain_psn, credit, 1, KIND_HEALTHY);
          active.push_back(d);
        end
      end
    end
  endtask

  task automatic write_group(input int group, input bit [255:0] members);
    bit [63:0] part;
    for (int slice = 0; slice < 4; slice++) begin
      part = members[slice * 64 +: 64];
      if (row_valid[group][slice] && row_shadow[group][slice] == part) continue;
      reg_write(REG_GRP_SEL, (slice << 8) | group);
      reg_write(REG_GRP_LO, part[31:0]);
      model.row_begin(group, slice, part);
      reg_write(REG_GRP_HI, part[63:32]);
      model.row_end(group, slice, part);
      row_shadow[group][slice] = part;
      row_valid[group][slice] = 1;
    end
    group_rows[group] = members;
  endtask

  function automatic bit [255:0] random_members(int permille, int minimum);
    bit [255:0] members;
    int         count;
    int         pick;
    members = '0;
    count = 0;
    foreach (active[i]) begin
      if (random.chance(permille)) begin
        members[active[i]] = 1'b1;
        count++;
      end
    end
    while (count < minimum && count < active.size()) begin
      pick = active[random.range(0, active.size() - 1)];
      if (!members[pick]) begin
        members[pick] = 1'b1;
        count++;
      end
    end
    return members;
  endfunction

  function automatic bit [255:0] single_member(int d);
    bit [255:0] members;
    members = '0;
    members[d] = 1'b1;
    return members;
  endfunction

  task automatic set_receivers(input int ack_every, input int ack_delay, input int delay_low, input int delay_high,
                               input int drop_permille, input int ack_drop_permille);
    foreach (rx[d]) begin
      rx[d].manual = 0;
      rx[d].silent = 0;
      rx[d].sack_each = 0;
      rx[d].credit = 16;
      rx[d].ack_every = ack_every;
      rx[d].ack_delay = ack_delay;
      rx[d].delay_low = delay_low;
      rx[d].delay_high = delay_high;
      rx[d].drop_permille = drop_permille;
      rx[d].ack_drop_permille = ack_drop_permille;
    end
  endtask

  task automatic set_manual(input int d);
    rx[d].manual = 1;
    set_lossless(d);
  endtask

  task automatic set_lossless(input int d);
    rx[d].drop_permille = 0;
    rx[d].ack_drop_permille = 0;
  endtask

  // POSTS
  function automatic bit [127:0] new_post(int group);
    bit [127:0] descriptor;
    bit [31:0]  upper;
    bit [31:0]  cookie;
    bit [31:0]  noise;
    post_serial++;
    upper = random.next();
    cookie = random.next();
    noise = random.next();
    descriptor[63:0] = {upper, post_serial[31:0]};
    descriptor[115:64] = {cookie[19:0], post_serial[31:0]};
    descriptor[119:116] = noise[3:0];
    descriptor[127:120] = group[7:0];
    return descriptor;
  endfunction

  task automatic post_to(input int group, input int count);
    repeat (count) post_queue.push_back(new_post(group));
  endtask

  // WAITING
  task automatic cycles(input int count);
    repeat (count) @(negedge pkt_clk);
  endtask

  function automatic bit traffic_idle();
    return model.open_chunks() == 0 && post_queue.size() == 0 && !post_valid && network.size() == 0 && !ack_valid &&
           owed.size() == 0 && iss_valid !== 1'b1 && cmpl_valid !== 1'b1;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (!traffic_idle() && waited < limit) begin
      cycles(8);
      waited += 8;
    end
    if (!traffic_idle())
      model.error($sformatf("%s: not idle after %0d cycles (%0d chunks open, %0d posts queued, %0d acks queued, iss_valid %b, cmpl_valid %b)",
                            what, limit, model.open_chunks(), post_queue.size(), network.size(), iss_valid, cmpl_valid));
  endtask

  task automatic wait_sent(input int d, input int unsigned psn, input int limit);
    int waited;
    waited = 0;
    while (model.destination[d].sent != psn && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (model.destination[d].sent != psn)
      model.error($sformatf("destination %0d: first sends reached PSN %06h, expected %06h within %0d cycles",
                            d, model.destination[d].sent, psn, limit));
  endtask

  task automatic wait_retransmits(input int d, input int count, input int limit);
    int waited;
    waited = 0;
    while (model.destination[d].retransmits < count && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (model.destination[d].retransmits < count)
      model.error($sformatf("destination %0d: %0d retransmissions seen, expected %0d within %0d cycles",
                            d, model.destination[d].retransmits, count, limit));
  endtask

  task automatic drain(input int limit);
    feeding = 0;
    issue_mode = READY_HIGH;
    completion_mode = READY_HIGH;
    post_gap_permille = 0;
    repeating.delete();
    wait_idle(limit, "drain");
    cycles(64);
    if (iss_valid === 1'b1 || cmpl_valid === 1'b1) model.error("output valid after the engine drained");
    model.check_drained();
  endtask

  task automatic check_counters();
    reg_expect(REG_POSTS, 32'hFFFF_FFFF, model.posts, "POSTS");
    reg_expect(REG_REPLICAS, 32'hFFFF_FFFF, model.replicas, "REPLICAS");
    reg_expect(REG_RETRANSMITS, 32'hFFFF_FFFF, model.retransmits, "RETRANSMITS");
    reg_expect(REG_COMPLETIONS, 32'hFFFF_FFFF, model.completions, "COMPLETIONS");
    reg_expect(REG_FAILED_CMPL, 32'hFFFF_FFFF, model.failed_completions, "FAILED_CMPL");
  endtask

  task automatic send_now(input bit [63:0] message);
    network.send(message, cycle);
  endtask

  // RESETS
  task automatic reset_both();
    pkt_rst_n = 1'b0;
    apb_presetn = 1'b0;
    cycles(16);
    apb_presetn = 1'b1;
    cycles(5);
    pkt_rst_n = 1'b1;
    cycles(16);
    checking = 1'b1;
  endtask

  task automatic assert_packet_reset();
    @(negedge pkt_clk);
    #(period_ns * real'(random.range(5, 45)) / 100.0);
    pkt_rst_n = 1'b0;
  endtask

  task automatic release_packet_reset();
    @(negedge pkt_clk);
    #(period_ns * real'(random.range(5, 45)) / 100.0);
    pkt_rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // WORKLOAD
  // Groups of about 38 members over 128 destinations in all four slices, with iss_ready high.
  task automatic test_workload();
    longint      start_cycle;
    int unsigned start_replicas;
    int unsigned start_posts;
    longint      start_members;
    real         utilization;
    real         mean_group;
    watchdog_limit = 140000;
    setup_registers(8, 4);
    configure_destinations(32, 16);
    set_receivers(4, 48, 16, 48, 0, 0);
    for (int g = 0; g < 8; g++) begin
      write_group(g, random_members(300, 34));
      feed_groups.push_back(g);
    end
    set_enable(1);
    feed_depth = 8;
    feeding = 1;
    cycles(3000);
    start_cycle = cycle;
    start_replicas = model.replicas;
    start_posts = model.posts;
    start_members = members_posted;
    cycles(20000);
    utilization = 100.0 * real'(model.replicas - start_replicas) / real'(cycle - start_cycle);
    mean_group = real'(members_posted - start_members) / real'(model.posts - start_posts);
    drain(20000);
    check_counters();
    $display("workload: %0d posts in the window, mean group %0.1f members, bound %0.2f%%",
             model.posts - start_posts, mean_group, 100.0 * mean_group / (mean_group + 1.0));
    $display("FIGURE issue_utilization_pct %0.2f", utilization);
    if (mean_group < 32.0) model.error($sformatf("workload groups average %0.1f members, fewer than 32", mean_group));
    if (utilization < 95.0)
      model.error($sformatf("issue utilization %0.2f%% is below the specification's 95%%", utilization));
  endtask

  // SACK RETRANSMIT LATENCY
  // One hole per SACK, with the engine otherwise idle and iss_ready high.
  task automatic test_sack_latency();
    int          dests [$];
    int          d;
    int unsigned head;
    int          losses [3];
    int          count;
    watchdog_limit = 60000;
    setup_registers(64, 4);
    for (int slice = 0; slice < 4; slice++) begin
      for (int k = 0; k < 2; k++) begin
        d = slice * 64 + (slice * 5 + k * 17) % DESTS_PER_SLICE;
        dests.push_back(d);
        configure_destination(d, 24'hFFFFFD - slice * 2, 16, 1, KIND_HEALTHY);
        set_manual(d);
        write_group(10 + dests.size() - 1, single_member(d));
      end
    end
    set_enable(1);
    losses = '{0, 1, 3};
    count = 0;
    model.measure_latency = 1;
    foreach (dests[i]) begin
      d = dests[i];
      foreach (losses[j]) begin
        head = model.destination[d].sent;
        rx[d].drop_psn.push_back(psn_add(head, losses[j]));
        post_to(10 + i, 5);
        wait_sent(d, psn_add(head, 5), 400);
        cycles(16);
        send_now(rx[d].message(random));
        wait_retransmits(d, model.destination[d].retransmits + 1, 200);
        count++;
        cycles(8);
        send_now(rx[d].message(random));
        wait_idle(400, "SACK retransmission");
      end
    end
    model.measure_latency = 0;
    holes_everywhere(30);
    drain(2000);
    check_counters();
    $display("FIGURE retx_latency_cycles %0d", model.worst_latency);
    if (model.latency_samples != count)
      model.error($sformatf("%0d SACK holes measured, %0d expected", model.latency_samples, count));
    if (model.worst_latency > 12)
      model.error($sformatf("SACK retransmit latency %0d cycles exceeds 12", model.worst_latency));
  endtask

  // HOLES AT EVERY LOCAL INDEX
  // The first quarter of every slice together covers every local index. Each destination gets the
  // two SACKs of late_hole in turn, and its three retransmissions must follow at once.
  task automatic holes_everywhere(input int group);
    int          dests [$];
    int unsigned heads [$];
    int          resent_before [$];
    bit [255:0]  members;
    int          d;
    int          resent;
    members = '0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int i = 0; i < DESTS_PER_SLICE / 4; i++) begin
        d = destination_of(slice, i);
        if (!model.destination[d].configured) configure_destination(d, 24'hFFFFFB, 16, 1, KIND_HEALTHY);
        set_manual(d);
        dests.push_back(d);
        resent_before.push_back(0);
        members[d] = 1'b1;
      end
    end
    write_group(group, members);
    foreach (dests[i]) begin
      d = dests[i];
      heads.push_back(model.destination[d].sent);
      rx[d].drop_psn.push_back(psn_add(heads[i], 1));
      rx[d].drop_psn.push_back(psn_add(heads[i], 3));
      rx[d].drop_psn.push_back(psn_add(heads[i], 6));
    end
    post_to(group, 10);
    foreach (dests[i]) wait_sent(dests[i], psn_add(heads[i], 10), 3000);
    cycles(16);
    foreach (dests[i]) begin
      d = dests[i];
      resent = model.destination[d].retransmits;
      manual_ack(2'd1, d, psn_add(heads[i], 1), 16'b0000_0000_0000_1101, 16, 0);
      manual_ack(2'd1, d, psn_add(heads[i], 1), 16'b0000_0000_1110_1101, 16, 2);
      wait_retransmits(d, resent + 3, 100);
    end
    cycles(16);
    foreach (dests[i]) send_now(rx[dests[i]].message(random));
    wait_idle(1000, "holes at every local index");

    // the same holes at every destination at once, so the retransmissions of a slice compete
    foreach (dests[i]) begin
      d = dests[i];
      heads[i] = model.destination[d].sent;
      resent_before[i] = model.destination[d].retransmits;
      rx[d].drop_psn.push_back(psn_add(heads[i], 1));
      rx[d].drop_psn.push_back(psn_add(heads[i], 3));
      rx[d].drop_psn.push_back(psn_add(heads[i], 6));
    end
    post_to(group, 10);
    foreach (dests[i]) wait_sent(dests[i], psn_add(heads[i], 10), 3000);
    cycles(16);
    foreach (dests[i]) begin
      manual_ack(2'd1, dests[i], psn_add(heads[i], 1), 16'b0000_0000_0000_1101, 16, i);
      manual_ack(2'd1, dests[i], psn_add(heads[i], 1), 16'b0000_0000_1110_1101, 16, i + 1 + i % 4);
    end
    foreach (dests[i]) wait_retransmits(dests[i], resent_before[i] + 3, 400);
    cycles(16);
    foreach (dests[i]) send_now(rx[dests[i]].message(random));
    wait_idle(1000, "holes at every local index at once");
  endtask

  // PACKET RESET
  task automatic traffic_setup(input int per_slice, input int groups, input int permille, input int minimum);
    configure_destinations(per_slice, 16);
    set_receivers(3, 32, 8, 40, 0, 0);
    feed_groups.delete();
    for (int g = 0; g < groups; g++) begin
      write_group(g, random_members(permille, minimum));
      feed_groups.push_back(g);
    end
  endtask

  // Packet resets of a few cycles, each while an APB write waits for the packet domain. The packet
  // side is out of reset before the APB side has dropped its request, and must not serve it then.
  // A write that the packet side made before the reset may still be answered, and the reset then
  // clears it.
  task automatic short_resets();
    logic [31:0] data;
    logic [31:0] value;
    bit          slave_error;
    bit          aborted;
    int          waits;
    for (int length = 2; length <= 14; length += 4) begin
      fork
        apb_transfer(1, REG_TIMEOUT, 32'd200 + length, data, slave_error, waits, aborted);
        begin
          @(posedge apb_penable);
          #(real'(random.range(6000, 20000)) / 1000.0);
          pkt_rst_n = 1'b0;
          cycles(length);
          pkt_rst_n = 1'b1;
        end
      join
      reg_read(REG_TIMEOUT, value);
      $display("APB write pending across a packet reset of %0d cycles: apb_pslverr %b, TIMEOUT %0d", length,
               slave_error, value[15:0]);
      if (aborted || (slave_error && value[15:0] != 16'd64) || (value[15:0] != 16'd64 && value[15:0] != 16'd200 + length))
        model.error($sformatf("APB write pending across a packet reset of %0d cycles: apb_pslverr %b but TIMEOUT reads %0d",
                              length, slave_error, value[15:0]));
      cycles(20);
    end
  endtask

  // The release steps by a quarter cycle from S - 1 to S + 7. Between S + 1 and S + 2 the
  // synchronizer's first stage decides, so either answer is taken.
  task automatic release_window();
    logic [31:0] data;
    logic [31:0] value;
    bit          slave_error;
    bit          aborted;
    int          waits;
    realtime     released_at;
    real         offset;
    string       outcome;
    for (int step = 0; step <= 32; step++) begin
      assert_packet_reset();
      cycles(30);
      @(posedge apb_pclk);
      fork
        apb_transfer(1, REG_TIMEOUT, 32'd100 + step, data, slave_error, waits, aborted);
        begin
          #(0.3 + APB_PERIOD_NS * real'(step) / 4.0);
          pkt_rst_n = 1'b1;
          released_at = $realtime;
        end
      join
      offset = (released_at - apb_setup_at) / APB_PERIOD_NS;
      reg_read(REG_TIMEOUT, value);
      outcome = slave_error ? "ends with apb_pslverr" : "is served";
      $display("APB write with pkt_rst_n rising %0.2f cycles after S %s after %0d wait states, TIMEOUT %0d", offset, outcome,
               waits, value[15:0]);
      if (aborted || (slave_error && value[15:0] != 16'd64) || (!slave_error && value[15:0] != 16'd100 + step))
        model.error($sformatf("APB write with pkt_rst_n rising %0.2f cycles after S: apb_pslverr %b but TIMEOUT reads %0d",
                              offset, slave_error, value[15:0]));
      if (offset < 1.0 && slave_error)
        model.error($sformatf("APB write with pkt_rst_n rising %0.2f cycles after S, before S + 1, ended with apb_pslverr", offset));
      if (offset > 2.0 && (!slave_error || waits != RELEASE_WAITS))
        model.error($sformatf("APB write with pkt_rst_n rising %0.2f cycles after S, after S + 2: apb_pslverr %b after %0d wait states (%0d expected)",
                              offset, slave_error, waits, RELEASE_WAITS));
      cycles(20);
    end
  endtask

  task automatic test_packet_reset();
    logic [31:0] data;
    bit          slave_error;
    bit          aborted;
    int          waits;
    watchdog_limit = 60000;
    setup_registers(8, 4);
    traffic_setup(8, 4, 350, 8);
    set_enable(1);
    feeding = 1;
    cycles(2500);

    // reset while an APB write waits for the packet domain
    fork
      apb_transfer(1, REG_TIMEOUT, 32'h1234, data, slave_error, waits, aborted);
      begin
        @(posedge apb_penable);
        #(1.0 + real'(random.range(0, 4000)) / 1000.0);
        feeding = 0;
        pkt_rst_n = 1'b0;
        reset_cycle = cycle;
      end
    join
    if (!slave_error || aborted)
      model.error("APB write pending when the packet reset asserted did not end with apb_pslverr");
    for (int i = 0; i < 2; i++) begin
      cycles(20 + 130 * i);
      apb_transfer(0, REG_ID, 32'h0, data, slave_error, waits, aborted);
      $display("APB read during the packet reset, %0d cycles in: apb_pslverr %b after %0d wait states",
               cycle - reset_cycle, slave_error, waits);
      if (!slave_error || waits != RELEASE_WAITS)
        model.error($sformatf("APB read during the packet reset: apb_pslverr %b after %0d wait states", slave_error, waits));
    end

    // writes during the reset end with an error and must leave nothing behind after the release
    apb_transfer(1, REG_TIMEOUT, 32'h0077, data, slave_error, waits, aborted);
    if (!slave_error || waits != RELEASE_WAITS)
      model.error($sformatf("APB write during the packet reset: apb_pslverr %b after %0d wait states", slave_error, waits));
    apb_transfer(1, REG_CTRL, 32'h1, data, slave_error, waits, aborted);
    if (!slave_error || waits != RELEASE_WAITS)
      model.error($sformatf("APB write during the packet reset: apb_pslverr %b after %0d wait states", slave_error, waits));
    cycles(20);

    // a post, an ack and an APB access wait for the first cycle after the release
    if (post_queue.size() == 0) post_to(feed_groups[0], 2);
    network.send(ack_message(2'd0, destination_of(1, 2), 24'h000123, 16'h0, 200), 0);
    release_packet_reset();
    apb_transfer(0, REG_TIMEOUT, 32'h0, data, slave_error, waits, aborted);
    if (slave_error || aborted || data[15:0] !== 16'd64)
      model.error($sformatf("first APB access after the packet reset: apb_pslverr %b, TIMEOUT %0d (64 expected)",
                            slave_error, data[15:0]));
    cycles(100);
    if (model.posts != 0) model.error("post accepted after the packet reset before CTRL.enable was written");
    short_resets();
    release_window();
    setup_registers(8, 4);
    traffic_setup(8, 4, 350, 8);
    set_enable(1);
    feeding = 1;
    cycles(2000);

    // reset in mid-traffic with iss_ready toggling and no APB access
    issue_mode = READY_RANDOM;
    issue_permille = 600;
    cycles(500);
    feeding = 0;
    assert_packet_reset();
    cycles(25);
    release_packet_reset();
    apb_transfer(1, REG_TIMEOUT, 32'd9, data, slave_error, waits, aborted);
    if (slave_error || aborted) model.error("first APB write after the packet reset ended with an error");
    model.timeout_sweeps = 9;
    reg_expect(REG_TIMEOUT, 32'h0000_FFFF, 32'd9, "TIMEOUT");
    issue_mode = READY_HIGH;
    timers_after_reset();
    reg_write(REG_RETRY_LIMIT, 4);
    model.retry_limit = 4;
    traffic_setup(8, 4, 350, 8);
    set_enable(1);
    feeding = 1;
    cycles(1500);
    drain(10000);
    check_counters();
  endtask

  // ACCESS PENDING AT A PACKET RESET
  // The packet reset asserts from S + 2 on, where the packet side may already have made the access
  // and raised its acknowledge. The access must end with apb_pslverr, or with its normal answer at
  // one of the first three APB edges after the assertion.
  task automatic reset_during_access(input bit write, input logic [11:0] address, input logic [31:0] normal_data,
                                     input bit normal_error, input real offset, input real length);
    logic [31:0] data;
    bit          slave_error;
    bit          aborted;
    int          waits;
    realtime     asserted_at;
    realtime     released_at;
    int          edges;
    string       what;
    fork
      apb_transfer(write, address, 32'h0000_0003, data, slave_error, waits, aborted);
      begin
        @(posedge apb_penable);
        #(APB_PERIOD_NS * (offset - 0.5));
        if (near_packet_edge()) #0.1;
        pkt_rst_n = 1'b0;
        asserted_at = $realtime;
        #(length);
        pkt_rst_n = 1'b1;
        released_at = $realtime;
      end
    join
    edges = $rtoi((apb_setup_at + APB_PERIOD_NS * real'(waits + 1) - asserted_at) / APB_PERIOD_NS) + 1;
    what = $sformatf("APB %s of %03h with a packet reset of %0.0f ns asserting %0.2f cycles after S", write ? "write" : "read",
                     address, length, (asserted_at - apb_setup_at) / APB_PERIOD_NS);
    $display("%s: apb_pslverr %b, data %08h, at edge %0d after the assertion", what, slave_error, data, edges);
    if (aborted) begin
      model.error($sformatf("%s was not answered", what));
    end else if (!slave_error) begin
      if (normal_error)
        model.error($sformatf("%s: answered without apb_pslverr, though the address is not in the map", what));
      else if (!write && data !== normal_data)
        model.error($sformatf("%s: answered without apb_pslverr with %08h, %08h expected", what, data, normal_data));
      if (edges < 1 || edges > RESET_SETTLE)
        model.error($sformatf("%s: answered without apb_pslverr at edge %0d after the assertion, at most %0d allowed", what,
                              edges, RESET_SETTLE));
    end

    // the next access must find the packet side up
    if ($realtime < released_at + APB_PERIOD_NS * real'(PACKET_UP_EDGES + 1))
      #(released_at + APB_PERIOD_NS * real'(PACKET_UP_EDGES + 1) - $realtime);
  endtask

  // A packet reset that asserts at a packet edge could be seen on different sides of it by the bench
  // and the engine, so it is moved 0.1 ns later.
  function automatic bit near_packet_edge();
    longint period_ps;
    longint phase;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    phase = ($rtoi($realtime * 1000.0 + 0.5) - period_ps / 2) % period_ps;
    return phase < 50 || phase > period_ps - 50;
  endfunction

  // The assertion steps by a quarter cycle from S + 2 to S + 3.75, 0.2 ns late so that it never
  // meets an APB edge. Pulses of 12 ns end before the APB side has seen the reset.
  task automatic test_pending_access();
    real   lengths [3] = '{12.0, 40.0, 96.0};
    real   offset;
    string label;
    watchdog_limit = cycle + 20000;
    foreach (lengths[n]) begin
      for (int step = 0; step < 8; step++) begin
        offset = 2.0 + real'(step) / 4.0 + 0.2 / APB_PERIOD_NS;
        label = $sformatf("RETRY_LIMIT after packet resets of %0.0f ns at S + %0.2f", lengths[n], offset);
        reg_write(REG_RETRY_LIMIT, 9);
        model.retry_limit = 9;
        reset_during_access(0, REG_RETRY_LIMIT, 32'd9, 0, offset, lengths[n]);
        reset_during_access(0, REG_ID, ID_VALUE, 0, offset, lengths[n]);
        reset_during_access(1, 12'h0FC, 32'h0, 1, offset, lengths[n]);
        reg_expect(REG_RETRY_LIMIT, 32'hFFFF_FFFF, 32'd4, label);
      end
    end
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
  endtask

  // TIMERS AFTER A PACKET RESET
  // Destinations that stayed idle before the reset hold stale idle counts in their timer entries. The
  // release re-arms every timer (interface specification, Timeouts and failure), so their first
  // timeout must come no earlier than T sweeps after it and no later than T + 1 sweeps and 4 cycles
  // after it, plus the late-timeout tolerance.
  task automatic timers_after_reset();
    bit [255:0] members;
    int         group;
    int         chunk_id;
    longint     released_at;
    longint     elapsed;
    longint     latest;
    group = 200;
    released_at = release_cycle;
    reg_write(REG_RETRY_LIMIT, 1);
    model.retry_limit = 1;
    members = '0;
    for (int i = 8; i < 12; i++) begin
      configure_destination(destination_of(0, i), 24'h000040 * i, 0, 1, KIND_FAILING);
      members[destination_of(0, i)] = 1'b1;
    end
    write_group(group, members);
    set_enable(1);
    post_to(group, 1);
    chunk_id = model.chunk.size();
    latest = model.timer_length() + SWEEP + TIMEOUT_SLACK + TIMEOUT_LATE;
    while (model.chunk.size() <= chunk_id || !model.chunk[chunk_id].completed) begin
      cycles(1);
      if (cycle > released_at + latest) break;
    end
    if (model.chunk.size() <= chunk_id || !model.chunk[chunk_id].completed) begin
      model.error($sformatf("timers after the packet reset: destinations with no activity since the release have not all failed %0d cycles after it, though their first timeout is due by then",
                            latest));
    end else begin
      elapsed = model.chunk[chunk_id].completed_at - released_at;
      $display("timers after the packet reset: the destinations without credit failed, completion %0d cycles after the release (%0d configured)",
               elapsed, model.timer_length());
      if (elapsed < model.timer_length())
        model.error($sformatf("timers after the packet reset: a destination with no activity since the release failed on a timeout %0d cycles after it, before the timer length of %0d",
                              elapsed, model.timer_length()));
      if (elapsed > latest)
        model.error($sformatf("timers after the packet reset: the destinations without credit failed %0d cycles after the release, later than %0d",
                              elapsed, latest));
    end
    set_enable(0);
  endtask

  // APB RESET
  // An access that starts before the APB side leaves reset is answered as if its setup edge were
  // the first edge after that, or one edge later for a release taken late.
  task automatic check_held_access(input int normal_waits, input string what);
    int held;
    int band;
    held = APB_RESET_LEAVE + 1 - apb_setup_release_edge;
    band = held + 1;
    if (held <= 0) begin
      model.error($sformatf("%s after the APB reset release started at edge %0d, after the APB side had left reset",
                            what, apb_setup_release_edge));
    end else if (apb_answer_waits != normal_waits + held && apb_answer_waits != normal_waits + band) begin
      model.error($sformatf("%s with its setup edge %0d edges after the APB reset release took %0d wait states, %0d or %0d expected",
                            what, apb_setup_release_edge, apb_answer_waits, normal_waits + held, normal_waits + band));
    end
  endtask

  task automatic test_apb_reset();
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] data;
    bit          slave_error;
    bit          aborted;
    int          waits;
    int unsigned replicas_before;
    bit [255:0]  old_row;
    bit [255:0]  new_row;
    int          slice_members [$];
    int          last_chunk;
    bit [63:0]   got;
    string       outcome;
    string       answer;
    int          normal_waits;
    watchdog_limit = 60000;
    setup_registers(8, 4);
    traffic_setup(8, 4, 350, 8);
    set_enable(1);
    feeding = 1;
    cycles(1000);

    // The reset lands from 2 ns ahead of the setup edge to about 42 ns after it, which walks it
    // through the setup phase, the wait states and the end of the access.
    for (int round = 0; round < 8; round++) begin
      case (round % 4)
        0: begin address = REG_TIMEOUT;     mask = 32'h0000_FFFF; end
        1: begin address = REG_RETRY_LIMIT; mask = 32'h0000_000F; end
        2: begin address = REG_DST_QP;      mask = 32'h00FF_FFFF; end
        default: begin address = REG_GRP_LO; mask = 32'hFFFF_FFFF; end
      endcase
      reg_read(address, old_value);
      normal_waits = apb_answer_waits;
      old_value &= mask;
      case (round % 4)
        0: new_value = (old_value == 8) ? 12 : 8;
        1: new_value = (old_value == 4) ? 6 : 4;
        default: new_value = random.next() & mask;
      endcase
      replicas_before = model.replicas;
      fork
        apb_transfer(1, address, new_value, data, slave_error, waits, aborted);
        begin
          @(posedge apb_psel);
          #(3.0 + 6.3 * round);
          apb_presetn = 1'b0;
        end
      join
      @(negedge apb_pclk);
      apb_paddr = random.next();
      apb_pwdata = random.next();
      repeat (3) @(posedge apb_pclk);
      #(real'(random.range(500, 9000)) / 1000.0);
      apb_presetn = 1'b1;
      reg_read(address, value);
      check_held_access(normal_waits, "the first read");
      value &= mask;
      outcome = (value == new_value) ? "the new" : "the old";
      answer = aborted ? "was cut" : "was answered";
      $display("APB reset in round %0d: the write %s, register %03h holds %s value %h", round, answer, address, outcome,
               value);
      if (value != old_value && value != new_value)
        model.error($sformatf("APB reset during a write left register %03h at %h, neither the old %h nor the new %h",
                              address, value, old_value, new_value));
      if (!aborted && (slave_error || value != new_value))
        model.error($sformatf("write to %03h answered at the first edge of the APB reset (apb_pslverr %b) left %h, not %h",
                              address, slave_error, value, new_value));
      if (address == REG_TIMEOUT) model.timeout_sweeps = value;
      if (address == REG_RETRY_LIMIT) model.retry_limit = value;
      if (model.replicas == replicas_before) model.error("no replica left the engine during the APB reset");
      cycles(300);
    end

    // a row write cut by the APB reset stores the old row or the new one, never a mix
    foreach (active[i]) if (active[i] / 64 == 1) slice_members.push_back(active[i]);
    old_row = '0;
    new_row = '0;
    old_row[slice_members[0]] = 1'b1;
    old_row[slice_members[1]] = 1'b1;
    new_row[slice_members[2]] = 1'b1;
    new_row[slice_members[3]] = 1'b1;
    write_group(30, old_row);
    reg_write(REG_GRP_SEL, (1 << 8) | 30);
    reg_write(REG_GRP_LO, new_row[95:64]);
    reg_expect(REG_GRP_LO, 32'hFFFF_FFFF, new_row[95:64], "GRP_LO");
    normal_waits = apb_answer_waits;
    model.row_begin(30, 1, new_row[127:64]);
    fork
      apb_transfer(1, REG_GRP_HI, new_row[127:96], data, slave_error, waits, aborted);
      begin
        @(posedge apb_penable);
        #(real'(random.range(500, 9000)) / 1000.0);
        apb_presetn = 1'b0;
      end
    join
    repeat (3) @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b1;
    reg_expect(REG_GRP_LO, 32'hFFFF_FFFF, new_row[95:64], "GRP_LO");
    check_held_access(normal_waits, "the first read");
    feeding = 0;
    wait_idle(10000, "traffic old_value the row check");
    post_to(30, 1);
    wait_idle(2000, "post to the row written during the APB reset");
    last_chunk = model.chunk.size() - 1;
    got = model.chunk[last_chunk].sent[127:64];
    outcome = (got == new_row[127:64]) ? "the new members" : "the old members";
    $display("APB reset during a row write: the row holds %s", outcome);
    if (got != old_row[127:64] && got != new_row[127:64])
      model.error($sformatf("row written during the APB reset expands to %h, neither the old %h nor the new %h",
                            got, old_row[127:64], new_row[127:64]));
    if (!aborted && got != new_row[127:64])
      model.error($sformatf("row write answered at the first edge of the APB reset expands to %h, not %h", got,
                            new_row[127:64]));
    model.row_end(30, 1, got);
    row_shadow[30][1] = got;
    group_rows[30][127:64] = got;
    cut_destination_writes(30);
    cut_row_writes(30);
    drain(10000);
    check_counters();
  endtask

  // CONFIGURATION WRITES CUT BY AN APB RESET
  // An APB reset that asserts just before the setup edge still lets the write reach the packet
  // domain (interface specification, Resets) and withdraws the request one apb_pclk cycle later,
  // while traffic makes the write wait there for a free cycle: acks that change nothing for a
  // DST_CTRL write, and the expansions of the running posts for a row write. The write is completed
  // or discarded, and the traffic after it must see exactly the old or exactly the new value.
  localparam int HOLD_STREAM = 60;          // credit-only messages around a DST_CTRL write

  task automatic cut_by_apb_reset(input logic [11:0] address, input logic [31:0] data, input real offset,
                                  output bit aborted);
    logic [31:0] unused;
    bit          slave_error;
    int          waits;
    fork
      apb_transfer(1, address, data, unused, slave_error, waits, aborted);
      begin
        @(posedge apb_psel);
        #(5.0 + offset);
        apb_presetn = 1'b0;
      end
    join
    @(negedge apb_pclk);
    apb_paddr = random.next();
    apb_pwdata = random.next();
    repeat (3) @(posedge apb_pclk);
    #(real'(random.range(500, 9000)) / 1000.0);
    apb_presetn = 1'b1;
    if (!aborted)
      model.error($sformatf("APB write of %08h to %03h was answered before the APB reset placed %0.1f ns from its setup edge",
                            data, address, offset));
  endtask

  task automatic wait_group_done(input int group, input int first, input int count, input string what);
    int done;
    int waited;
    waited = 0;
    forever begin
      done = 0;
      for (int id = first; id < model.chunk.size(); id++)
        if (model.chunk[id].group == group && model.chunk[id].completed) done++;
      if (done >= count || waited >= 2000) break;
      cycles(4);
      waited += 4;
    end
    if (done < count) model.error($sformatf("%s: %0d of %0d chunks of group %0d completed", what, done, count, group));
  endtask

  // The first replica of d shows which configuration the engine holds. When it is the new one,
  // the model is configured again with the chunks already expanded to d kept.
  task automatic resolve_destination(input int d, input int unsigned qp [2], input int unsigned psn [2],
                                     input int credit [2], output int outcome);
    bit          waiting [int];
    int unsigned seen_qp;
    int unsigned seen_psn;
    outcome = -1;
    for (int waited = 0; waited < 2000 && outcome < 0; waited++) begin
      @(negedge pkt_clk);
      if (iss_valid === 1'b1 && iss_desc[120:113] == d) begin
        seen_qp = iss_desc[87:64];
        seen_psn = iss_desc[112:89];
        if (seen_qp == qp[0] && seen_psn == psn[0]) outcome = 0;
        else if (seen_qp == qp[1] && seen_psn == psn[1]) outcome = 1;
        else outcome = 2;
      end
    end
    if (outcome < 0) begin
      model.error($sformatf("destination %0d: no replica after the cut DST_CTRL write", d));
    end else if (outcome == 2) begin
      model.error($sformatf("destination %0d: replica with QP %06h PSN %06h after the cut DST_CTRL write, neither the old configuration (QP %06h PSN %06h) nor the new one (QP %06h PSN %06h)",
                            d, seen_qp, seen_psn, qp[0], psn[0], qp[1], psn[1]));
    end else if (outcome == 1) begin
      waiting = model.destination[d].waiting;
      model.destination[d].waiting.delete();
      model.configure(d, qp[1], psn[1], credit[1], 1, KIND_HEALTHY);
      model.destination[d].waiting = waiting;
      rx[d].restart(psn[1]);
    end
  endtask

  // Group 30 carries both cases, beside the slice 1 members that the row case above left in it.
  // The first access after the release is a read of DST_CTRL in even rounds, and a row write that
  // adds or removes a second member of slice 2 in odd ones. The acks that keep the slice busy are
  // credit-only messages of the old configuration, which change nothing in either. Two posts then
  // bring exactly as many first sends as the credit of the configuration that the first replica
  // shows.
  task automatic cut_destination_writes(input int group);
    int          slice;
    int          d;
    int          member;
    real         placement [$];
    int unsigned qp [2];
    int unsigned psn [2];
    int          credit [2];
    int          outcome;
    int          expected;
    int          first_chunk;
    int unsigned replicas_before;
    bit [63:0]   part;
    bit          aborted;
    bit          slave_error;
    int          waits;
    logic [31:0] data;
    longint      stream_start;
    longint      answered;
    string       held;
    slice = 2;
    // The last placements assert the reset while the packet side still holds the write in its wait.
    placement = '{-4.5, -3.5, -2.5, -1.5, -0.5, 13.5, 14.5, 16.0, 18.0};
    d = free_destination(slice, 8);
    configure_destination(d, 24'h300000, 16, 1, KIND_HEALTHY);
    set_manual(d);
    member = -1;
    foreach (active[i]) if (active[i] / 64 == slice) member = active[i];
    write_group(group, group_rows[group] | single_member(d));
    feeding = 1;
    for (int round = 0; round < placement.size(); round++) begin
      qp[0] = model.destination[d].qp;
      psn[0] = model.destination[d].sent;
      credit[0] = psn_sub(model.destination[d].limit, psn[0]);
      qp[1] = qp[0] ^ 24'h5A5A5A;
      psn[1] = psn_add(psn[0], 24'h100000);
      credit[1] = 1;
      reg_write(REG_DST_QP, qp[1]);
      reg_write(REG_DST_PSN, psn[1]);
      psn_shadow = psn[1];
      part = row_shadow[group][slice];
      part[member % 64] = ~part[member % 64];
      if (round % 2 == 1) begin
        reg_write(REG_GRP_SEL, (slice << 8) | group);
        reg_write(REG_GRP_LO, part[31:0]);
      end

      // The acks start 0 to 4 cycles into an apb_pclk cycle, so the free cycle that the write takes
      // falls at a different point of its wait in each round. A due time of 0 puts them ahead of
      // every ack already in the network.
      @(posedge apb_pclk);
      cycles(round);
      stream_start = cycle;
      repeat (HOLD_STREAM) network.send(ack_message(2'd2, d, psn[0], 16'h0, credit[0]), 0);
      replicas_before = model.replicas;
      cut_by_apb_reset(REG_DST_CTRL, (credit[1] << 8) | 1, placement[round], aborted);
      if (round % 2 == 0) begin
        apb_transfer(0, REG_DST_CTRL, 32'h0, data, slave_error, waits, aborted);
        if (slave_error || aborted || data !== 32'h0)
          model.error($sformatf("first access after the APB reset, a read of DST_CTRL: apb_pslverr %b, aborted %b, data %08h",
                                slave_error, aborted, data));
      end else begin
        model.row_begin(group, slice, part);
        apb_transfer(1, REG_GRP_HI, part[63:32], data, slave_error, waits, aborted);
        if (slave_error || aborted)
          model.error($sformatf("first access after the APB reset, a GRP_HI write: apb_pslverr %b, aborted %b",
                                slave_error, aborted));
        model.row_end(group, slice, part);
        row_shadow[group][slice] = part;
        group_rows[group][member] = part[member % 64];
      end
      answered = cycle;
      if (model.replicas == replicas_before) model.error("no replica left the engine during the APB reset");

      // the configuration that the traffic sees
      first_chunk = model.chunk.size();
      post_to(group, 2);
      resolve_destination(d, qp, psn, credit, outcome);
      held = (outcome == 1) ? "new" : ((outcome == 0) ? "old" : "neither");
      $display("APB reset %0.1f ns from the setup edge of a DST_CTRL write under acks: first access after the release answered %0d cycles after the acks started, the destination holds the %s configuration",
               placement[round], answered - stream_start, held);
      if (outcome == 0 || outcome == 1) begin
        expected = credit[outcome] < 2 ? credit[outcome] : 2;
        wait_sent(d, psn_add(psn[outcome], expected), 500);
        cycles(24);
        if (model.destination[d].sent != psn_add(psn[outcome], expected))
          model.error($sformatf("destination %0d: %0d first sends on the %s configuration with a credit of %0d, expected %0d",
                                d, psn_sub(model.destination[d].sent, psn[outcome]), held, credit[outcome], expected));
        send_now(rx[d].message(random));
        wait_sent(d, psn_add(psn[outcome], 2), 500);
        send_now(rx[d].message(random));
      end
      wait_group_done(group, first_chunk, 2, "posts after the cut DST_CTRL write");
    end
    rx[d].manual = 0;
  endtask

  // Both halves of the slice 1 row change, so a row that kept one old half shows as a mix. The first
  // access after the release is a read of GRP_HI in even rounds, and in odd ones a DST_CTRL write
  // that configures the group's slice 3 member with a new first PSN.
  task automatic cut_row_writes(input int group);
    int          slice;
    int          spare;
    real         placement [$];
    int          low [$];
    int          high [$];
    bit [255:0]  members;
    bit [63:0]   rows [2];
    bit [63:0]   got;
    int          first_chunk;
    int          id;
    int unsigned spare_psn;
    int unsigned replicas_before;
    bit          aborted;
    bit          slave_error;
    int          waits;
    logic [31:0] data;
    string       outcome;
    slice = 1;
    // The last placements assert the reset while the packet side still holds the write in its wait.
    placement = '{-4.0, -1.0, 2.0, 7.0, 13.5, 14.5, 16.0};
    foreach (active[i]) begin
      if (active[i] / 64 != slice) continue;
      if (active[i] % 64 < 32) low.push_back(active[i]);
      else high.push_back(active[i]);
    end
    if (low.size() < 2 || high.size() < 2) begin
      model.error("row writes cut by an APB reset: fewer than two members in a half of slice 1");
      return;
    end
    spare = free_destination(3, 8);
    rows[0] = '0;
    rows[0][low[0] % 64] = 1'b1;
    rows[0][high[0] % 64] = 1'b1;
    members = group_rows[group];
    members[slice * 64 +: 64] = rows[0];
    members[spare] = 1'b1;
    write_group(group, members);
    reg_write(REG_GRP_SEL, (slice << 8) | group);
    for (int round = 0; round < placement.size(); round++) begin
      rows[1] = '0;
      rows[1][low[(round + 1) % 2] % 64] = 1'b1;
      rows[1][high[(round + 1) % 2] % 64] = 1'b1;
      reg_write(REG_GRP_LO, rows[1][31:0]);
      spare_psn = 24'h320000 + 24'h000100 * round;
      if (round % 2 == 1) begin
        reg_write(REG_DST_SEL, spare);
        reg_write(REG_DST_QP, qp_of(spare));
        reg_write(REG_DST_PSN, spare_psn);
        psn_shadow = spare_psn;
      end
      model.row_begin(group, slice, rows[1]);
      replicas_before = model.replicas;
      cut_by_apb_reset(REG_GRP_HI, rows[1][63:32], placement[round], aborted);
      if (round % 2 == 0) begin
        apb_transfer(0, REG_GRP_HI, 32'h0, data, slave_error, waits, aborted);
        if (slave_error || aborted || data !== 32'h0)
          model.error($sformatf("first access after the APB reset, a read of GRP_HI: apb_pslverr %b, aborted %b, data %08h",
                                slave_error, aborted, data));
      end else begin
        apb_transfer(1, REG_DST_CTRL, (16 << 8) | 1, data, slave_error, waits, aborted);
        if (slave_error || aborted)
          model.error($sformatf("first access after the APB reset, a DST_CTRL write: apb_pslverr %b, aborted %b",
                                slave_error, aborted));
        model.configure(spare, qp_of(spare), spare_psn, 16, 1, KIND_HEALTHY);
        rx[spare].restart(spare_psn);
      end
      if (model.replicas == replicas_before) model.error("no replica left the engine during the APB reset");

      // the row that the traffic sees
      first_chunk = model.chunk.size();
      post_to(group, 1);
      wait_group_done(group, first_chunk, 1, "post after the cut row write");
      id = -1;
      for (int i = first_chunk; i < model.chunk.size() && id < 0; i++) if (model.chunk[i].group == group) id = i;
      got = (id < 0) ? rows[0] : model.chunk[id].sent[slice * 64 +: 64];
      outcome = (got == rows[1]) ? "new" : "old";
      $display("APB reset %0.1f ns from the setup edge of a GRP_HI write: the row holds the %s members", placement[round],
               outcome);
      if (got != rows[0] && got != rows[1])
        model.error($sformatf("row written during the APB reset expands to %h, neither the old %h nor the new %h",
                              got, rows[0], rows[1]));
      model.row_end(group, slice, got);
      row_shadow[group][slice] = got;
      group_rows[group][slice * 64 +: 64] = got;
      rows[0] = got;
    end
  endtask

  // BACKPRESSURE
  // A retransmission waits in its slice's replica queue behind a full issue queue while its chunk is
  // acknowledged late, and new posts then cycle through the free slots. It must still carry its own
  // chunk's tx_word. The filler traffic comes from other slices, so the retransmission finds room
  // in its own queue.
  task automatic queued_retransmission(input int d, input int group, input int filler);
    int unsigned head;
    int          resent;
    head = model.destination[d].sent;
    resent = model.destination[d].retransmits;
    rx[d].drop_psn.push_back(head);
    post_to(group, 2);
    wait_sent(d, psn_add(head, 2), 400);
    cycles(10);
    issue_mode = READY_LOW;
    post_to(filler, 2);
    cycles(40);
    send_now(rx[d].message(random));
    cycles(40);
    void'(rx[d].take(head, 1'b0, 1'b0, cycle));
    send_now(rx[d].message(random));
    cycles(40);
    post_to(EMPTY_GROUP, 48);
    cycles(300);
    issue_mode = READY_HIGH;
    wait_idle(3000, "retransmission queued behind the stalled issue port");
    if (model.destination[d].retransmits != resent + 1)
      model.error($sformatf("destination %0d: the retransmission queued behind the stalled issue port was not issued, so the case was not reached", d));
  endtask

  task automatic test_backpressure();
    int          queued [$];
    int          chains [$];
    bit [255:0]  filler;
    int unsigned posts_before;
    watchdog_limit = 90000;
    setup_registers(8, 4);
    traffic_setup(16, 6, 300, 16);
    foreach (rx[d]) begin
      rx[d].ack_every = 1 + d % 4;
      rx[d].delay_low = 4;
      rx[d].delay_high = 80;
    end
    write_group(EMPTY_GROUP, '0);
    set_enable(1);
    feeding = 1;

    // random ready on both output ports
    issue_mode = READY_RANDOM;
    issue_permille = 500;
    completion_mode = READY_RANDOM;
    completion_permille = 600;
    cycles(4000);
    issue_mode = READY_BURSTS;
    issue_permille = 450;
    completion_mode = READY_BURSTS;
    cycles(4000);

    // completions held back while posts continue
    issue_mode = READY_HIGH;
    completion_mode = READY_LOW;
    cycles(2000);
    posts_before = model.posts;
    cycles(1000);
    $display("backpressure: %0d posts accepted in the last 1000 cycles with cmpl_ready low", model.posts - posts_before);
    completion_mode = READY_HIGH;
    cycles(1000);
    drain(20000);

    // retransmission queued behind a stalled issue port
    for (int k = 0; k < 4; k++) begin
      queued.push_back(destination_of(k, 20));
      configure_destination(queued[k], 24'hFFFFFE, 16, 1, KIND_HEALTHY);
      set_manual(queued[k]);
      write_group(40 + k, single_member(queued[k]));
      filler = '0;
      filler[destination_of((k + 1) % 4, 1)] = 1'b1;
      filler[destination_of((k + 2) % 4, 2)] = 1'b1;
      write_group(44 + k, filler);
    end
    foreach (queued[k]) queued_retransmission(queued[k], 40 + k, 44 + k);
    slot_order();
    for (int g = 0; g < 8; g++) chains.push_back(48 + g);
    for (int k = 0; k < 4; k++) chains.push_back(40 + k);
    held_gaps(chains);
    drain(4000);
    check_counters();
    retire_maps_after_reset();
    check_counters();
  endtask

  // SLOT ORDER
  // Sixteen destinations, four in every slice, form eight groups of two, and every destination is
  // in one group. The groups differ in their number of slice 0 members. Posts from an idle engine
  // fill 96 slots in turn over the groups. Each round then acknowledges the oldest chunks of some
  // groups and posts as many again, which must take the freed slots lowest first. A partial round
  // frees single slots of a block while the blocks above stay full. In the second round the
  // completions are held back until every acknowledged chunk has finished. A last fill from idle
  // takes all 128 slots, with slice 0 members in the middle of every eight posts and none at the
  // ends, so neighbouring slots carry different member counts.
  task automatic slot_order();
    int          pairs [8][2] = '{'{0, 4}, '{1, 2}, '{5, 8}, '{3, 12}, '{6, 7}, '{9, 10}, '{11, 13}, '{14, 15}};
    int          fill_order [8] = '{2, 4, 5, 0, 3, 1, 6, 7};
    bit [7:0]    masks [4] = '{8'b1010_0000, 8'b0101_1010, 8'b0010_0011, 8'b1001_0110};
    int          depths [4] = '{9, 16, 6, 16};
    int          dests [16];
    int unsigned first [16];
    int          posted [16];
    int          acked [16];
    int          freeing [8];
    bit [255:0]  members;
    int          open_before;
    int          freed;
    int          waited;
    longint      released_at;
    int          order [$];
    int          d;
    for (int i = 0; i < 16; i++) begin
      dests[i] = destination_of(i / 4, 28 + i % 4);
      configure_destination(dests[i], 24'hFFFFF9 + i, 16, 1, KIND_HEALTHY);
      set_manual(dests[i]);
      posted[i] = 0;
      acked[i] = 0;
    end
    foreach (pairs[g]) begin
      members = '0;
      members[dests[pairs[g][0]]] = 1'b1;
      members[dests[pairs[g][1]]] = 1'b1;
      write_group(48 + g, members);
    end
    wait_idle(3000, "slot order start");
    foreach (dests[i]) first[i] = model.destination[dests[i]].sent;
    model.slot_watch = 1;
    model.slot_events.delete();

    // fill 96 slots
    for (int k = 0; k < 96; k++) post_to(48 + fill_order[k % 8], 1);
    foreach (posted[i]) posted[i] += 12;
    foreach (dests[i]) wait_sent(dests[i], psn_add(first[i], posted[i]), 3000);

    foreach (masks[r]) begin
      open_before = model.open_chunks();
      freed = 0;
      foreach (pairs[g]) begin
        d = pairs[g][0];
        freeing[g] = masks[r][g] ? ((depths[r] < posted[d] - acked[d]) ? depths[r] : posted[d] - acked[d]) : 0;
        freed += freeing[g];
      end
      if (r == 1) completion_mode = READY_LOW;
      foreach (pairs[g]) begin
        foreach (pairs[g][m]) begin
          d = pairs[g][m];
          if (freeing[g] == 0) continue;
          acked[d] += freeing[g];
          manual_ack(2'd0, dests[d], psn_add(first[d], acked[d]), 16'h0, 16, random.range(0, 240));
        end
      end
      if (r == 1) begin
        cycles(600);
        released_at = cycle;
        completion_mode = READY_HIGH;
      end
      waited = 0;
      while (model.open_chunks() > open_before - freed && waited < 2000) begin
        cycles(1);
        waited++;
      end
      if (model.open_chunks() != open_before - freed)
        model.error($sformatf("slot order round %0d: %0d chunks open, %0d expected", r, model.open_chunks(),
                              open_before - freed));
      if (r == 1) begin
        foreach (model.slot_events[e])
          if (model.slot_events[e].done && model.slot_events[e].at >= released_at)
            order.push_back(model.slot_events[e].id);
        check_completion_order(order, released_at, "slot order");
      end

      // post as many again
      cycles(40);
      for (int k = 0; k < 16; k++) begin
        foreach (pairs[g]) if (k < freeing[g]) post_to(48 + g, 1);
      end
      foreach (pairs[g]) begin
        foreach (pairs[g][m]) posted[pairs[g][m]] += freeing[g];
      end
      foreach (dests[i]) wait_sent(dests[i], psn_add(first[i], posted[i]), 3000);
    end

    foreach (dests[i]) manual_ack(2'd0, dests[i], psn_add(first[i], posted[i]), 16'h0, 16, i);
    wait_idle(3000, "slot order");

    // fill all 128 slots, walk them and drain
    for (int k = 0; k < 128; k++) post_to(48 + fill_order[k % 8], 1);
    foreach (posted[i]) posted[i] += 16;
    foreach (dests[i]) wait_sent(dests[i], psn_add(first[i], posted[i]), 4000);
    slot_walk(pairs, dests, posted);
    foreach (dests[i]) wait_sent(dests[i], psn_add(first[i], posted[i]), 3000);
    foreach (dests[i]) manual_ack(2'd0, dests[i], psn_add(first[i], posted[i]), 16'h0, 16, i);
    wait_idle(3000, "slot order, second fill");

    slot_return(pairs, dests, first, posted);
    model.slot_watch = 0;
    model.check_slot_order();
    foreach (model.slot_return_seen[distance])
      $display("slot return: %0d decisive picks with the completion %0d edges after the post",
               model.slot_return_seen[distance], distance);
    for (longint distance = SLOT_RETURN_LEAD; distance <= SLOT_RETURN_LEAD + 1; distance++)
      if (!model.slot_return_seen.exists(distance))
        model.error($sformatf("slot return: no decisive pick with the completion %0d edges after the post, so the bound was not reached",
                              distance));
  endtask

  // SLOT WALK
  // With every slot taken, the chunks are freed by rising slot, their two acks 24 cycles apart, and a
  // post follows each completion. That post must take the slot just returned (interface
  // specification, Replication, slot return).
  task automatic slot_walk(input int pairs [8][2], input int dests [16], ref int posted [16]);
    int          at_slot [128];
    int          id;
    int          g;
    int          d;
    int          open_before;
    int          waited;
    int unsigned psn;
    bit          found;
    foreach (at_slot[s]) at_slot[s] = -1;
    foreach (model.open[c]) if (model.chunk[c].slot >= 0) at_slot[model.chunk[c].slot] = c;
    for (int s = 0; s < 128; s++) begin
      id = at_slot[s];
      if (id < 0 || model.chunk[id].completed) continue;
      g = model.chunk[id].group - 48;
      open_before = model.open_chunks();
      foreach (pairs[g][m]) begin
        d = pairs[g][m];
        found = 0;
        foreach (model.destination[dests[d]].chunk_at[q]) begin
          if (model.destination[dests[d]].chunk_at[q] == id) begin
            psn = q;
            found = 1;
          end
        end
        if (found && model.destination[dests[d]].outstanding(psn))
          manual_ack(2'd0, dests[d], psn_add(psn, 1), 16'h0, 16, 24 * m);
      end
      waited = 0;
      while (model.open_chunks() >= open_before && waited < 400) begin
        cycles(1);
        waited++;
      end
      if (model.open_chunks() >= open_before)
        model.error($sformatf("slot walk: the chunk in slot %0d did not complete after its acks", s));
      post_to(48 + g, 1);
      foreach (pairs[g][m]) begin
        d = pairs[g][m];
        posted[d]++;
      end
      cycles(2);
      waited = 0;
      while ((post_queue.size() != 0 || post_valid) && waited < 400) begin
        cycles(1);
        waited++;
      end
    end
  endtask

  // SLOT RETURN
  // Chunk B holds the lowest free slot, and its completion is accepted a set number of edges after
  // post K. The post after K must take B's slot up to SLOT_RETURN_LEAD edges, and the next free slot
  // one edge later (interface specification, Replication, slot return).
  task automatic slot_return(input int pairs [8][2], input int dests [16], input int unsigned first [16],
                             ref int posted [16]);
    int     distances [7] = '{-1, 4, 3, 5, 2, 4, 3};
    int     groups [4];
    int     b_chunk;
    int     k_chunk;
    longint acked_at;
    longint latency;
    int     d;
    latency = 0;
    foreach (distances[t]) begin
      foreach (groups[g]) groups[g] = (t + g) % 8;
      for (int g = 0; g < 2; g++) begin
        post_to(48 + groups[g], 1);
        foreach (pairs[groups[g]][m]) begin
          d = pairs[groups[g]][m];
          posted[d]++;
          wait_sent(dests[d], psn_add(first[d], posted[d]), 400);
        end
      end
      b_chunk = model.chunk.size() - 1;
      cycles(16);
      acked_at = cycle;
      foreach (pairs[groups[1]][m]) begin
        d = pairs[groups[1]][m];
        manual_ack(2'd0, dests[d], psn_add(first[d], posted[d]), 16'h0, 16, 0);
      end
      if (distances[t] < 0) begin
        // ack to completion latency
        while (!model.chunk[b_chunk].completed && cycle < acked_at + 400) cycles(1);
        latency = model.chunk[b_chunk].completed_at - acked_at;
        $display("slot return: B completes %0d cycles after its first ack is queued", latency);
        cycles(4);
      end else begin
        // queued at cycle n, accepted at edge n + 2
        cycles(int'(latency) - distances[t] - 2);
      end
      post_to(48 + groups[2], 1);
      k_chunk = model.chunk.size();
      foreach (pairs[groups[2]][m]) begin
        d = pairs[groups[2]][m];
        posted[d]++;
        wait_sent(dests[d], psn_add(first[d], posted[d]), 400);
      end
      if (distances[t] >= 0)
        $display("slot return: trial %0d, B (slot %0d) completed %0d edges after K was accepted", t,
                 model.chunk[b_chunk].slot, model.chunk[b_chunk].completed_at - model.chunk[k_chunk].post_time);
      post_to(48 + groups[3], 1);
      foreach (pairs[groups[3]][m]) begin
        d = pairs[groups[3]][m];
        posted[d]++;
        wait_sent(dests[d], psn_add(first[d], posted[d]), 400);
      end
      foreach (dests[i]) manual_ack(2'd0, dests[i], psn_add(first[i], posted[i]), 16'h0, 16, i);
      wait_idle(2000, "slot return");
    end
  endtask

  // RETIRE MAPS AFTER A PACKET RESET
  // A packet reset clears every chunk and slot (interface specification, Resets), and a chunk
  // completes only once every counted member has acknowledged it (Replication). Each of four packet
  // resets is followed by a fill of all 128 slots from the idle engine with chunks of one member, so
  // every slot is used for the first time since the reset by a chunk that only slice k acknowledges
  // in round k. Eight destinations of that slice hold sixteen chunks each and acknowledge them after
  // the fill.
  task automatic retire_maps_after_reset();
    int unsigned covered [128];
    int          first;
    int          d;
    int          slot;
    string       missing;
    foreach (covered[s]) covered[s] = 0;
    for (int k = 0; k < 4; k++) begin
      assert_packet_reset();
      cycles(20);
      release_packet_reset();
      cycles(ACK_READY_RISE + 2);

      // QP, first PSN and GRP_LO keep their reset value of 0, so each destination and row takes two
      // writes. No destination of the other slices is configured, so their rows need no write.
      for (int j = 0; j < 8; j++) begin
        d = k * 64 + 32 + j;
        reg_write(REG_DST_SEL, d);
        reg_write(REG_DST_CTRL, (16 << 8) | 1);
        model.configure(d, 0, 0, 16, 1, KIND_HEALTHY);
        rx[d].restart(0);
        set_manual(d);
        reg_write(REG_GRP_SEL, (k << 8) | (RETIRE_GROUP + j));
        model.row_begin(RETIRE_GROUP + j, k, 64'd1 << (32 + j));
        reg_write(REG_GRP_HI, 32'd1 << j);
        model.row_end(RETIRE_GROUP + j, k, 64'd1 << (32 + j));
        row_shadow[RETIRE_GROUP + j][k] = 64'd1 << (32 + j);
        row_valid[RETIRE_GROUP + j][k] = 1;
        group_rows[RETIRE_GROUP + j] = single_member(d);
      end
      set_enable(1);
      first = model.chunk.size();
      for (int n = 0; n < 128; n++) post_to(RETIRE_GROUP + n % 8, 1);
      for (int j = 0; j < 8; j++) wait_sent(k * 64 + 32 + j, 16, 2000);
      for (int id = first; id < first + 128 && id < model.chunk.size(); id++) begin
        slot = model.chunk[id].slot;
        if (slot >= 0) covered[slot] |= 1 << k;
      end
      for (int j = 0; j < 8; j++) manual_ack(2'd0, k * 64 + 32 + j, 16, 16'h0, 16, 3 * j);
      wait_idle(2000, $sformatf("retire maps, round %0d", k));
    end
    missing = "";
    foreach (covered[s]) if (covered[s] != 4'hF) missing = {missing, $sformatf(" %0d", s)};
    if (missing != "")
      model.error($sformatf("retire maps after a packet reset: slots not taken after every reset by a chunk of each slice:%s", missing));
  endtask

  // HELD GAPS
  // Each round holds cmpl_ready low while six chunks in one block finish and are picked, and then
  // lets six more finish far apart. After the release these must follow the rotating pick from the
  // last held slot (interface specification, Replication, completion order), across gaps that pass
  // slot 64 and the wrap from 127 to 0. Cumulative acks finish a group's chunks by rising slot, so
  // the fill from idle gives each slot to a group whose lower slots all finish in earlier phases.
  // Slots in no round finish before the first round or after the last.
  task automatic held_gaps(input int groups [$]);
    int          held_first [5] = '{16, 40, 56, 104, 24};
    int          released [5][6] = '{'{78, 90, 101, 127, 2, 9}, '{70, 85, 110, 0, 3, 30},
                                     '{64, 79, 126, 7, 33, 55}, '{123, 4, 12, 50, 66, 99},
                                     '{87, 95, 120, 1, 10, 22}};
    int          phase [128];
    int          chain_of [128];
    int          index [128];
    int          tail [$];
    int          size [$];
    int unsigned start [int];
    int          last_phase;
    int          best;
    int          highest;
    int          first_chunk;
    int          open_before;
    int          finishing;
    int          waited;
    int          slot;
    longint      released_at;
    int          order [$];

    // phases: 0 before the rounds, 2r + 1 the held block of round r, 2r + 2 the slots released after it
    last_phase = 2 * $size(held_first) + 1;
    foreach (phase[s]) phase[s] = -1;
    foreach (held_first[r]) begin
      for (int k = 0; k < HELD_PICKS; k++) phase[held_first[r] + k] = 2 * r + 1;
      foreach (released[r][k]) phase[released[r][k]] = 2 * r + 2;
    end

    // chains of rising slot and phase
    wait_idle(3000, "held gaps start");
    foreach (groups[c]) begin
      tail.push_back(0);
      size.push_back(0);
      for (int d = 0; d < 256; d++) if (group_rows[groups[c]][d]) start[d] = model.destination[d].sent;
    end
    for (int s = 0; s < 128; s++) begin
      if (phase[s] < 0) begin
        phase[s] = last_phase;
        foreach (tail[c]) if (tail[c] == 0 && size[c] < 16) phase[s] = 0;
      end
      best = -1;
      foreach (tail[c])
        if (tail[c] <= phase[s] && size[c] < 16 &&
            (best < 0 || tail[c] > tail[best] || (tail[c] == tail[best] && size[c] < size[best])))
          best = c;
      if (best < 0) begin
        model.error($sformatf("held gaps: no group can take slot %0d in phase %0d", s, phase[s]));
        return;
      end
      chain_of[s] = best;
      index[s] = size[best];
      tail[best] = phase[s];
      size[best]++;
    end

    // fill all 128 slots
    // The pick for the next post was made while the last slots were still taken, so a post of no
    // member takes that slot first. The next pick from the idle engine is then slot 0.
    post_to(EMPTY_GROUP, 1);
    wait_idle(1000, "held gaps, post of no member");
    model.slot_watch = 1;
    model.slot_events.delete();
    first_chunk = model.chunk.size();
    for (int s = 0; s < 128; s++) post_to(groups[chain_of[s]], 1);
    foreach (groups[c])
      for (int d = 0; d < 256; d++) if (group_rows[groups[c]][d]) wait_sent(d, psn_add(start[d], size[c]), 3000);
    for (int s = 0; s < 128; s++) begin
      if (model.chunk[first_chunk + s].slot != s) begin
        model.error($sformatf("held gaps: post %0d of the fill from idle took slot %0d, so the rounds were not reached",
                              s, model.chunk[first_chunk + s].slot));
        break;
      end
    end

    // rounds
    for (int p = 0; p <= last_phase; p++) begin
      open_before = model.open_chunks();
      finishing = 0;
      foreach (phase[s]) if (phase[s] == p) finishing++;
      if (p % 2 == 1 && p < last_phase) completion_mode = READY_LOW;
      foreach (groups[c]) begin
        highest = -1;
        foreach (phase[s]) if (chain_of[s] == c && phase[s] == p) highest = s;
        if (highest < 0) continue;
        for (int d = 0; d < 256; d++)
          if (group_rows[groups[c]][d])
            manual_ack(2'd0, d, psn_add(start[d], index[highest] + 1), 16'h0, 16, random.range(0, 16));
      end
      if (p % 2 == 1 && p < last_phase) begin
        cycles(100);
        continue;
      end
      if (p != 0 && p < last_phase) begin
        cycles(150);
        released_at = cycle;
        completion_mode = READY_HIGH;
        finishing += HELD_PICKS;
      end
      waited = 0;
      while (model.open_chunks() > open_before - finishing && waited < 1000) begin
        cycles(1);
        waited++;
      end
      if (model.open_chunks() != open_before - finishing)
        model.error($sformatf("held gaps, phase %0d: %0d chunks open, %0d expected", p, model.open_chunks(),
                              open_before - finishing));
      if (p == 0 || p == last_phase) continue;

      // six held, then the rotating pick
      order.delete();
      foreach (model.slot_events[e])
        if (model.slot_events[e].done && model.slot_events[e].at >= released_at)
          order.push_back(model.slot_events[e].id);
      for (int k = 0; k < HELD_PICKS && k < order.size(); k++) begin
        slot = model.chunk[order[k]].slot;
        if (phase[slot] != p - 1)
          model.error($sformatf("held gaps, round %0d: completion %0d after the release is slot %0d, outside the held slots %0d to %0d, so the case was not reached",
                                p / 2 - 1, k + 1, slot, held_first[p / 2 - 1], held_first[p / 2 - 1] + HELD_PICKS - 1));
      end
      check_completion_order(order, released_at, $sformatf("held gaps, round %0d", p / 2 - 1));
    end

    wait_idle(3000, "held gaps");
    model.slot_watch = 0;
    model.check_slot_order();
  endtask

  // The first HELD_PICKS completions were picked while cmpl_ready was low. The rest must follow the
  // pick from the slot of the last of them, rising above it and then rising from slot 0. A chunk
  // whose last ack came less than ACK_LAG cycles before the release may still have been finishing,
  // so it is left out.
  function automatic void check_completion_order(int order [$], longint released_at, string what);
    bit    waiting [int];
    int    seen [$];
    int    expected [$];
    int    last;
    int    slot;
    string text;
    text = "";
    foreach (order[i]) text = {text, $sformatf(" %0d", model.chunk[order[i]].slot)};
    $display("%s: completions after the release, by slot:%s", what, text);
    if (order.size() <= HELD_PICKS) begin
      model.error($sformatf("%s: %0d completions after the release, more than %0d expected", what, order.size(),
                            HELD_PICKS));
      return;
    end

    // rotating order from the last held pick
    last = model.chunk[order[HELD_PICKS - 1]].slot;
    for (int i = HELD_PICKS; i < order.size(); i++) begin
      if (model.chunk[order[i]].last_ack + ACK_LAG > released_at) continue;
      seen.push_back(model.chunk[order[i]].slot);
      waiting[model.chunk[order[i]].slot] = 1;
    end
    for (int k = 1; k <= 128; k++) begin
      slot = (last + k) % 128;
      if (waiting.exists(slot)) expected.push_back(slot);
    end
    foreach (seen[i]) begin
      if (seen[i] != expected[i]) begin
        model.error($sformatf("%s: completion %0d after the held ones is slot %0d, slot %0d expected in the pick order from slot %0d",
                              what, i + 1, seen[i], expected[i], last));
        break;
      end
    end
  endfunction

  // SUSTAINED POSTING
  // Posts wait at the port in every cycle and a completion is taken on one cycle in ten, so every
  // slot stays taken and the lowest free slots are posted again as soon as they return. A pick that
  // always started from the lowest finished slot would leave a chunk in a higher slot behind for
  // as long as the posts go on, which the model reports against OVERTAKE_LIMIT, counted from the
  // edge by which the chunk is surely finished.
  task automatic test_sustained_posting();
    apb_access_t accesses [$];
    apb_answer_t answers [$];
    bit [63:0]   part;
    int          member [8];
    int          d;
    watchdog_limit = cycle + 20000;

    // QP, first PSN and GRP_LO keep their reset value of 0, so a destination or a row takes two writes
    active.delete();
    for (int slice = 0; slice < 4; slice++) begin
      for (int i = 0; i < 6; i++) begin
        d = slice * 64 + 32 + 2 * i;
        accesses.push_back('{1'b1, REG_DST_SEL, 32'(d)});
        accesses.push_back('{1'b1, REG_DST_CTRL, (16 << 8) | 1});
        active.push_back(d);
      end
    end
    feed_groups.delete();
    for (int g = 0; g < 8; g++) begin
      member[g] = (g % 4) * 64 + 32 + 6 * (g / 4);
      for (int slice = 0; slice < 4; slice++) begin
        accesses.push_back('{1'b1, REG_GRP_SEL, (slice << 8) | (SUSTAINED_GROUP + g)});
        accesses.push_back('{1'b1, REG_GRP_HI, (slice == g % 4) ? 32'd1 << (member[g] % 32) : 32'd0});
      end
      feed_groups.push_back(SUSTAINED_GROUP + g);
    end
    apb_back_to_back(accesses, answers);
    foreach (answers[i])
      if (answers[i].error || answers[i].aborted)
        model.error($sformatf("sustained posting: configuration write of %08h to %03h ended with an error",
                              accesses[i].data, accesses[i].address));
    foreach (active[i]) begin
      model.configure(active[i], 0, 0, 16, 1, KIND_HEALTHY);
      rx[active[i]].restart(0);
    end
    for (int g = 0; g < 8; g++) begin
      for (int slice = 0; slice < 4; slice++) begin
        part = (slice == g % 4) ? 64'd1 << (member[g] % 64) : 64'd0;
        model.row_begin(SUSTAINED_GROUP + g, slice, part);
        model.row_end(SUSTAINED_GROUP + g, slice, part);
        row_shadow[SUSTAINED_GROUP + g][slice] = part;
        row_valid[SUSTAINED_GROUP + g][slice] = 1;
      end
      group_rows[SUSTAINED_GROUP + g] = single_member(member[g]);
    end

    set_receivers(1, 0, 1, 4, 0, 0);
    set_enable(1);
    completion_mode = READY_RANDOM;
    completion_permille = 100;
    feeding = 1;
    cycles(SUSTAINED_CYCLES);
    drain(10000);
    check_counters();
    $display("sustained posting: %0d completions, at most %0d accepted after a chunk was finished and before its own",
             model.completions, model.most_overtaken);
  endtask

  // COMPLETION STALL
  // Two chunks X1 and X2 of one destination of slice 0 leave, and iss_ready goes low behind six
  // first sends of a destination of slice 1. A SACK makes X1's PSN a hole, so its retransmission
  // waits behind them, and an ACK then acknowledges both chunks. While the port stays low, posts of
  // a group without members complete one after another. Slice 0 counts X1's entry only once its
  // retransmission has passed the TX store read, and X2's entry after it, so X2 is finished only
  // after iss_ready rises, hundreds of completions after its ack. The bound of the completion order
  // rule counts from that finish.
  task automatic test_completion_stall();
    int          d0;
    int          d1;
    int unsigned p;
    int          x1;
    chunk_record c;
    watchdog_limit = cycle + 30000;
    setup_registers(64, 4);
    active.delete();
    d0 = destination_of(0, 0);
    d1 = destination_of(1, 0);
    configure_destination(d0, 24'h000100, 16, 1, KIND_HEALTHY);
    configure_destination(d1, 24'h000300, 16, 1, KIND_HEALTHY);
    active.push_back(d0);
    active.push_back(d1);
    set_receivers(1, 0, 1, 4, 0, 0);
    set_manual(d0);
    write_group(STALL_GROUP, single_member(d0));
    write_group(STALL_GROUP + 1, single_member(d1));
    write_group(EMPTY_GROUP, '0);
    set_enable(1);
    p = model.destination[d0].sent;
    x1 = model.chunk.size();
    post_to(STALL_GROUP, 2);
    wait_sent(d0, psn_add(p, 2), 400);
    cycles(10);
    issue_mode = READY_LOW;
    post_to(STALL_GROUP + 1, 6);
    cycles(60);
    manual_ack(2'd1, d0, p, 16'h0001, 16, 0);
    cycles(60);
    manual_ack(2'd0, d0, psn_add(p, 2), 16'h0000, 16, 0);
    cycles(20);
    feed_groups.delete();
    feed_groups.push_back(EMPTY_GROUP);
    feeding = 1;
    cycles(STALL_CYCLES);
    issue_mode = READY_HIGH;
    cycles(400);
    drain(10000);
    check_counters();
    if (model.destination[d0].retransmits != 1)
      model.error($sformatf("completion stall: destination %0d was retransmitted %0d times, once expected, so the case was not reached",
                            d0, model.destination[d0].retransmits));
    for (int i = 0; i < 2; i++) begin
      c = model.chunk[x1 + i];
      $display("completion stall: chunk X%0d acknowledged at cycle %0d, counted by cycle %0d, completed at cycle %0d, %0d completions accepted after its ack, %0d after it was surely finished",
               i + 1, c.last_ack, c.counted_at, c.completed_at, c.completions_before - c.completions_at_ack,
               c.bounded ? c.completions_before - c.completions_at_finish : 0);
    end
    c = model.chunk[x1 + 1];
    if (!c.completed || c.completions_before - c.completions_at_ack <= 144)
      model.error($sformatf("completion stall: X2 completed after %0d completions since its ack, more than 144 expected, so the case was not reached",
                            c.completions_before - c.completions_at_ack));
  endtask

  // LOSS AND FAILURE
  task automatic measure_capacity(output int accepted);
    int unsigned posts_before;
    completion_mode = READY_LOW;
    posts_before = model.posts;
    post_to(EMPTY_GROUP, 200);
    cycles(1500);
    accepted = model.posts - posts_before;
    completion_mode = READY_HIGH;
    wait_idle(4000, "capacity measurement");
    $display("capacity: %0d posts accepted while completions are held back", accepted);
  endtask

  task automatic tail_losses(input int d, input int group, input int bursts);
    int unsigned head;
    longint      sent_at;
    longint      allowed;
    int          waited;
    allowed = model.timer_length() + SWEEP + 200;
    repeat (bursts) begin
      head = model.destination[d].sent;
      rx[d].drop_psn.push_back(psn_add(head, 2));
      post_to(group, 3);
      wait_sent(d, psn_add(head, 3), 10000);
      sent_at = model.destination[d].last_first_send;
      waited = 0;
      while (rx[d].expected != psn_add(head, 3) && waited < 4 * allowed) begin
        cycles(8);
        waited += 8;
      end
      $display("tail loss at destination %0d recovered after %0d cycles", d, cycle - sent_at);
      if (cycle - sent_at > allowed)
        model.error($sformatf("tail loss at destination %0d took %0d cycles to recover, more than %0d", d,
                              cycle - sent_at, allowed));
      cycles(300);
    end
  endtask

  // Every receiver stops granting buffers and its credit update is lost. The kept ones repeat it
  // and must recover, the lost ones stay quiet and must fail once their retries run out. There is
  // one of each in every slice. The spent ones used up their credit with nothing left to send, so
  // their timeouts count no retry and they must never fail.
  task automatic credit_update_loss(input int kept [4], input int lost [4], input int spent [4]);
    int unsigned kept_head [4];
    int unsigned lost_head [4];
    longint      quiet_since [4];
    longint      limit;
    int          waited;
    int          failed;
    foreach (kept[s]) begin
      kept_head[s] = model.destination[kept[s]].sent;
      lost_head[s] = model.destination[lost[s]].sent;
      post_to(24 + s, 4);
      rx[spent[s]].credit = 0;
    end
    post_to(21, 4);
    post_to(28, 4);
    wait_heads(kept, kept_head, 4, 3000);
    wait_heads(lost, lost_head, 4, 3000);
    foreach (kept[s]) begin
      rx[kept[s]].credit = 0;
      rx[lost[s]].credit = 0;
      model.set_kind(lost[s], KIND_FAILING);
      post_to(24 + s, 24);
    end
    post_to(21, 24);
    wait_heads(kept, kept_head, 20, 3000);
    wait_heads(lost, lost_head, 20, 3000);
    cycles(100);
    foreach (kept[s]) begin
      quiet_since[s] = model.destination[lost[s]].last_activity;
      rx[kept[s]].credit = 16;
      rx[kept[s]].repeat_period = 500;
      rx[kept[s]].repeat_due = cycle + 500 + 37 * s;
      repeating[kept[s]] = 1;
    end
    $display("credit updates lost at cycle %0d", cycle);
    waited = 0;
    limit = longint'(model.retry_limit + 2) * (model.timeout_sweeps + 1) * SWEEP;
    do begin
      cycles(16);
      waited += 16;
      failed = 0;
      foreach (lost[s]) if (model.first_failure.exists(24 + s)) failed++;
    end while (failed != 4 && waited < limit);
    foreach (lost[s]) begin
      if (!model.first_failure.exists(24 + s)) begin
        model.error($sformatf("destination %0d without credit did not fail within %0d cycles", lost[s], limit));
      end else begin
        $display("destination %0d failed %0d cycles after its timer was last re-armed", lost[s],
                 model.first_failure[24 + s] - quiet_since[s]);
        if (model.first_failure[24 + s] - quiet_since[s] < longint'(model.retry_limit) * model.timer_length())
          model.error($sformatf("destination %0d failed %0d cycles after its timer was last re-armed, before %0d timeouts",
                                lost[s], model.first_failure[24 + s] - quiet_since[s], model.retry_limit));
      end
    end
    waited = 0;
    while (model.destination[kept[0]].waiting.size() + model.destination[kept[1]].waiting.size() +
           model.destination[kept[2]].waiting.size() + model.destination[kept[3]].waiting.size() != 0 && waited < 8000) begin
      cycles(16);
      waited += 16;
    end
    foreach (kept[s]) begin
      rx[kept[s]].repeat_period = 0;
      repeating.delete(kept[s]);
    end
    wait_idle(4000, "credit update loss");
    foreach (spent[s]) begin
      rx[spent[s]].credit = 16;
      send_now(rx[spent[s]].credit_message(random));
    end
    cycles(40);
    post_to(28, 2);
    wait_idle(2000, "posts after a long wait without credit");
  endtask

  task automatic wait_heads(input int dests [4], input int unsigned first [4], input int count, input int limit);
    int waited;
    int behind;
    waited = 0;
    do begin
      behind = 0;
      foreach (dests[s]) if (model.destination[dests[s]].head != psn_add(first[s], count)) behind++;
      if (behind != 0) begin
        cycles(8);
        waited += 8;
      end
    end while (behind != 0 && waited < limit);
    foreach (dests[s])
      if (model.destination[dests[s]].head != psn_add(first[s], count))
        model.error($sformatf("credit-limited destination %0d acknowledged up to %06h, expected %06h",
                              dests[s], model.destination[dests[s]].head, psn_add(first[s], count)));
  endtask

  // Every built destination gets a full ring, and one advancing ack per round of 300 cycles at a
  // timer length of 512 cycles, so only the acks keep its timer from expiring. The acks of a round
  // are spread by global index, so the slices see different local indices at any time. Each
  // quarter of a slice then stays silent for four rounds with three entries outstanding while the
  // other quarters go on, and must time out then. Few entries wait at once, so the retransmissions
  // leave without queueing behind each other.
  task automatic paced_acks(input int group);
    int          dests [$];
    int unsigned first [$];
    int          offset [$];
    int          quarter [$];
    bit [255:0]  members;
    int          d;
    int          count;
    members = '0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int i = 0; i < DESTS_PER_SLICE; i++) begin
        d = destination_of(slice, i);
        configure_destination(d, 24'hFFFFF8, 16, 1, KIND_HEALTHY);
        set_manual(d);
        dests.push_back(d);
        quarter.push_back(i % 4);
        offset.push_back((d * 97) % 241);
        members[d] = 1'b1;
      end
    end
    write_group(group, members);
    foreach (dests[i]) first.push_back(model.destination[dests[i]].sent);
    post_to(group, 16);
    foreach (dests[i]) wait_sent(dests[i], psn_add(first[i], 16), 8000);

    for (int round = 1; round <= 20; round++) begin
      foreach (dests[i]) begin
        count = paced_count(round, quarter[i]);
        if (count != 0) manual_ack(2'd0, dests[i], psn_add(first[i], count), 16'h0, 16, offset[i]);
      end
      cycles(300);
    end
    wait_idle(3000, "paced acks");
    foreach (dests[i])
      if (model.destination[dests[i]].retransmits == 0)
        model.error($sformatf("destination %0d did not time out in four silent rounds", dests[i]));
  endtask

  // Entries acknowledged in a round, 0 for no ack. Quarter q acks one entry per round, jumps to 13
  // in round 4 + 3q, stays silent for four rounds and then acks the last three.
  function automatic int paced_count(int round, int quarter);
    int jump;
    jump = 4 + 3 * quarter;
    if (round < jump) return round;
    if (round == jump) return 13;
    if (round <= jump + 4 || round > jump + 7) return 0;
    return round - jump + 9;
  endfunction

  task automatic test_loss_recovery();
    int         silent_a;
    int         silent_b;
    int         disabled;
    int         tail;
    int         kept [4];
    int         lost [4];
    int         spent [4];
    bit [255:0] spent_members;
    int         partners [$];
    int         partner;
    bit [255:0] kept_members;
    int         capacity_before;
    int         capacity_after;
    bit [255:0] members;
    watchdog_limit = 160000;
    setup_registers(1, 8);
    set_enable(1);
    paced_acks(30);
    reg_write(REG_RETRY_LIMIT, 3);
    model.retry_limit = 3;
    configure_destinations(10, 16);
    set_receivers(3, 32, 8, 40, 30, 50);
    silent_a = destination_of(0, 10);
    silent_b = destination_of(2, 10);
    disabled = destination_of(1, 10);
    tail = destination_of(3, 10);
    configure_destination(silent_a, 24'h000100, 16, 1, KIND_FAILING);
    configure_destination(silent_b, 24'h000100, 4, 1, KIND_FAILING);
    configure_destination(disabled, 24'h000100, 16, 0, KIND_HEALTHY);
    configure_destination(tail, 24'h000100, 16, 1, KIND_HEALTHY);
    rx[silent_a].silent = 1;
    rx[silent_b].silent = 1;
    set_lossless(tail);
    kept_members = '0;
    spent_members = '0;
    for (int s = 0; s < 4; s++) begin
      kept[s] = destination_of(s, 11);
      lost[s] = destination_of(s, 12);
      spent[s] = destination_of(s, 13);
      configure_destination(spent[s], 24'h7FFFFE, 4, 1, KIND_HEALTHY);
      set_lossless(spent[s]);
      spent_members[spent[s]] = 1'b1;
      configure_destination(kept[s], 24'hFFFFF0, 16, 1, KIND_HEALTHY);
      configure_destination(lost[s], 24'hFFFFF0 + s, 16, 1, KIND_HEALTHY);
      set_lossless(kept[s]);
      set_lossless(lost[s]);
      kept_members[kept[s]] = 1'b1;
      write_group(24 + s, single_member(lost[s]));
    end

    // The tail destination's neighbours under every index bit carry traffic, so a timer re-armed by
    // the wrong activity flag delays its recovery.
    for (int b = 0; b < 8; b++) begin
      partner = tail ^ (1 << b);
      if (!implemented(partner)) continue;
      if (!model.destination[partner].configured) begin
        configure_destination(partner, 24'h000300, 16, 1, KIND_HEALTHY);
        active.push_back(partner);
      end
      partners.push_back(partner);
    end
    write_group(EMPTY_GROUP, '0);
    write_group(20, single_member(tail));
    write_group(21, kept_members);
    write_group(28, spent_members);
    write_group(23, single_member(silent_a));
    set_enable(1);
    measure_capacity(capacity_before);
    if (capacity_before < 128) model.error($sformatf("only %0d posts accepted with 128 slots free", capacity_before));

    // credit update and tail losses, with the engine otherwise idle
    credit_update_loss(kept, lost, spent);
    tail_losses(tail, 20, 2);

    // random losses, two silent destinations and tail losses under full traffic
    feed_groups.delete();
    for (int g = 0; g < 4; g++) begin
      members = random_members(350, 10);
      members[disabled] = 1'b1;
      foreach (partners[i]) members[partners[i]] = 1'b1;
      if (g < 2) members[silent_a] = 1'b1;
      if (g == 2) members[silent_b] = 1'b1;
      write_group(g, members);
      feed_groups.push_back(g);
    end
    feeding = 1;
    cycles(6000);
    tail_losses(tail, 20, 2);
    cycles(1000);
    drain(30000);
    model.check_retry_rounds(silent_a);
    model.check_retry_rounds(silent_b);

    // posts to a failed destination complete at once with its failure bit
    post_to(23, 3);
    wait_idle(2000, "posts to a failed destination");

    // configuring it again clears the failure
    configure_destination(silent_a, 24'h00FFFE, 16, 1, KIND_HEALTHY);
    rx[silent_a].silent = 0;
    rx[silent_a].drop_permille = 0;
    rx[silent_a].ack_drop_permille = 0;
    post_to(23, 3);
    wait_idle(2000, "posts to a destination configured again");

    // a tail loss with a timer longer than 16 sweeps
    reg_write(REG_TIMEOUT, 17);
    model.timeout_sweeps = 17;
    tail_losses(tail, 20, 1);
    reg_write(REG_TIMEOUT, 1);
    model.timeout_sweeps = 1;

    measure_capacity(capacity_after);
    if (capacity_after != capacity_before)
      model.error($sformatf("%0d posts accepted with all slots free after the failures, %0d before",
                            capacity_after, capacity_before));
    drain(4000);
    check_counters();
  endtask

  // REGISTERS
  // Destinations at local indices the slices do not build. Each one's three aliases under a dropped
  // index bit are configured and carry traffic, so a write, a row bit or an ack that lands on an
  // alias shows as a wrong QP or PSN, a stray replica or an early completion.
  task automatic absent_destinations();
    int         absent [$];
    int         aliases [$];
    int         local_index;
    int         target;
    bit [255:0] members;
    bit [255:0] outside;
    bit [1:0]   kind;

    // Configuration writes meet acks of the other destinations, so the traffic of groups 5 and 6
    // runs throughout. The aliases are in no row yet, so their rings are empty.
    feed_groups = '{5, 6};
    feeding = 1;
    for (int slice = 0; slice < 4; slice++) begin
      absent.push_back(slice * 64 + DESTS_PER_SLICE + (slice * 5) % (64 - DESTS_PER_SLICE));
      absent.push_back(slice * 64 + 63);
    end
    foreach (absent[i]) begin
      for (int bit_index = 4; bit_index < 6; bit_index++) begin
        target = absent[i] & ~(1 << bit_index);
        if (!model.destination[target].configured) begin
          configure_destination(target, 24'hFFFFF0 + i, 16, 1, KIND_HEALTHY);
          active.push_back(target);
        end
      end
      local_index = (absent[i] % 64) % DESTS_PER_SLICE;
      target = absent[i] - absent[i] % 64 + local_index;
      if (!model.destination[target].configured) begin
        configure_destination(target, 24'h000020 + i, 16, 1, KIND_HEALTHY);
        active.push_back(target);
      end
    end
    foreach (absent[i]) begin
      aliases.push_back(absent[i] & ~(1 << 4));
      aliases.push_back(absent[i] & ~(1 << 5));
      aliases.push_back(absent[i] - absent[i] % 64 + (absent[i] % 64) % DESTS_PER_SLICE);
    end

    // writes complete and configure nothing
    foreach (absent[i]) configure_destination(absent[i], random.next() & PSN_MASK, 200, 1, KIND_HEALTHY);
    outside = '0;
    for (int d = 0; d < 256; d++) if (!implemented(d)) outside[d] = 1'b1;
    members = '0;
    foreach (aliases[i]) members[aliases[i]] = 1'b1;
    write_group(8, members | outside);
    write_group(9, outside);

    // acks aimed at every alias while traffic runs
    feed_groups = '{6, 8, 9};
    for (int round = 0; round < 30; round++) begin
      cycles(40);
      foreach (absent[i]) begin
        target = aliases[i * 3 + round % 3];
        kind = round % 3;
        manual_ack(kind, absent[i], model.destination[target].sent, 16'hFFFF, 200, i);
      end
    end
    feeding = 0;
    drain(8000);
  endtask

  // BACK-TO-BACK CHECKS
  // Each access of a chain starts at the falling edge after the previous answer, while the packet
  // side may still hold the acknowledge of the previous one. A counter read must lie between the
  // model's counts at its setup edge and at its answer, because the packet side reads it in between.
  typedef struct {
    apb_access_t access;
    logic [31:0] mask;                // read bits compared
    logic [31:0] value;
    bit          error;               // apb_pslverr expected
    int          counter;             // 0 to 4 for a counter read, -1 otherwise
  } chain_step_t;

  chain_step_t chain [$];
  int          chain_fewest_waits = 1000000;
  int          chain_most_waits = 0;
  int          chain_accesses = 0;
  string       chain_name;
  bit          chain_running = 0;
  bit          chain_watching = 0;
  int unsigned chain_low [int];       // model's count at each counter read's setup edge
  int unsigned chain_high [int];      // and at its answer
  event        chain_started;

  // CHAIN WATCH
  // The watch of a chain runs as a process of its own beside the accesses, because the simulator that
  // sign-off uses cannot build a fork in a long test once it splits the test's code.
  initial forever begin
    bit answered;
    int current;
    @(chain_started);
    answered = 0;
    current = 0;
    while (chain_running) begin
      @(posedge apb_pclk);
      if (answered && current < chain.size() && !(apb_psel === 1'b1 && apb_penable === 1'b0))
        model.error($sformatf("%s: the %s did not start at the edge after the previous answer", chain_name,
                              access_text(chain[current].access)));
      answered = 0;
      if (current < chain.size() && chain[current].counter >= 0 && apb_psel === 1'b1 && apb_penable === 1'b0)
        chain_low[current] = model_count(chain[current].counter);
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
        if (chain[current].counter >= 0) chain_high[current] = model_count(chain[current].counter);
        current++;
        answered = 1;
      end
    end
    chain_watching = 0;
  end

  function automatic void chain_write(logic [11:0] address, logic [31:0] data, bit error = 0);
    chain.push_back('{'{1'b1, address, data}, 32'h0, 32'h0, error, -1});
  endfunction

  function automatic void chain_read(logic [11:0] address, logic [31:0] mask, logic [31:0] value, bit error = 0);
    chain.push_back('{'{1'b0, address, 32'h0}, mask, value, error, -1});
  endfunction

  function automatic void chain_counter(int counter);
    chain.push_back('{'{1'b0, REG_POSTS + 12'(4 * counter), 32'h0}, 32'h0, 32'h0, 1'b0, counter});
  endfunction

  function automatic int unsigned model_count(int counter);
    case (counter)
      0: return model.posts;
      1: return model.replicas;
      2: return model.retransmits;
      3: return model.completions;
      default: return model.failed_completions;
    endcase
  endfunction

  function automatic string access_text(apb_access_t access);
    if (access.write) return $sformatf("write of %08h to %03h", access.data, access.address);
    return $sformatf("read of %03h", access.address);
  endfunction

  task automatic run_chain(input string name);
    apb_access_t accesses [$];
    apb_answer_t answers [$];
    int unsigned value;
    string       after;
    foreach (chain[i]) accesses.push_back(chain[i].access);
    chain_name = name;
    chain_low.delete();
    chain_high.delete();
    chain_running = 1;
    chain_watching = 1;
    -> chain_started;
    apb_back_to_back(accesses, answers);
    chain_running = 0;
    wait (!chain_watching);
    foreach (chain[i]) begin
      after = (i == 0) ? "as the first access" : {"right after the ", access_text(chain[i - 1].access)};
      if (answers[i].aborted) begin
        model.error($sformatf("%s: %s %s was not answered", name, access_text(chain[i].access), after));
        continue;
      end
      if (i != 0) begin
        chain_accesses++;
        if (answers[i].waits < chain_fewest_waits) chain_fewest_waits = answers[i].waits;
        if (answers[i].waits > chain_most_waits) chain_most_waits = answers[i].waits;
      end
      if (answers[i].error !== chain[i].error) begin
        model.error($sformatf("%s: %s %s ended with apb_pslverr %b, expected %b", name, access_text(chain[i].access),
                              after, answers[i].error, chain[i].error));
        continue;
      end
      if (chain[i].access.write || chain[i].error) continue;
      if (chain[i].counter >= 0) begin
        value = answers[i].data;
        if (!chain_low.exists(i) || !chain_high.exists(i) || value - chain_low[i] > chain_high[i] - chain_low[i])
          model.error($sformatf("%s: %s %s returned %0d, outside the counts %0d to %0d from its setup edge to its answer",
                                name, access_text(chain[i].access), after, value, chain_low[i], chain_high[i]));
      end else if ((answers[i].data & chain[i].mask) !== (chain[i].value & chain[i].mask)) begin
        model.error($sformatf("%s: %s %s returned %08h, expected %08h (mask %08h)", name, access_text(chain[i].access),
                              after, answers[i].data, chain[i].value, chain[i].mask));
      end
    end
    chain.delete();
  endtask

  // Picks a destination that is neither configured nor in any row, from the i-th of the slice on.
  function automatic int free_destination(int slice, int i);
    int  d;
    bit  used;
    for (; i < DESTS_PER_SLICE; i++) begin
      d = destination_of(slice, i);
      used = model.destination[d].configured;
      foreach (group_rows[g]) used |= group_rows[g][d];
      if (!used) return d;
    end
    model.error($sformatf("no free destination left in slice %0d", slice));
    return destination_of(slice, 0);
  endfunction

  task automatic back_to_back_accesses();
    int          dests [2];
    int unsigned first [2];
    int unsigned qp [2];
    bit [63:0]   part [2];
    int          group;

    // control, read-only, write-only and error accesses at idle
    post_permission = 2;
    chain_read(REG_TIMEOUT, 32'h0000_FFFF, 32'd0);
    chain_write(REG_TIMEOUT, 32'd8);
    chain_read(REG_TIMEOUT, 32'h0000_FFFF, 32'd8);
    chain_write(REG_RETRY_LIMIT, 32'd4);
    chain_read(REG_RETRY_LIMIT, 32'h0000_000F, 32'd4);
    chain_write(REG_CTRL, 32'd0);
    chain_read(REG_CTRL, 32'h0000_0001, 32'd0);
    chain_write(REG_CTRL, 32'd1);
    chain_read(REG_CTRL, 32'h0000_0001, 32'd1);
    chain_write(REG_ID, 32'hFFFF_FFFF);
    chain_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    chain_read(REG_GRP_HI, 32'hFFFF_FFFF, 32'h0);
    chain_write(12'h030, 32'hFFFF_FFFF, 1);
    chain_read(REG_DST_CTRL, 32'hFFFF_FFFF, 32'h0);
    chain_read(12'h00A, 32'h0, 32'h0, 1);
    chain_write(12'h026, 32'hFFFF_FFFF, 1);
    chain_read(REG_TIMEOUT, 32'h0000_FFFF, 32'd8);
    chain_write(REG_GRP_SEL, 32'h0000_01A5);
    chain_write(12'h029, 32'hFFFF_FFFF, 1);
    chain_read(REG_GRP_SEL, 32'h0000_03FF, 32'h0000_01A5);
    chain_write(REG_DST_SEL, 32'h0000_0077);
    chain_read(REG_DST_SEL, 32'h0000_00FF, 32'h0000_0077);
    run_chain("accesses at idle");
    model.timeout_sweeps = 8;
    model.retry_limit = 4;
    post_permission = 1;

    // Configuration writes under traffic, each right after another. Destination 0 is first
    // configured disabled and at once again with a credit of 3, and destination 1 ends with a
    // credit of 2, so a lost write shows as a skipped member or a send beyond the credit. The
    // first row write of slice 0 sets every upper member and is replaced at once.
    feed_groups = '{5, 6};
    feeding = 1;
    cycles(64);
    group = 20;
    for (int slice = 0; slice < 2; slice++) begin
      dests[slice] = free_destination(slice, DESTS_PER_SLICE / 2);
      first[slice] = 24'hFFFFF8 + slice;
      qp[slice] = qp_of(dests[slice]) ^ 24'h00F00F;
      part[slice] = '0;
      part[slice][dests[slice] % 64] = 1'b1;
      model.row_begin(group, slice, part[slice]);
    end
    chain_write(REG_GRP_SEL, group);
    chain_write(REG_GRP_LO, 32'hFFFF_FFFF);
    chain_write(REG_GRP_LO, part[0][31:0]);
    chain_read(REG_GRP_LO, 32'hFFFF_FFFF, part[0][31:0]);
    chain_write(REG_DST_SEL, dests[0]);
    chain_write(REG_DST_QP, qp[0]);
    chain_read(REG_DST_QP, 32'h00FF_FFFF, qp[0]);
    chain_write(REG_DST_PSN, first[0]);
    chain_read(REG_DST_PSN, 32'h00FF_FFFF, first[0]);
    chain_write(REG_DST_CTRL, 32'h0);
    chain_write(REG_DST_CTRL, (3 << 8) | 1);
    chain_write(REG_GRP_HI, 32'hFFFF_FFFF);
    chain_write(REG_GRP_HI, part[0][63:32]);
    chain_read(REG_GRP_LO, 32'hFFFF_FFFF, part[0][31:0]);
    chain_write(REG_DST_SEL, dests[1]);
    chain_write(REG_DST_QP, qp[1]);
    chain_write(REG_DST_PSN, first[1]);
    chain_write(REG_GRP_SEL, (1 << 8) | group);
    chain_write(REG_GRP_LO, part[1][31:0]);
    chain_write(REG_DST_CTRL, (16 << 8) | 1);
    chain_write(REG_GRP_HI, part[1][63:32]);
    chain_write(REG_DST_CTRL, (2 << 8) | 1);
    chain_read(REG_DST_CTRL, 32'hFFFF_FFFF, 32'h0);
    chain_write(REG_GRP_SEL, (2 << 8) | group);
    chain_write(REG_GRP_LO, 32'h0);
    chain_write(REG_GRP_HI, 32'h0);
    chain_write(REG_GRP_SEL, (3 << 8) | group);
    chain_write(REG_GRP_HI, 32'h0);
    run_chain("configuration writes under traffic");
    model.configure(dests[0], qp[0], first[0], 3, 1, KIND_HEALTHY);
    model.configure(dests[1], qp[1], first[1], 2, 1, KIND_HEALTHY);
    psn_shadow = first[1];
    psn_shadow_valid = 1;
    for (int slice = 0; slice < 4; slice++) begin
      if (slice < 2) begin
        rx[dests[slice]].restart(first[slice]);
        model.row_end(group, slice, part[slice]);
        group_rows[group][dests[slice]] = 1'b1;
      end
      row_shadow[group][slice] = (slice < 2) ? part[slice] : 64'h0;
      row_valid[group][slice] = 1;
    end
    post_to(group, 6);

    // counters, read-only writes and error accesses under traffic
    for (int counter = 0; counter < 5; counter++) chain_counter(counter);
    chain_write(REG_REPLICAS, 32'h0);
    chain_counter(1);
    chain_write(12'h041, 32'hFFFF_FFFF, 1);
    chain_counter(3);
    chain_write(REG_TIMEOUT, 32'd9);
    chain_read(12'h0AC, 32'h0, 32'h0, 1);
    chain_read(REG_TIMEOUT, 32'h0000_FFFF, 32'd9);
    run_chain("counters and errors under traffic");
    model.timeout_sweeps = 9;
    drain(8000);
    check_counters();
    $display("back-to-back accesses: %0d answered, %0d to %0d wait states", chain_accesses, chain_fewest_waits,
             chain_most_waits);
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    logic [31:0] data;
    bit          slave_error;
    bit          aborted;
    int          waits;
    bit [255:0]  row_a;
    bit [255:0]  row_b;
    int          failing;
    int          stray;
    watchdog_limit = 80000;

    // reset values
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'h0000_0001, 32'h0, "CTRL");
    reg_expect(REG_TIMEOUT, 32'h0000_FFFF, 32'd64, "TIMEOUT");
    reg_expect(REG_RETRY_LIMIT, 32'h0000_000F, 32'd4, "RETRY_LIMIT");
    reg_expect(REG_GRP_SEL, 32'h0000_03FF, 32'h0, "GRP_SEL");
    reg_expect(REG_GRP_LO, 32'hFFFF_FFFF, 32'h0, "GRP_LO");
    reg_expect(REG_GRP_HI, 32'hFFFF_FFFF, 32'h0, "GRP_HI");
    reg_expect(REG_DST_SEL, 32'h0000_00FF, 32'h0, "DST_SEL");
    reg_expect(REG_DST_QP, 32'h00FF_FFFF, 32'h0, "DST_QP");
    reg_expect(REG_DST_PSN, 32'h00FF_FFFF, 32'h0, "DST_PSN");
    reg_expect(REG_DST_CTRL, 32'hFFFF_FFFF, 32'h0, "DST_CTRL");
    check_counters();

    // every field written and read back
    reg_write(REG_TIMEOUT, 32'hFFFF_FFFF);
    reg_expect(REG_TIMEOUT, 32'h0000_FFFF, 32'h0000_FFFF, "TIMEOUT");
    reg_write(REG_TIMEOUT, 32'h1234_A5C3);
    reg_expect(REG_TIMEOUT, 32'h0000_FFFF, 32'h0000_A5C3, "TIMEOUT");
    reg_write(REG_RETRY_LIMIT, 32'hFFFF_FFFA);
    reg_expect(REG_RETRY_LIMIT, 32'h0000_000F, 32'hA, "RETRY_LIMIT");
    reg_write(REG_GRP_SEL, 32'hFFFF_FFFF);
    reg_expect(REG_GRP_SEL, 32'h0000_03FF, 32'h3FF, "GRP_SEL");
    reg_write(REG_GRP_SEL, 32'h0000_02A5);
    reg_expect(REG_GRP_SEL, 32'h0000_03FF, 32'h2A5, "GRP_SEL");
    reg_write(REG_GRP_LO, 32'hDEAD_BEEF);
    reg_expect(REG_GRP_LO, 32'hFFFF_FFFF, 32'hDEAD_BEEF, "GRP_LO");
    reg_write(REG_DST_SEL, 32'hFFFF_FF5A);
    reg_expect(REG_DST_SEL, 32'h0000_00FF, 32'h5A, "DST_SEL");
    reg_write(REG_DST_QP, 32'hFFAB_CDEF);
    reg_expect(REG_DST_QP, 32'h00FF_FFFF, 32'hAB_CDEF, "DST_QP");
    reg_write(REG_DST_PSN, 32'hFF12_3456);
    reg_expect(REG_DST_PSN, 32'h00FF_FFFF, 32'h12_3456, "DST_PSN");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h0000_0001, 32'h0, "CTRL");
    reg_expect(REG_GRP_HI, 32'hFFFF_FFFF, 32'h0, "GRP_HI");
    reg_expect(REG_DST_CTRL, 32'hFFFF_FFFF, 32'h0, "DST_CTRL");

    // unmapped and unaligned addresses end with an error and change nothing
    // The list holds an alias of a writable register under every address bit, and an unaligned
    // address in every mapped word. DST_SEL points at an unconfigured destination that later posts
    // include, so a stray DST_CTRL write shows as a replica.
    stray = destination_of(1, 40);
    reg_write(REG_DST_SEL, stray);
    unmapped = '{12'h001, 12'h002, 12'h01C, 12'h030, 12'h03C, 12'h054, 12'h058, 12'h100, 12'h800, 12'hFFC,
                 12'h104, 12'h208, 12'h40C, 12'h810, 12'h064, 12'h06C, 12'h0AC, 12'h0E8, 12'h003, 12'h005,
                 12'h006, 12'h007, 12'h009, 12'h00E, 12'h012, 12'h016, 12'h01B, 12'h021, 12'h026, 12'h029,
                 12'h02D, 12'h02E, 12'h041, 12'h04A};
    foreach (unmapped[i]) begin
      apb_transfer(0, unmapped[i], 32'h0, data, slave_error, waits, aborted);
      if (!slave_error) model.error($sformatf("read of unmapped address %03h ended without apb_pslverr", unmapped[i]));
      apb_transfer(1, unmapped[i], 32'hFFFF_FFFF, data, slave_error, waits, aborted);
      if (!slave_error) model.error($sformatf("write to unmapped address %03h ended without apb_pslverr", unmapped[i]));
    end
    reg_expect(REG_TIMEOUT, 32'h0000_FFFF, 32'h0000_A5C3, "TIMEOUT");
    reg_expect(REG_RETRY_LIMIT, 32'h0000_000F, 32'hA, "RETRY_LIMIT");
    reg_expect(REG_GRP_SEL, 32'h0000_03FF, 32'h2A5, "GRP_SEL");
    reg_expect(REG_GRP_LO, 32'hFFFF_FFFF, 32'hDEAD_BEEF, "GRP_LO");
    reg_expect(REG_DST_SEL, 32'h0000_00FF, stray, "DST_SEL");
    reg_expect(REG_DST_QP, 32'h00FF_FFFF, 32'hAB_CDEF, "DST_QP");
    reg_expect(REG_DST_PSN, 32'h00FF_FFFF, 32'h12_3456, "DST_PSN");
    reg_expect(REG_CTRL, 32'h0000_0001, 32'h0, "CTRL");
    check_counters();

    // read-only registers ignore writes without an error
    read_only = '{REG_ID, REG_POSTS, REG_REPLICAS, REG_RETRANSMITS, REG_COMPLETIONS, REG_FAILED_CMPL};
    foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    check_counters();

    // posts wait while CTRL.enable is 0
    setup_registers(8, 4);
    configure_destinations(6, 16);
    set_receivers(3, 32, 8, 40, 0, 0);
    configure_destination(destination_of(2, 7), 24'h000010, 16, 0, KIND_HEALTHY);
    row_a = random_members(400, 8);
    row_a[destination_of(2, 7)] = 1'b1;
    row_a[stray] = 1'b1;
    write_group(5, row_a);
    write_group(6, random_members(400, 8));
    post_to(5, 2);
    cycles(300);
    if (model.posts != 0) model.error("post accepted while CTRL.enable is 0");
    set_enable(1);
    cycles(200);
    if (model.posts != 2) model.error($sformatf("%0d of 2 posts accepted after CTRL.enable was set", model.posts));

    // group rows rewritten under traffic
    feed_groups = '{5, 6};
    feeding = 1;
    cycles(1500);
    row_b = row_a ^ random_members(300, 4);
    write_group(5, row_b);
    cycles(1500);
    write_group(5, row_a);
    cycles(800);
    drain(8000);
    if (DESTS_PER_SLICE < 64) absent_destinations();

    // posts stop again when CTRL.enable is cleared
    set_enable(0);
    post_to(6, 1);
    cycles(300);
    set_enable(1);
    wait_idle(2000, "post after CTRL.enable was set again");

    // TIMEOUT 0 and RETRY_LIMIT 0 act as 1
    reg_write(REG_TIMEOUT, 0);
    model.timeout_sweeps = 0;
    reg_write(REG_RETRY_LIMIT, 0);
    model.retry_limit = 0;
    failing = destination_of(3, 9);
    configure_destination(failing, 24'h0000FF, 16, 1, KIND_FAILING);
    rx[failing].silent = 1;
    write_group(7, single_member(failing));
    post_to(7, 2);
    wait_idle(6000, "failure with RETRY_LIMIT 0");
    model.check_retry_rounds(failing);
    drain(2000);
    check_counters();
    foreach (read_only[i]) reg_write(read_only[i], 32'h0);
    check_counters();
    back_to_back_accesses();
  endtask

  // ACK RULES
  task automatic manual_ack(input bit [1:0] kind, input int d, input int unsigned cum, input bit [15:0] sack,
                            input int credit, input int delay);
    network.send(ack_message(kind, d, cum, sack, credit), cycle + delay);
  endtask

  // The first SACK exposes two holes and the second, a few cycles later, a higher one, while the
  // lower holes still wait for their retransmissions. All three must leave at once.
  task automatic late_hole(input int d, input int group, input int gap);
    int unsigned head;
    int          resent;
    head = model.destination[d].sent;
    resent = model.destination[d].retransmits;
    rx[d].drop_psn.push_back(psn_add(head, 1));
    rx[d].drop_psn.push_back(psn_add(head, 3));
    rx[d].drop_psn.push_back(psn_add(head, 6));
    post_to(group, 10);
    wait_sent(d, psn_add(head, 10), 300);
    cycles(16);
    manual_ack(2'd1, d, psn_add(head, 1), 16'b0000_0000_0000_1101, 16, 0);
    manual_ack(2'd1, d, psn_add(head, 1), 16'b0000_0000_1110_1101, 16, gap);
    wait_retransmits(d, resent + 3, 100);
    cycles(16);
    send_now(rx[d].message(random));
    wait_idle(400, "holes exposed by two SACKs");
  endtask

  // A slice takes a configuration write only in a cycle without an ack, and holds the ack of the
  // next cycle in a short queue. Acks every second cycle around a DST_CTRL write of an idle
  // destination put one there. Every destination gets an ACK whose bitmap must be ignored, then its
  // last ack, which nothing later would repair. In the last two rounds acks arrive in bursts of
  // four with one free cycle between them. The write takes a free cycle, and the burst after it
  // keeps the queue in use. The stream carries the ACKs with their bitmaps in round 6 and the last
  // acks in round 7, each amid credit-only messages.
  task automatic queued_acks(input int slice, input int group, input int rounds);
    int          dests [$];
    int unsigned first [$];
    bit [255:0]  members;
    int          spare;
    int          d;
    int          offset;
    bit [63:0]   stream [$];
    members = '0;
    for (int i = DESTS_PER_SLICE - 12; i < DESTS_PER_SLICE; i++) begin
      d = destination_of(slice, i);
      if (model.destination[d].configured) continue;
      configure_destination(d, 24'h7FFFF0 + i, 16, 1, KIND_HEALTHY);
      set_manual(d);
      dests.push_back(d);
      members[d] = 1'b1;
    end
    write_group(group, members);
    spare = destination_of(slice, DESTS_PER_SLICE - 13);
    configure_destination(spare, 24'h000010, 16, 1, KIND_HEALTHY);
    for (int round = 0; round < rounds; round++) begin
      first.delete();
      foreach (dests[i]) first.push_back(model.destination[dests[i]].sent);
      post_to(group, 4);
      foreach (dests[i]) wait_sent(dests[i], psn_add(first[i], 4), 1000);
      cycles(16);
      offset = ACK_QUEUE_OFFSET - 3 * (round % 4);
      if (round < 6) begin
        foreach (dests[i]) begin
          manual_ack(2'd0, dests[i], psn_add(first[i], 1), 16'hA5A6, 16, offset + 4 * i);
          manual_ack(2'd0, dests[i], psn_add(first[i], 4), 16'h5A5A, 16, offset + 4 * i + 2);
        end
      end else begin
        stream.delete();
        for (int i = 0; i < 6; i++) stream.push_back(ack_message(2'd2, dests[i], psn_add(first[i], 0), 16'h0, 16));
        foreach (dests[i]) begin
          if (round == 6) stream.push_back(ack_message(2'd0, dests[i], psn_add(first[i], 1), 16'hA5A6, 16));
          else stream.push_back(ack_message(2'd0, dests[i], psn_add(first[i], 4), 16'h5A5A, 16));
        end
        foreach (dests[i]) stream.push_back(ack_message(2'd2, dests[i], psn_add(first[i], 1), 16'h0, 16));
        foreach (stream[n]) network.send(stream[n], cycle + DENSE_OFFSET + n + n / 4);
        if (round == 6)
          foreach (dests[i]) manual_ack(2'd0, dests[i], psn_add(first[i], 4), 16'h5A5A, 16, DENSE_OFFSET + 100 + i);
      end
      reg_write(REG_DST_CTRL, (16 << 8) | 1);
      model.configure(spare, qp_of(spare), psn_shadow, 16, 1, KIND_HEALTHY);
      rx[spare].restart(psn_shadow);
      wait_idle(1000, "acks queued behind a configuration write");
    end
  endtask

  // Credit-only messages of the old configuration arrive every second cycle while the DST_CTRL
  // write waits for a free cycle. The write moves the first PSN 2^20 further on, so no message offers
  // a later limit, and three posts must bring one first send (interface specification, Registers,
  // Requests that meet and Acks).
  task automatic reconfigure_under_acks(input int d, input int group);
    int unsigned old_psn;
    int unsigned new_psn;
    write_group(group, single_member(d));
    for (int round = 0; round < 1; round++) begin
      wait_idle(1000, "reconfiguration under acks");
      old_psn = psn_add(model.destination[d].sent, 24'h000100);
      new_psn = psn_add(old_psn, 24'h100000);
      configure_destination(d, old_psn, 1, 1, KIND_HEALTHY);
      reg_write(REG_DST_PSN, new_psn);
      psn_shadow = new_psn;
      for (int n = 0; n < 16; n++)
        network.send(ack_message(2'd2, d, old_psn, 16'h0, 2 + n), cycle + ACK_QUEUE_OFFSET - 4 + round + 2 * n);
      reg_write(REG_DST_CTRL, (1 << 8) | 1);
      model.configure(d, qp_of(d), new_psn, 1, 1, KIND_HEALTHY);
      rx[d].restart(new_psn);
      cycles(60);
      post_to(group, 3);
      cycles(200);
      if (model.destination[d].sent != psn_add(new_psn, 1))
        model.error($sformatf("destination %0d: %0d first sends after its configuration with a credit of 1 under acks of the previous one",
                              d, psn_sub(model.destination[d].sent, new_psn)));
      manual_ack(2'd0, d, psn_add(new_psn, 1), 16'h0, 16, 0);
      wait_sent(d, psn_add(new_psn, 3), 300);
      manual_ack(2'd0, d, psn_add(new_psn, 3), 16'h0, 16, 0);
    end
    wait_idle(1000, "reconfiguration under acks");
  endtask

  // OFFERS ABOVE THE CAP
  localparam int CAP_WINDOW = 80;          // cycles from a message to the count of its first sends

  longint port_edges = 0;
  int     port_first_sends [256];
  longint port_last_replica [256];
  longint port_failure_at [256];           // by group, first completion with a failure bit

  always @(posedge pkt_clk) begin : port_counts
    port_edges++;
    if (checking && pkt_rst_n && reset_edges == 0) begin
      if (iss_valid === 1'b1 && iss_ready === 1'b1) begin
        port_last_replica[iss_desc[120:113]] = port_edges;
        if (!iss_desc[88]) port_first_sends[iss_desc[120:113]]++;
      end
      if (cmpl_valid === 1'b1 && cmpl_ready === 1'b1 && cmpl_data[63:60] != 0 && port_failure_at[cmpl_data[59:52]] < 0)
        port_failure_at[cmpl_data[59:52]] = port_edges;
    end
  end

  function automatic int unsigned limit_taken(int unsigned held, int unsigned head, int unsigned offer);
    int unsigned cap;
    cap = psn_add(head, 16);
    if (psn_after(offer, cap)) offer = cap;
    return psn_after(offer, held) ? offer : held;
  endfunction

  task automatic expect_first_sends(input int dests [4], input int start [4], input int unsigned first [4],
                                    input int unsigned limit [4], input string what);
    int sent;
    int allowed;
    cycles(CAP_WINDOW);
    foreach (dests[s]) begin
      sent = port_first_sends[dests[s]] - start[s];
      allowed = psn_sub(limit[s], first[s]);
      if (sent != allowed)
        model.error($sformatf("offers above the cap, %s: destination %0d made %0d first sends, the capped limit %06h allows %0d",
                              what, dests[s], sent, limit[s], allowed));
      if (model.destination[dests[s]].limit != limit[s])
        model.error($sformatf("offers above the cap, %s: the model holds limit %06h for destination %0d, the rule gives %06h",
                              what, model.destination[dests[s]].limit, dests[s], limit[s]));
    end
  endtask

  // A credit-only offer 40 beyond head is taken as head + 16. An ACK that then moves head by 4 and
  // offers less leaves that limit in place, so no first send may follow until a later offer is taken.
  // An engine that held the offer uncapped would send four more.
  task automatic offers_above_cap(input int dests [4], input int group);
    int unsigned head [4];
    int unsigned first [4];
    int unsigned limit [4];
    int          start [4];
    longint      rearm [4];
    longint      deadline [4];
    int          offers [4];
    bit          waiting;
    wait_idle(1000, "offers above the cap");
    issue_mode = READY_HIGH;
    foreach (dests[s]) begin
      head[s] = model.destination[dests[s]].sent;
      first[s] = head[s];
      limit[s] = psn_add(head[s], 16);
      start[s] = port_first_sends[dests[s]];
      port_failure_at[group + s] = -1;
      offers[s] = 0;
      send_now(ack_message(2'd2, dests[s], head[s], 16'h0, 16));
    end
    cycles(20);
    for (int i = 0; i < 24; i++) foreach (dests[s]) post_to(group + s, 1);
    cycles(200);
    expect_first_sends(dests, start, first, limit, "24 posts");

    foreach (dests[s]) begin
      head[s] = psn_add(head[s], 4);
      limit[s] = limit_taken(limit[s], head[s], head[s]);
      send_now(ack_message(2'd0, dests[s], head[s], 16'h0, 0));
    end
    expect_first_sends(dests, start, first, limit, "ACK of 4 with no credit");

    foreach (dests[s]) begin
      limit[s] = limit_taken(limit[s], head[s], psn_add(head[s], 40));
      send_now(ack_message(2'd2, dests[s], head[s], 16'h0, 40));
    end
    expect_first_sends(dests, start, first, limit, "credit-only offer of head + 40");

    foreach (dests[s]) begin
      head[s] = psn_add(head[s], 4);
      limit[s] = limit_taken(limit[s], head[s], psn_add(head[s], 1));
      send_now(ack_message(2'd0, dests[s], head[s], 16'h0, 1));
    end
    expect_first_sends(dests, start, first, limit, "ACK of 4 with an offer below the limit held");

    foreach (dests[s]) begin
      limit[s] = limit_taken(limit[s], head[s], psn_add(head[s], 16));
      send_now(ack_message(2'd2, dests[s], head[s], 16'h0, 16));
    end
    expect_first_sends(dests, start, first, limit, "credit-only offer of head + 16");

    // The limit now sits at the cap with 16 PSNs outstanding. Rising offers above it must not re-arm
    // the timer, so each destination fails on its first timeout counted from its last replica.
    reg_write(REG_TIMEOUT, 1);
    model.timeout_sweeps = 1;
    reg_write(REG_RETRY_LIMIT, 1);
    model.retry_limit = 1;
    foreach (dests[s]) begin
      model.set_kind(dests[s], KIND_FAILING);
      rearm[s] = port_last_replica[dests[s]];
      deadline[s] = rearm[s] + model.timer_length() + SWEEP + TIMEOUT_SLACK + TIMEOUT_LATE;
    end
    do begin
      waiting = 0;
      foreach (dests[s]) begin
        if (port_failure_at[group + s] >= 0 || port_edges > deadline[s]) continue;
        waiting = 1;
        send_now(ack_message(2'd2, dests[s], head[s], 16'h0, 40 + offers[s]));
        offers[s]++;
      end
      cycles(64);
    end while (waiting);
    foreach (dests[s]) begin
      if (port_failure_at[group + s] < 0 || port_failure_at[group + s] > deadline[s])
        model.error($sformatf("offers above the cap: destination %0d had not failed by cycle %0d, %0d cycles after its last replica, with only offers above the cap since",
                              dests[s], deadline[s], deadline[s] - rearm[s]));
      else
        $display("offers above the cap: destination %0d failed %0d cycles after its last replica, %0d offers above the cap",
                 dests[s], port_failure_at[group + s] - rearm[s], offers[s]);
      if (model.destination[dests[s]].rearm_at != rearm[s])
        model.error($sformatf("offers above the cap: the model re-armed destination %0d at cycle %0d, its last replica left at cycle %0d",
                              dests[s], model.destination[dests[s]].rearm_at, rearm[s]));
    end
    wait_idle(600, "offers above the cap");
    reg_write(REG_TIMEOUT, 64);
    model.timeout_sweeps = 64;
    reg_write(REG_RETRY_LIMIT, 4);
    model.retry_limit = 4;
  endtask

  task automatic test_ack_rules();
    int          a;
    int          b;
    int          c;
    int          u;
    int          reordered [$];
    int          late [4];
    int unsigned head;
    int unsigned first;
    bit [255:0]  members;
    watchdog_limit = 60000;
    setup_registers(64, 4);
    set_receivers(1, 8, 0, 150, 0, 0);
    a = destination_of(0, 0);
    b = destination_of(1, 0);
    c = destination_of(2, 0);
    u = destination_of(3, 5);
    configure_destination(a, 24'hFFFFF8, 16, 1, KIND_HEALTHY);
    configure_destination(b, 24'h001000, 2, 1, KIND_HEALTHY);
    configure_destination(c, 24'h001000, 16, 1, KIND_HEALTHY);
    set_manual(a);
    set_manual(b);
    set_manual(c);
    set_manual(u);
    write_group(1, single_member(a));
    write_group(2, single_member(b));
    write_group(3, single_member(c));
    write_group(4, single_member(u));
    members = '0;
    for (int i = 1; i < 5; i++) begin
      reordered.push_back(destination_of(3, i));
      configure_destination(reordered[i - 1], 24'hFFFFFA, 3, 1, KIND_HEALTHY);
      rx[reordered[i - 1]].credit = 3;
      members[reordered[i - 1]] = 1'b1;
    end
    write_group(5, members);
    for (int s = 0; s < 4; s++) begin
      late[s] = destination_of(s, 30);
      configure_destination(late[s], 24'hFFFFFB - s, 16, 1, KIND_HEALTHY);
      set_manual(late[s]);
      write_group(60 + s, single_member(late[s]));
    end
    set_enable(1);

    // a malformed message changes nothing
    head = model.destination[a].sent;
    post_to(1, 4);
    wait_sent(a, psn_add(head, 4), 300);
    manual_ack(2'd3, a, psn_add(head, 4), 16'h000F, 200, 0);
    cycles(200);
    if (model.open_chunks() != 4) model.error("malformed ack acknowledged chunks");
    send_now(rx[a].message(random));
    wait_idle(400, "ack after a malformed message");

    // stale and beyond-window acks change no entry
    head = model.destination[a].sent;
    post_to(1, 6);
    wait_sent(a, psn_add(head, 6), 300);
    manual_ack(2'd0, a, psn_add(head, 3), 16'h0, 16, 0);
    cycles(40);
    manual_ack(2'd0, a, psn_add(head, 1), 16'h0, 0, 0);
    manual_ack(2'd0, a, psn_sub(head, 24'h7FFFF0), 16'h0, 0, 1);
    manual_ack(2'd0, a, psn_add(head, 6 + 17), 16'h0, 0, 2);
    manual_ack(2'd0, a, psn_add(head, 24'h800005), 16'h0, 0, 3);
    manual_ack(2'd1, a, psn_add(head, 20), 16'h00FF, 0, 4);
    manual_ack(2'd1, a, psn_sub(head, 5), 16'hFFFF, 0, 5);
    cycles(200);
    if (model.open_chunks() != 3) model.error("stale or beyond-window ack changed the number of open chunks");
    send_now(rx[a].message(random));
    wait_idle(400, "ack after stale and beyond-window messages");

    // a duplicate ack and two acks delivered in reverse order
    head = model.destination[a].sent;
    post_to(1, 4);
    wait_sent(a, psn_add(head, 4), 300);
    manual_ack(2'd0, a, psn_add(head, 2), 16'h0, 16, 0);
    manual_ack(2'd0, a, psn_add(head, 2), 16'h0, 16, 0);
    cycles(60);
    manual_ack(2'd0, a, psn_add(head, 4), 16'h0, 16, 0);
    manual_ack(2'd0, a, psn_add(head, 3), 16'h0, 16, 1);
    wait_idle(400, "duplicate and reordered acks");

    // an old ack delivered late neither withdraws nor raises credit
    first = model.destination[b].sent;
    post_to(2, 10);
    wait_sent(b, psn_add(first, 2), 300);
    cycles(100);
    manual_ack(2'd0, b, psn_add(first, 2), 16'h0, 5, 0);
    manual_ack(2'd0, b, first, 16'h0, 6, 1);
    cycles(150);
    if (model.destination[b].sent != psn_add(first, 7))
      model.error($sformatf("destination %0d sent up to PSN %06h, the granted limit allows %06h", b,
                            model.destination[b].sent, psn_add(first, 7)));
    manual_ack(2'd0, b, psn_add(first, 7), 16'h0, 16, 0);
    cycles(100);
    manual_ack(2'd0, b, psn_add(first, 10), 16'h0, 16, 0);
    wait_idle(600, "late ack");

    // a SACK with advance 0 and its hole, then two holes reported twice
    model.measure_latency = 1;
    head = model.destination[c].sent;
    rx[c].drop_psn.push_back(head);
    post_to(3, 4);
    wait_sent(c, psn_add(head, 4), 300);
    cycles(16);
    send_now(rx[c].message(random));
    wait_retransmits(c, 1, 100);
    model.measure_latency = 0;
    if (model.worst_latency > 12)
      model.error($sformatf("SACK with advance 0 retransmitted after %0d cycles", model.worst_latency));
    cycles(16);
    send_now(rx[c].message(random));
    wait_idle(400, "SACK with advance 0");
    head = model.destination[c].sent;
    rx[c].drop_psn.push_back(psn_add(head, 1));
    rx[c].drop_psn.push_back(psn_add(head, 3));
    post_to(3, 8);
    wait_sent(c, psn_add(head, 8), 300);
    cycles(16);
    manual_ack(2'd1, c, psn_add(head, 1), 16'b0000_0000_0011_1101, 16, 0);
    wait_retransmits(c, 3, 100);
    cycles(60);
    manual_ack(2'd1, c, psn_add(head, 1), 16'b0000_0000_0011_1101, 16, 0);
    manual_ack(2'd1, c, psn_add(head, 1), 16'b0000_0000_0001_1101, 16, 1);
    cycles(100);
    if (model.destination[c].retransmits != 3)
      model.error($sformatf("destination %0d: %0d retransmissions for three holes", c, model.destination[c].retransmits));
    send_now(rx[c].message(random));
    wait_idle(400, "two holes");
    foreach (late[s]) late_hole(late[s], 60 + s, 1 + s);

    // a stray ack before configuration leaves the configured credit in force
    manual_ack(2'd0, u, 24'h123456, 16'h0, 200, 0);
    cycles(30);
    configure_destination(u, 24'h123400, 1, 1, KIND_HEALTHY);
    post_to(4, 3);
    cycles(200);
    if (model.destination[u].sent != psn_add(24'h123400, 1))
      model.error($sformatf("destination %0d: %0d first sends with an initial credit of 1",
                            u, psn_sub(model.destination[u].sent, 24'h123400)));
    manual_ack(2'd0, u, 24'h123401, 16'h0, 16, 0);
    cycles(100);
    send_now(rx[u].message(random));
    wait_idle(400, "stray ack");

    // acks held in the slice's queue behind a configuration write
    for (int s = 0; s < 4; s++) queued_acks(s, 60 + s, 8);

    // old acks across a reconfiguration
    for (int s = 0; s < 4; s++) reconfigure_under_acks(late[s], 60 + s);

    // offers beyond head + 16
    offers_above_cap(late, 60);

    // acks of four tight-credit receivers overtake each other
    feed_groups = '{5};
    feed_depth = 2;
    post_gap_permille = 900;
    feeding = 1;
    cycles(4000);
    drain(6000);
    check_counters();
  endtask

  // HAZARDS
  task automatic test_hazards();
    int          single [$];
    int          f;
    int          ring [$];
    int          k;
    int          timed [$];
    int unsigned heads [$];
    int unsigned head;
    bit [63:0]   sack;
    bit [63:0]   ack;
    bit [255:0]  members;
    int          group;
    int          resent;
    string       outcome;
    watchdog_limit = 110000;
    setup_registers(64, 4);
    set_receivers(4, 48, 8, 32, 0, 0);

    // destinations with one entry pending and spare credit
    for (int s = 0; s < 4; s++) begin
      single.push_back(destination_of(s, 7));
      configure_destination(single[s], 24'hFFFFFE, 16, 1, KIND_HEALTHY);
      write_group(90 + s, single_member(single[s]));
    end
    single.push_back(destination_of(0, 8));
    configure_destination(single[4], 24'h000200, 1, 1, KIND_HEALTHY);
    rx[single[4]].credit = 1;
    rx[single[4]].ack_every = 1;
    write_group(94, single_member(single[4]));
    set_enable(1);
    repeat (150) begin
      post_to(90 + random.range(0, 4), 1);
      cycles(random.range(0, 8));
    end
    wait_idle(3000, "single-entry destinations");

    // a cumulative ack lands 1 to 14 cycles after the SACK that exposed a hole
    f = destination_of(1, 3);
    configure_destination(f, 24'hFFFFF0, 16, 1, KIND_HEALTHY);
    set_manual(f);
    write_group(70, single_member(f));
    for (int offset = 1; offset <= 14; offset++) begin
      resent = model.destination[f].retransmits;
      head = model.destination[f].sent;
      rx[f].drop_psn.push_back(psn_add(head, 1));
      post_to(70, 4);
      wait_sent(f, psn_add(head, 4), 300);
      cycles(16);
      sack = rx[f].message(random);
      void'(rx[f].take(psn_add(head, 1), 1'b0, 1'b0, cycle));
      ack = rx[f].message(random);
      network.send(sack, cycle);
      network.send(ack, cycle + offset);
      wait_idle(600, $sformatf("SACK then cumulative ack %0d cycles apart", offset));
      outcome = (model.destination[f].retransmits != resent) ? "issued" : "dropped";
      $display("cumulative ack %0d cycles after the SACK: retransmission %s", offset, outcome);
    end

    // two full rings acknowledged in successive cycles while an announce waits
    ring = '{2 * 64 + 8, 2 * 64 + 9, 2 * 64 + 12, 2 * 64 + 16, 0 * 64 + 30};
    foreach (ring[i]) begin
      configure_destination(ring[i], 24'hFFFFF8, 16, 1, KIND_HEALTHY);
      set_manual(ring[i]);
    end
    members = '0;
    members[ring[0]] = 1'b1;
    members[ring[1]] = 1'b1;
    write_group(80, members);
    members = '0;
    members[ring[2]] = 1'b1;
    members[ring[3]] = 1'b1;
    write_group(81, members);
    members = '0;
    foreach (ring[i]) members[ring[i]] = 1'b1;
    write_group(82, members);
    for (group = 80; group <= 82; group++) begin
      heads.delete();
      foreach (ring[i]) heads.push_back(model.destination[ring[i]].sent);
      post_to(group, 16);
      foreach (ring[i]) if (group_rows[group][ring[i]]) wait_sent(ring[i], psn_add(heads[i], 16), 1000);
      post_to(group, 2);
      cycles(40);
      foreach (ring[i]) if (group_rows[group][ring[i]]) network.send(rx[ring[i]].message(random), cycle);
      foreach (ring[i]) if (group_rows[group][ring[i]]) wait_sent(ring[i], psn_add(heads[i], 18), 1000);
      cycles(20);
      foreach (ring[i]) if (group_rows[group][ring[i]]) network.send(rx[ring[i]].message(random), cycle);
      wait_idle(1000, $sformatf("full rings of group %0d", group));
    end

    // one loss reported by a SACK after every later packet is retransmitted once
    k = destination_of(3, 6);
    configure_destination(k, 24'hFFFFFC, 16, 1, KIND_HEALTHY);
    rx[k].sack_each = 1;
    write_group(71, single_member(k));
    head = model.destination[k].sent;
    rx[k].drop_psn.push_back(psn_add(head, 2));
    post_to(71, 12);
    wait_idle(3000, "loss reported by many SACKs");
    if (model.destination[k].retransmits != 1)
      model.error($sformatf("one loss reported by many SACKs gave %0d retransmissions", model.destination[k].retransmits));

    // an ack and a timeout for one destination in one cycle
    reg_write(REG_TIMEOUT, 1);
    model.timeout_sweeps = 1;
    for (int i = 0; i < 12; i++) begin
      timed.push_back(destination_of(i % 4, 12 + i / 4));
      configure_destination(timed[i], 24'h000400, 16, 1, KIND_HEALTHY);
      set_manual(timed[i]);
      rx[timed[i]].silent = 1;
      write_group(100 + i, single_member(timed[i]));
    end
    for (int i = 0; i < 12; i++) post_to(100 + i, 2);
    timed_running = 12;
    for (int i = 0; i < 12; i++) begin
      fork
        automatic int index = i;
        ack_at_timeout(timed[index], 100 + index, index * 2 - 4);
      join_none
    end
    while (timed_running != 0) cycles(16);
    drain(6000);
    timeout_beside_held_replicas(timed);
    first_send_at_failure();
    check_counters();
  endtask

  // The scan visits a destination at a fixed phase, so the third timeout comes one period after the
  // second. The ack is placed around that edge.
  task automatic ack_at_timeout(input int d, input int group, input int early);
    longint period;
    longint due;
    int     waited;
    waited = 0;
    while (model.destination[d].timeout_rounds < 2 && waited < 8000) begin
      cycles(8);
      waited += 8;
    end
    if (model.destination[d].timeout_rounds < 2) begin
      model.error($sformatf("destination %0d: no second timeout round", d));
      timed_running--;
      return;
    end
    period = model.destination[d].last_round - model.destination[d].previous_round;
    due = model.destination[d].last_round + period - early - 1;
    manual_ack(2'd0, d, psn_add(24'h000400, 2), 16'h0, 16, int'(due - cycle));
    while (cycle < due + 600) cycles(16);
    $display("destination %0d: ack %0d cycles ahead of the third timeout, %0d timeout rounds", d, early,
             model.destination[d].timeout_rounds);
    rx[d].silent = 0;
    rx[d].manual = 0;
    rx[d].restart(psn_add(24'h000400, 2));
    post_to(group, 2);
    timed_running--;
  endtask

  // TIMEOUT BESIDE HELD REPLICAS
  // A timeout is ignored only while a replica of its own destination is queued in the engine
  // (interface specification, Timeouts and failure). In every slice a destination with one entry
  // outstanding times out a second time while iss_ready is low and the slice's eight replica
  // credits are held by first sends of the destination 32 local indices away, which differs from it
  // in the top index bit alone. The timeout must still mark its retransmission, which leaves as the
  // port opens. The second timeout comes two sweeps after the first, because its retransmission
  // re-arms the timer, so each stall is placed around that edge.
  task automatic timeout_beside_held_replicas(input int timed [$]);
    int          chosen [4] = '{8, 9, 2, 3};       // local indices 38, 2, 36 and 0
    int          targets [4];
    int          partners [4];
    int          resent [4];
    longint      due [4];
    longint      window_start [$];
    longint      window_end [$];
    int          window_of [4];
    longint      released [$];
    longint      retransmitted;
    bit [255:0]  members;
    int          done;
    int          waited;
    int          group;
    group = 119;
    members = '0;
    foreach (chosen[s]) begin
      targets[s] = timed[chosen[s]];
      partners[s] = targets[s] ^ 32;
      configure_destination(partners[s], 24'h000800, 16, 1, KIND_HEALTHY);
      members[partners[s]] = 1'b1;
      set_manual(targets[s]);
      resent[s] = model.destination[targets[s]].retransmits;
      post_to(100 + chosen[s], 1);
    end
    write_group(group, members);

    // first timeouts
    waited = 0;
    do begin
      cycles(8);
      waited += 8;
      done = 0;
      foreach (targets[s]) if (model.destination[targets[s]].retransmits > resent[s]) done++;
    end while (done != 4 && waited < 3 * SWEEP);
    foreach (targets[s]) begin
      if (model.destination[targets[s]].retransmits != resent[s] + 1) begin
        model.error($sformatf("destination %0d: no first timeout, so the held replica case was not reached", targets[s]));
        return;
      end
      // the second timeout reaches the slice
      due[s] = model.destination[targets[s]].last_round + 2 * SWEEP - TIMEOUT_TO_PORT;
    end

    // stalls, merged where they meet
    foreach (window_of[s]) window_of[s] = -1;
    for (int n = 0; n < 4; n++) begin
      int first;
      first = -1;
      foreach (due[s]) if (window_of[s] < 0 && (first < 0 || due[s] < due[first])) first = s;
      if (window_end.size() != 0 && due[first] - HELD_LEAD <= window_end[$]) begin
        window_end[$] = due[first] + HELD_TAIL;
      end else begin
        window_start.push_back(due[first] - HELD_LEAD);
        window_end.push_back(due[first] + HELD_TAIL);
      end
      window_of[first] = window_end.size() - 1;
    end
    foreach (window_start[w]) begin
      while (cycle < window_start[w]) cycles(1);
      issue_mode = READY_LOW;
      post_to(group, 12);
      while (cycle < window_end[w]) cycles(1);
      issue_mode = READY_HIGH;
      released.push_back(cycle);
    end

    // second timeouts, and a lost one shows as a late retransmission
    waited = 0;
    do begin
      cycles(8);
      waited += 8;
      done = 0;
      foreach (targets[s]) if (model.destination[targets[s]].retransmits > resent[s] + 1) done++;
    end while (done != 4 && waited < 3 * SWEEP);
    foreach (targets[s]) begin
      retransmitted = model.destination[targets[s]].last_round;
      $display("timeout beside held replicas: destination %0d retransmitted %0d cycles after the stall beside destination %0d ended",
               targets[s], retransmitted - released[window_of[s]], partners[s]);
      if (model.destination[targets[s]].retransmits != resent[s] + 2 || retransmitted < released[window_of[s]] ||
          retransmitted > released[window_of[s]] + HELD_TAIL + TIMEOUT_LATE)
        model.error($sformatf("destination %0d: no retransmission within %0d cycles of the stall from cycle %0d to %0d, in which its timeout was due",
                              targets[s], HELD_TAIL + TIMEOUT_LATE, window_start[window_of[s]], released[window_of[s]]));
      manual_ack(2'd0, targets[s], model.destination[targets[s]].sent, 16'h0, 16, 0);
    end
    wait_idle(2000, "timeouts beside held replicas");
  endtask

  // FIRST SEND AT A FAILING TIMEOUT
  // A failed destination gets no replica after the timeout that failed it (interface specification,
  // Timeouts and failure). The slice judges a timeout against the replicas in flight, so a first
  // send picked at the two edges after that lookup must be dropped as it is fetched. Nine
  // destinations in slices 0 and 2 with groups of their own each have one entry sent and never
  // acknowledged, with RETRY_LIMIT 2. The first timeout's retransmission gives the timer's phase, and
  // the second timeout comes two sweeps later. A post is then placed so that its first send is
  // picked from one edge before to three edges after the edge that loads the lookup of the failing
  // timeout. The post-to-replica latency is measured on each destination's first entry.
  task automatic first_send_at_failure();
    int          groups [9] = '{90, 94, 100, 104, 108, 92, 102, 106, 110};
    int          after_lookup [9] = '{-1, 0, 1, 2, 3, 0, 1, 2, 3};   // edges from the lookup to the first send's pick
    int          targets [9];
    int          first_chunk [9];
    int          second_chunk [9];
    longint      latency [9];
    longint      queue_at [9];
    int          first;
    int          resent;
    int          waited;
    int          sent [4];
    int          held [4];
    int          d;
    string       outcome;
    string       first_outcome;
    reg_write(REG_RETRY_LIMIT, 2);
    model.retry_limit = 2;
    foreach (groups[i]) begin
      for (int b = 0; b < 256; b++) if (group_rows[groups[i]][b]) targets[i] = b;
      configure_destination(targets[i], 24'h000600, 16, 1, KIND_FAILING);
      rx[targets[i]].silent = 1;
    end

    // one entry each, posted alone so that each gives the latency of an idle engine
    foreach (groups[i]) begin
      d = targets[i];
      first_chunk[i] = model.chunk.size();
      post_to(groups[i], 1);
      wait_sent(d, psn_add(24'h000600, 1), 200);
      latency[i] = model.destination[d].last_first_send - model.chunk[first_chunk[i]].post_time;
      cycles(8);
    end
    waited = 0;
    do begin
      cycles(8);
      waited += 8;
      resent = 0;
      foreach (targets[i]) if (model.destination[targets[i]].retransmits != 0) resent++;
    end while (resent != 9 && waited < 3 * SWEEP);

    // The retransmission is picked two edges after its lookup, and a post is queued two edges before
    // it is accepted.
    foreach (targets[i]) begin
      if (model.destination[targets[i]].retransmits == 0) begin
        model.error($sformatf("destination %0d: no first timeout, so the failing timeout case was not reached", targets[i]));
        return;
      end
      queue_at[i] = model.destination[targets[i]].last_round + 2 * SWEEP + after_lookup[i] - 2 - latency[i] - 2;
    end
    first = model.chunk.size();
    for (int n = 0; n < 9; n++) begin
      int next;
      next = -1;
      foreach (queue_at[i]) if (queue_at[i] >= 0 && (next < 0 || queue_at[i] < queue_at[next])) next = i;
      while (cycle < queue_at[next]) cycles(1);
      second_chunk[next] = first + n;
      post_to(groups[next], 1);
      queue_at[next] = -1;
    end
    cycles(SWEEP / 4);

    // A destination whose first send went out before the lookup survives that timeout and is
    // acknowledged instead.
    sent = '{0, 0, 0, 0};
    held = '{0, 0, 0, 0};
    foreach (targets[i]) begin
      d = targets[i];
      if (model.chunk[second_chunk[i]].sent[d]) sent[d / 64]++;
      else held[d / 64]++;
      outcome = model.chunk[second_chunk[i]].sent[d] ? "left" : "did not leave";
      first_outcome = model.chunk[first_chunk[i]].completed ? "failed" : "survived";
      $display("first send at a failing timeout: destination %0d, first send picked %0d edges after the lookup %s, and the destination %s",
               d, after_lookup[i], outcome, first_outcome);
      if (!model.chunk[first_chunk[i]].completed) begin
        model.set_kind(d, KIND_HEALTHY);
        manual_ack(2'd0, d, model.destination[d].sent, 16'h0, 16, 0);
      end
    end
    wait_idle(2000, "first send at a failing timeout");
    foreach (sent[s])
      if ((s == 0 || s == 2) && (sent[s] == 0 || held[s] == 0))
        model.error($sformatf("first send at a failing timeout: in slice %0d, %0d first sends left and %0d did not, so the picks did not straddle the timeout's lookup",
                              s, sent[s], held[s]));
    reg_write(REG_RETRY_LIMIT, 4);
    model.retry_limit = 4;
  endtask

  // LONG ISSUE STALL
  // Three stalls of different lengths release the queued replicas at different phases of the timer
  // scan.
  task automatic test_issue_stall();
    longint stall;
    watchdog_limit = 60000;
    setup_registers(1, 2);
    traffic_setup(8, 4, 300, 8);
    set_enable(1);
    feeding = 1;
    cycles(2000);
    for (int round = 0; round < 3; round++) begin
      stall = 2 * longint'(model.retry_limit) * (model.timeout_sweeps + 1) * SWEEP + round * 173;
      $display("iss_ready held low for %0d cycles from cycle %0d", stall, cycle);
      issue_mode = READY_LOW;
      cycles(int'(stall));
      issue_mode = READY_HIGH;
      cycles(1500);
    end
    drain(10000);
    check_counters();
  endtask

  // ONE SLICE
  task automatic test_single_slice();
    longint      start_cycle;
    int unsigned start_replicas;
    real         utilization;
    watchdog_limit = 50000;
    setup_registers(8, 4);
    active.delete();
    for (int i = 0; i < 24; i++) begin
      configure_destination(destination_of(2, i), 24'hFFFFF9, 16, 1, KIND_HEALTHY);
      active.push_back(destination_of(2, i));
    end
    set_receivers(4, 48, 16, 48, 0, 0);
    feed_groups.delete();
    for (int g = 0; g < 2; g++) begin
      write_group(g, random_members(800, 20));
      feed_groups.push_back(g);
    end
    set_enable(1);
    feed_depth = 8;
    feeding = 1;
    cycles(2000);
    start_cycle = cycle;
    start_replicas = model.replicas;
    cycles(8000);
    utilization = 100.0 * real'(model.replicas - start_replicas) / real'(cycle - start_cycle);
    drain(10000);
    check_counters();
    $display("FIGURE single_slice_utilization_pct %0.2f", utilization);
    if (utilization < 70.0)
      model.error($sformatf("one slice issued %0.2f%% of cycles, about 75%% expected", utilization));
  endtask

  // MAIN
  // Each test runs in a process of its own, which keeps the compiled processes small. Tests named
  // together, separated by commas, run one after another in one simulation.
  bit    bench_ready = 1'b0;
  event  test_started;
  string test_run;
  string test_list [$];

  initial begin : main
    int seed;
    int start;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name.getc(0)));
    test_run = test_name;
    start = 0;
    for (int i = 0; i <= test_run.len(); i++) begin
      if (i == test_run.len() || test_run[i] == ",") begin
        test_list.push_back(test_run.substr(start, i - 1));
        start = i + 1;
      end
    end
    test_name = test_list.pop_front();
    model = new();
    void'($value$plusargs("trace=%d", model.traced));
    network = new();
    foreach (rx[d]) rx[d] = new(d);
    foreach (group_rows[g]) group_rows[g] = '0;
    foreach (row_valid[g, s]) row_valid[g][s] = 0;
    $display("test %s, seed %0d, packet clock period %0.4f ns, %0d destinations per slice",
             test_run, seed, period_ns, DESTS_PER_SLICE);
    reset_both();
    foreach (test_list[i]) known_test(test_list[i]);
    known_test(test_name);
    bench_ready = 1'b1;
  end

  task automatic known_test(input string name);
    case (name)
      "workload", "sack_latency", "packet_reset", "apb_reset", "backpressure", "loss_recovery", "registers",
      "ack_rules", "hazards", "issue_stall", "single_slice", "pending_access", "sustained_posting",
      "completion_stall": begin
      end
      default: begin
        model.error($sformatf("unknown test %s", name));
        conclude();
      end
    endcase
  endtask

  // The next test starts from a reset of both domains with the traffic settings at their defaults.
  task automatic next_test();
    if (test_list.size() == 0) begin
      conclude();
    end else begin
      feeding = 0;
      feed_groups.delete();
      feed_depth = 6;
      post_queue.delete();
      post_gap_permille = 0;
      issue_mode = READY_HIGH;
      completion_mode = READY_HIGH;
      @(posedge apb_pclk);
      #(APB_PERIOD_NS / 4.0);
      if (near_packet_edge()) #0.1;
      reset_both();
      test_name = test_list.pop_front();
      $display("test %s starts at cycle %0d", test_name, cycle);
      -> test_started;
    end
  endtask

  task automatic conclude();
    model.report();
    if (apb_accesses != 0)
      $display("APB: %0d accesses, %0d to %0d wait states", apb_accesses, apb_fewest_waits, apb_most_waits);
    $display("test %s ended at cycle %0d", test_run, cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s, the first at %s", model.errors, test_run, model.first_error);
      $fatal(1, "testbench errors");
    end
    $finish;
  endtask

  initial begin
    wait (bench_ready);
    while (test_name != "workload") @(test_started);
    test_workload();
    next_test();
  end

  initial begin
    wait (bench_ready);
    while (test_name != "sack_latency") @(test_started);
    test_sack_latency();
    next_test();
  end

  initial begin
    wait (bench_ready);
    while (test_name != "packet_reset") @(test_started);
    test_packet_reset();
    next_test();
  end

  initial begin
    wait (bench_ready);
    while (test_name != "apb_reset") @(test_started);
    test_apb_reset();
    next_test();
  end

  initial begin
    wait (bench_ready);
    while (test_name != "backpressure") @(test_started);
    test_backpressure();
    next_test();
  end

  initial begin
    wait (bench_ready);
    while (test_name != "loss_recovery") @(test_started);
    test_loss_recovery();
    next_test();
  end

  initial begin
    wait (bench_ready);
    while (test_name != "registers") @(test_started);
    test_registers();
    next_test();
  end

  initial begin
    wait (bench_ready);
    while (test_name != "ack_rules") @(test_started);
    test_ack_rules();
    next_test();
  end

  initial begin
    wait (bench_ready);
    while (test_name != "hazards") @(test_started);
    test_hazards();
    next_test();
  end

  initial begin
    wait (bench_ready);
    while (test_name != "issue_stall") @(test_started);
    test_issue_stall();
    next_test();
  end

  initial begin
    wait (bench_ready);
    while (test_name != "single_slice") @(test_started);
    test_single_slice();
    next_test();
  end

  initial begin
    wait (bench_ready);
    while (test_name != "pending_access") @(test_started);
    test_pending_access();
    next_test();
  end

  initial begin
    wait (bench_ready);
    while (test_name != "sustained_posting") @(test_started);
    test_sustained_posting();
    next_test();
  end

  initial begin
    wait (bench_ready);
    while (test_name != "completion_stall") @(test_started);
    test_completion_stall();
    next_test();
  end

endmodule
