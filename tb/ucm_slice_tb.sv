// =============================================================================
// ucm_slice_tb.sv: self-checking testbench of the matcher slice
// =============================================================================

module ucm_slice_tb;

  import ucm_tb_pkg::*;

  // ===========================================================================
  // Bench limits
  // ===========================================================================

  // Resets last the specification's minimum: 16 clk cycles for rst_n, which
  // are also the 8 lite_clk cycles of lite_rst_n
  localparam int  RESET_CYCLES          = 16;
  localparam int  POWER_UP_CYCLES       = 32;

  // A command answers within 16 lite_clk cycles of its W handshake
  localparam int  LITE_ACCEPT_LIMIT     = 64;
  localparam int  LITE_RESPONSE_LIMIT   = 24;

  // The specification bounds no READY after a reset, so the first transfer
  // after one is allowed these cycles past the end of the reset
  localparam int  POST_RESET_CORE_LIMIT = 4;
  localparam int  POST_RESET_LITE_LIMIT = 8;

  // Run sizes and watchdogs
  localparam int  MAX_SERIALS           = 16384;
  localparam int  MAX_ERRORS            = 10;
  localparam int  LONE_IDLE_CYCLES      = 8;
  localparam int  PROGRESS_LIMIT        = 20000;
  localparam int  DRAIN_POLL_LIMIT      = 400;
  localparam int  RESET_ROUNDS          = 2;

  // Rate and loop latency bars
  localparam real MIN_STEPS_PER_PIPE    = 0.75;
  localparam real MAX_CYCLES_PER_STEP   = 6.0;

  // ===========================================================================
  // Slice ports
  // ===========================================================================

  logic         clk;
  logic         lite_clk;
  logic         rst_n                = 1'b0;
  logic         lite_rst_n           = 1'b0;

  logic         s_axis_req_tvalid    = 1'b0;
  logic         s_axis_req_tready;
  logic [255:0] s_axis_req_tdata     = '0;
  logic [31:0]  s_axis_req_tkeep     = '0;
  logic         s_axis_req_tlast     = 1'b0;
  logic [15:0]  s_axis_req_tuser     = '0;

  logic         m_axis_res_tvalid;
  logic         m_axis_res_tready    = 1'b0;
  logic [63:0]  m_axis_res_tdata;

  logic         s_axil_awvalid       = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr        = '0;
  logic         s_axil_wvalid        = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata         = '0;
  logic [3:0]   s_axil_wstrb         = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready        = 1'b1;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid       = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr        = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready        = 1'b1;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic         scan_en              = 1'b0;
  logic [7:0]   scan_in              = '0;
  logic [7:0]   scan_out;

  ucm_slice dut (
    .clk               (clk),
    .lite_clk          (lite_clk),
    .rst_n             (rst_n),
    .lite_rst_n        (lite_rst_n),
    .s_axis_req_tvalid (s_axis_req_tvalid),
    .s_axis_req_tready (s_axis_req_tready),
    .s_axis_req_tdata  (s_axis_req_tdata),
    .s_axis_req_tkeep  (s_axis_req_tkeep),
    .s_axis_req_tlast  (s_axis_req_tlast),
    .s_axis_req_tuser  (s_axis_req_tuser),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (m_axis_res_tready),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // lite_clk toggles on every rising edge of clk, so its rising edges
  // coincide with every other rising edge of clk.
  real period_ns = 1.06667;

  initial begin
    clk      = 1'b0;
    lite_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk      = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  // ===========================================================================
  // Case data
  // ===========================================================================

  logic [31:0]  meta           [8];
  logic [271:0] image_writes   [MAX_WRITES];
  logic [271:0] update_writes  [MAX_WRITES];
  logic [271:0] reuse_writes   [MAX_WRITES];
  logic [271:0] table_writes   [MAX_WRITES];
  logic [307:0] beats          [MAX_BEATS];
  logic [79:0]  results_old    [MAX_REQUESTS];
  logic [79:0]  results_new    [MAX_REQUESTS];
  logic [79:0]  results_reuse  [MAX_REQUESTS];
  int           first_beat     [MAX_REQUESTS];
  int           flow_number    [logic [15:0]];

  int           write_total    = 0;
  int           beat_total     = 0;
  int           request_total  = 0;
  int           step_total     = 0;
  int           update_total   = 0;
  int           reuse_total    = 0;
  int           table_total    = 0;

  // Trie image as written over AXI4-Lite
  logic [255:0] node_image     [8][256];
  bit           node_known     [8][256];
  logic [31:0]  table_image    [3][256];
  int           known_words    [$];
  logic [31:0]  stage_image    [8];
  bit           stage_known    [8];

  // ===========================================================================
  // Run control, written by the test sequence
  // ===========================================================================

  bit           traffic_on           = 1'b0;
  int           traffic_mode         = TRAFFIC_FULL;
  bit           traffic_loop         = 1'b0;
  int           traffic_gap_percent  = 0;
  int           result_mode          = RESULT_ALWAYS;
  int           result_ready_percent = 50;
  int           expect_mode          = EXPECT_CASE;
  longint       watchdog_cycles      = 400000;

  // With epoch_tags set, flow IDs are renumbered and carry the count of core
  // resets in bits 15:12, so that a result of a request accepted before a
  // reset cannot pass for one accepted after it
  bit           epoch_tags           = 1'b0;

  int           reset_plan_id        = 0;
  int           reset_plan_kind      = RESET_CORE;
  int           reset_plan_trigger   = TRIGGER_CYCLE;
  int           reset_plan_offset    = 0;
  longint       reset_plan_cycle     = 0;

  // ===========================================================================
  // Core side state
  // ===========================================================================

  longint       cycle                = 0;
  logic [3:0]   core_rst_history     = 4'b0000;
  logic [3:0]   lite_rst_history     = 4'b0000;
  bit           checks_armed         = 1'b0;
  int           error_count          = 0;
  bit           finished             = 1'b0;

  // One generator for the clocked side and one for the test sequence, so
  // that neither depends on the order in which the two run
  logic [63:0]  core_random_state    = 64'h0123456789ABCDEF;
  logic [63:0]  main_random_state    = 64'hFEDCBA9876543210;

  // Request records, indexed by serial number in order of acceptance
  int           record_request       [MAX_SERIALS];
  logic [15:0]  record_flow          [MAX_SERIALS];
  logic [63:0]  record_expected      [MAX_SERIALS];
  logic [63:0]  record_alternative   [MAX_SERIALS];
  bit           record_has_alternative [MAX_SERIALS];
  longint       record_first         [MAX_SERIALS];
  longint       record_last          [MAX_SERIALS];
  longint       record_result        [MAX_SERIALS];
  int           outstanding          [$];

  // Request driver
  int           epoch                = 0;
  int           next_request         = 0;
  int           beat_cursor          = 0;
  bit           packet_started       = 1'b0;
  int           current_serial       = 0;
  int           serial_count         = 0;
  int           requests_sent        = 0;
  int           requests_dropped     = 0;
  int           lone_idle            = 0;

  // Result monitor
  int           results_seen         = 0;
  bit           result_held          = 1'b0;
  logic [63:0]  held_beat            = '0;
  int           stress_kind          = RESULT_ALWAYS;
  int           stress_remaining     = 0;
  longint       first_accept_cycle   = -1;
  longint       last_result_cycle    = -1;
  realtime      first_accept_time    = 0.0;
  realtime      last_result_time     = 0.0;
  longint       last_progress_cycle  = 0;

  // Reset generator
  int           reset_done_id        = 0;
  bit           reset_waiting        = 1'b0;
  longint       reset_fire_cycle     = -1;
  int           reset_remaining      = POWER_UP_CYCLES;
  bit           post_reset_watch     = 1'b0;
  longint       post_reset_deadline  = 0;
  longint       post_reset_released  = 0;

  // AXI4-Lite monitor
  int           writes_open          = 0;
  int           reads_open           = 0;

  // Clk cycles of the master's last write handshake and write response
  longint       lite_write_cycle     = 0;
  longint       lite_response_cycle  = 0;

  // A domain is in reset from the fourth edge at which its reset input is
  // sampled low, since the assertion also passes the two-stage synchronizer
  // before the flip-flops reset, until two edges after the input rises. The
  // histories hold the samples of the three edges before this one.
  wire core_in_reset = (!rst_n && core_rst_history[2:0] == 3'b000) || (rst_n && core_rst_history[1:0] != 2'b11);
  wire lite_in_reset = (!lite_rst_n && lite_rst_history[2:0] == 3'b000)
                       || (lite_rst_n && lite_rst_history[1:0] != 2'b11);
  wire core_reset_entry = !rst_n && core_rst_history == 4'b1000;

  // ===========================================================================
  // Errors and the end of a run
  // ===========================================================================

  function automatic void report_error(string text);
    if (finished)
      return;
    $display("ERROR cycle %0d: %s", cycle, text);
    error_count++;
    if (error_count >= MAX_ERRORS) begin
      finished = 1'b1;
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $fatal(1, "run stopped");
    end
  endfunction

  function automatic void stop_run(string text);
    if (finished)
      return;
    finished = 1'b1;
    $display("ERROR cycle %0d: %s", cycle, text);
    $display("BENCH FAIL: %s", text);
    $fatal(1, "run stopped");
  endfunction

  function automatic void end_run();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  // ===========================================================================
  // Expected results
  // ===========================================================================

  function automatic logic [63:0] with_flow(logic [79:0] line, logic [15:0] flow);
    logic [63:0] beat;
    beat       = line[63:0];
    beat[15:0] = flow;
    return beat;
  endfunction

  function automatic void set_expectation(int serial, int request, logic [15:0] flow, int mode);
    record_has_alternative[serial] = 1'b0;
    record_alternative[serial]     = '0;
    case (mode)
      EXPECT_OLD_OR_NEW: begin
        record_expected[serial]        = with_flow(results_old[request], flow);
        record_alternative[serial]     = with_flow(results_new[request], flow);
        record_has_alternative[serial] = 1'b1;
      end
      EXPECT_NEW:
        record_expected[serial] = with_flow(results_new[request], flow);
      EXPECT_NEW_OR_REUSE: begin
        record_expected[serial]        = with_flow(results_new[request], flow);
        record_alternative[serial]     = with_flow(results_reuse[request], flow);
        record_has_alternative[serial] = 1'b1;
      end
      EXPECT_REUSE:
        record_expected[serial] = with_flow(results_reuse[request], flow);
      default:
        record_expected[serial] = with_flow(results_old[request], flow);
    endcase
  endfunction

  // ===========================================================================
  // Core side: request driver, result monitor, reset generator
  // ===========================================================================

  function automatic void discard_outstanding();
    requests_dropped = requests_dropped + outstanding.size();
    outstanding.delete();
    epoch         = epoch + 1;
    result_held   = 1'b0;
    if (packet_started) begin
      packet_started = 1'b0;
      beat_cursor    = first_beat[next_request];
    end
  endfunction

  function automatic void accept_beat();
    int serial;
    if (!packet_started) begin
      if (serial_count >= MAX_SERIALS)
        stop_run("more requests than the bench records");
      serial                   = serial_count;
      serial_count             = serial_count + 1;
      record_request[serial]   = next_request;
      record_flow[serial]      = s_axis_req_tuser;
      record_first[serial]     = cycle;
      record_last[serial]      = -1;
      record_result[serial]    = -1;
      set_expectation(serial, next_request, s_axis_req_tuser, expect_mode);
      outstanding.push_back(serial);
      current_serial           = serial;
      packet_started           = 1'b1;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
        first_accept_time  = $realtime;
      end
    end
    last_progress_cycle = cycle;

    if (s_axis_req_tlast) begin
      record_last[current_serial] = cycle;
      packet_started              = 1'b0;
      requests_sent               = requests_sent + 1;
      next_request                = next_request + 1;
      if (next_request == request_total && traffic_loop)
        next_request = 0;
      if (next_request < request_total)
        beat_cursor = first_beat[next_request];
    end else begin
      beat_cursor = beat_cursor + 1;
    end
  endfunction

  function automatic void check_result(logic [63:0] beat);
    logic [15:0] flow;
    int          position;
    int          serial;
    bit          found;
    flow     = beat[15:0];
    position = -1;

    if (epoch_tags && flow[15:12] != epoch[3:0]) begin
      report_error($sformatf("result of a request accepted before the last core reset: %s", describe_result(beat)));
      return;
    end

    foreach (outstanding[i]) begin
      if (position < 0 && record_flow[outstanding[i]] == flow)
        position = i;
    end
    if (position < 0) begin
      report_error($sformatf("result with no outstanding request of its flow: %s", describe_result(beat)));
      return;
    end

    serial = outstanding[position];
    if (beat != record_expected[serial] && !(record_has_alternative[serial] && beat == record_alternative[serial])) begin
      found = 1'b0;
      for (int i = position + 1; i < outstanding.size(); i++) begin
        if (!found && record_flow[outstanding[i]] == flow && beat == record_expected[outstanding[i]]) begin
          found = 1'b1;
          report_error($sformatf("flow %04h out of order: the result of request %0d (serial %0d) left before that of request %0d (serial %0d)",
                                 flow, record_request[outstanding[i]], outstanding[i], record_request[serial], serial));
        end
      end
      if (!found) begin
        report_error($sformatf("request %0d (serial %0d, accepted at cycle %0d) gave a wrong result", record_request[serial],
                               serial, record_first[serial]));
        $display("  expected %s", describe_result(record_expected[serial]));
        if (record_has_alternative[serial])
          $display("        or %s", describe_result(record_alternative[serial]));
        $display("      seen %s", describe_result(beat));
      end
    end

    outstanding.delete(position);
    record_result[serial] = cycle;
    results_seen          = results_seen + 1;
    last_result_cycle     = cycle;
    last_result_time      = $realtime;
    last_progress_cycle   = cycle;
    lone_idle             = 0;
  endfunction

  task automatic drive_request(bit accepted);
    logic [307:0] line;
    bit           present;

    if (!rst_n) begin
      s_axis_req_tvalid <= 1'b0;
      if (packet_started) begin
        packet_started = 1'b0;
        beat_cursor    = first_beat[next_request];
      end
      return;
    end

    // A beat once presented is held until it is accepted
    if (s_axis_req_tvalid && !accepted)
      return;

    present = 1'b0;
    if (packet_started)
      present = 1'b1;
    else if (traffic_on && next_request < request_total) begin
      if (traffic_mode == TRAFFIC_LONE)
        present = outstanding.size() == 0 && lone_idle >= LONE_IDLE_CYCLES;
      else
        present = 1'b1;
    end
    if (present && traffic_mode == TRAFFIC_RANDOM && (next_random(core_random_state) % 100) < traffic_gap_percent)
      present = 1'b0;

    if (present) begin
      line = beats[beat_cursor];
      s_axis_req_tvalid <= 1'b1;
      s_axis_req_tdata  <= line[255:0];
      s_axis_req_tuser  <= epoch_tags ? {epoch[3:0], 12'(flow_number[line[271:256]])} : line[271:256];
      s_axis_req_tkeep  <= line[303:272];
      s_axis_req_tlast  <= line[304];
    end else begin
      s_axis_req_tvalid <= 1'b0;
    end
  endtask

  task automatic drive_result_ready();
    int choice;
    case (result_mode)
      RESULT_ALWAYS: m_axis_res_tready <= 1'b1;
      RESULT_STALL:  m_axis_res_tready <= 1'b0;
      RESULT_RANDOM: m_axis_res_tready <= (next_random(core_random_state) % 100) < result_ready_percent;
      default: begin
        // Segments of random, free, long-stalled and briefly stalled results
        if (stress_remaining == 0) begin
          choice = next_random(core_random_state) % 100;
          if (choice < 35) begin
            stress_kind      = RESULT_RANDOM;
            stress_remaining = 50 + next_random(core_random_state) % 350;
          end else if (choice < 60) begin
            stress_kind      = RESULT_ALWAYS;
            stress_remaining = 20 + next_random(core_random_state) % 180;
          end else if (choice < 85) begin
            stress_kind      = RESULT_STALL;
            stress_remaining = 200 + next_random(core_random_state) % 1300;
          end else begin
            stress_kind      = RESULT_STALL;
            stress_remaining = 1 + next_random(core_random_state) % 16;
          end
        end
        stress_remaining = stress_remaining - 1;
        case (stress_kind)
          RESULT_ALWAYS: m_axis_res_tready <= 1'b1;
          RESULT_STALL:  m_axis_res_tready <= 1'b0;
          default:       m_axis_res_tready <= (next_random(core_random_state) % 100) < 50;
        endcase
      end
    endcase
  endtask

  task automatic run_reset_generator(bit lite_edge);
    if (reset_plan_id != reset_done_id && !reset_waiting && reset_remaining == 0) begin
      reset_waiting    = 1'b1;
      reset_fire_cycle = reset_plan_trigger == TRIGGER_CYCLE ? reset_plan_cycle : -1;
    end

    if (reset_waiting && reset_fire_cycle < 0 && lite_edge) begin
      if (reset_plan_trigger == TRIGGER_COMMAND && s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready
          && s_axil_awaddr == REG_COMMAND)
        reset_fire_cycle = cycle + reset_plan_offset;
      if (reset_plan_trigger == TRIGGER_READ && s_axil_arvalid && s_axil_arready)
        reset_fire_cycle = cycle + reset_plan_offset;
    end

    if (reset_waiting && reset_fire_cycle >= 0 && cycle >= reset_fire_cycle) begin
      if ((reset_plan_kind & RESET_CORE) != 0)
        rst_n <= 1'b0;
      if ((reset_plan_kind & RESET_LITE) != 0)
        lite_rst_n <= 1'b0;
      reset_remaining   = RESET_CYCLES;
      reset_waiting     = 1'b0;
      reset_done_id     = reset_plan_id;
      $display("cycle %0d: %s asserted for %0d clk cycles", cycle, reset_name(reset_plan_kind), RESET_CYCLES);
    end else if (reset_remaining > 0) begin
      reset_remaining = reset_remaining - 1;
      if (reset_remaining == 0) begin
        rst_n      <= 1'b1;
        lite_rst_n <= 1'b1;
        if (!checks_armed)
          checks_armed = 1'b1;
      end
    end
  endtask

  always @(posedge clk) begin
    bit accepted;
    cycle            <= cycle + 1;
    core_rst_history <= {core_rst_history[2:0], rst_n};

    // Core reset at the ports
    if (core_reset_entry)
      discard_outstanding();
    if (checks_armed && core_in_reset) begin
      if (s_axis_req_tready)
        report_error("s_axis_req_tready high while the core is in reset");
      if (m_axis_res_tvalid)
        report_error("m_axis_res_tvalid high while the core is in reset");
    end

    // Request beats
    accepted = s_axis_req_tvalid && s_axis_req_tready && !core_in_reset;
    if (accepted)
      accept_beat();

    // First request beat after a core reset
    if (post_reset_watch) begin
      if (accepted) begin
        post_reset_watch = 1'b0;
        $display("cycle %0d: first request beat after the core reset accepted at clk edge %0d after the rise", cycle,
                 cycle - post_reset_released + 1);
      end else if (cycle >= post_reset_deadline) begin
        post_reset_watch = 1'b0;
        report_error($sformatf("request beat presented in the first cycle after the core reset not accepted within %0d cycles of its end",
                               POST_RESET_CORE_LIMIT));
      end
    end
    if (rst_n && !core_rst_history[0] && checks_armed && traffic_on && !post_reset_watch) begin
      post_reset_watch    = 1'b1;
      post_reset_released = cycle;
      post_reset_deadline = cycle + 2 + POST_RESET_CORE_LIMIT;
    end

    // Result beats
    if (m_axis_res_tvalid && !core_in_reset) begin
      if (result_held && m_axis_res_tdata != held_beat)
        report_error($sformatf("result beat changed while held: %s", describe_result(m_axis_res_tdata)));
      if (m_axis_res_tready) begin
        check_result(m_axis_res_tdata);
        result_held = 1'b0;
      end else begin
        result_held = 1'b1;
        held_beat   = m_axis_res_tdata;
      end
    end else begin
      if (result_held && !core_in_reset)
        report_error("m_axis_res_tvalid fell before the result beat was accepted");
      result_held = 1'b0;
    end
    if (lone_idle < LONE_IDLE_CYCLES)
      lone_idle = lone_idle + 1;

    // Drivers
    run_reset_generator(lite_clk);
    drive_request(accepted);
    drive_result_ready();

    // Watchdogs
    if (cycle >= watchdog_cycles)
      stop_run($sformatf("watchdog: the run exceeded %0d clk cycles", watchdog_cycles));
    if (outstanding.size() > 0 && result_mode != RESULT_STALL && cycle - last_progress_cycle > PROGRESS_LIMIT)
      stop_run($sformatf("watchdog: no request accepted and no result for %0d cycles with %0d requests outstanding",
                         PROGRESS_LIMIT, outstanding.size()));
  end

  // ===========================================================================
  // AXI4-Lite monitor
  // ===========================================================================

  always @(posedge lite_clk) begin
    lite_rst_history <= {lite_rst_history[2:0], lite_rst_n};

    if (checks_armed && lite_in_reset && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid
                                          || s_axil_rvalid))
      report_error("AXI4-Lite READY or VALID high while the AXI4-Lite side is in reset");
    if (checks_armed && core_in_reset && (s_axil_awready || s_axil_wready || s_axil_arready))
      report_error("AXI4-Lite READY high while the core is in reset");
    if (s_axil_awvalid && s_axil_wvalid && s_axil_awready != s_axil_wready)
      report_error("AWREADY and WREADY not raised together");

    if (lite_in_reset) begin
      writes_open = 0;
      reads_open  = 0;
    end else begin
      if (s_axil_bvalid && s_axil_bready) begin
        if (writes_open == 0)
          report_error("AXI4-Lite write response with no write outstanding");
        else
          writes_open = writes_open - 1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (reads_open == 0)
          report_error("AXI4-Lite read response with no read outstanding");
        else
          reads_open = reads_open - 1;
      end
      if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready)
        writes_open = writes_open + 1;
      if (s_axil_arvalid && s_axil_arready)
        reads_open = reads_open + 1;
    end
  end

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  // Presents a write, a read or both in the same cycle and waits for their
  // responses. A transfer is lost when the AXI4-Lite reset cuts it off.
  // The master samples at rising edges and drives at falling edges of clk,
  // because Verilator lets a process that resumes on a rising edge change
  // inputs that the slice samples on that same edge.
  task automatic lite_access(input bit write_enable, input logic [11:0] write_address, input logic [31:0] write_data,
                             input logic [3:0] write_strobe, input bit read_enable, input logic [11:0] read_address,
                             output logic [1:0] write_response, output logic [31:0] read_data,
                             output logic [1:0] read_response, output bit lost,
                             output int write_wait, output int read_wait);
    bit write_accepted;
    bit write_done;
    bit read_accepted;
    bit read_done;
    bit drop_write;
    bit drop_read;
    int edges;
    int write_edge;
    int read_edge;

    write_accepted = !write_enable;
    write_done     = !write_enable;
    read_accepted  = !read_enable;
    read_done      = !read_enable;
    write_response = RESP_OKAY;
    read_data      = '0;
    read_response  = RESP_OKAY;
    lost           = 1'b0;
    write_wait     = 0;
    read_wait      = 0;
    write_edge     = 0;
    read_edge      = 0;
    edges          = 0;

    @(negedge clk);
    if (write_enable) begin
      s_axil_awaddr  <= write_address;
      s_axil_wdata   <= write_data;
      s_axil_wstrb   <= write_strobe;
      s_axil_awvalid <= 1'b1;
      s_axil_wvalid  <= 1'b1;
    end
    if (read_enable) begin
      s_axil_araddr  <= read_address;
      s_axil_arvalid <= 1'b1;
    end

    while (!(write_done && read_done)) begin
      @(posedge lite_clk);
      edges++;
      if (!lite_rst_n) begin
        @(negedge clk);
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid  <= 1'b0;
        s_axil_arvalid <= 1'b0;
        lost = 1'b1;
        return;
      end

      // Responses belong to transfers accepted at earlier edges
      if (write_accepted && !write_done && s_axil_bvalid && s_axil_bready) begin
        write_response      = s_axil_bresp;
        write_done          = 1'b1;
        lite_response_cycle = cycle;
      end
      if (read_accepted && !read_done && s_axil_rvalid && s_axil_rready) begin
        read_data     = s_axil_rdata;
        read_response = s_axil_rresp;
        read_done     = 1'b1;
      end

      drop_write = 1'b0;
      drop_read  = 1'b0;
      if (!write_accepted && s_axil_awready && s_axil_wready) begin
        write_accepted   = 1'b1;
        write_wait       = edges;
        write_edge       = edges;
        drop_write       = 1'b1;
        lite_write_cycle = cycle;
      end
      if (!read_accepted && s_axil_arready) begin
        read_accepted = 1'b1;
        read_wait     = edges;
        read_edge     = edges;
        drop_read     = 1'b1;
      end

      if ((!write_accepted || !read_accepted) && edges > LITE_ACCEPT_LIMIT) begin
        if (!write_accepted)
          report_error($sformatf("AXI4-Lite write to %03h not accepted within %0d lite_clk cycles", write_address,
                                 LITE_ACCEPT_LIMIT));
        else
          report_error($sformatf("AXI4-Lite read of %03h not accepted within %0d lite_clk cycles", read_address,
                                 LITE_ACCEPT_LIMIT));
        drop_write = 1'b1;
        drop_read  = 1'b1;
        lost       = 1'b1;
      end
      if ((write_accepted && !write_done && edges - write_edge > LITE_RESPONSE_LIMIT)
          || (read_accepted && !read_done && edges - read_edge > LITE_RESPONSE_LIMIT)) begin
        if (!write_done)
          report_error($sformatf("AXI4-Lite write to %03h got no response within %0d lite_clk cycles", write_address,
                                 LITE_RESPONSE_LIMIT));
        else
          report_error($sformatf("AXI4-Lite read of %03h got no response within %0d lite_clk cycles", read_address,
                                 LITE_RESPONSE_LIMIT));
        lost = 1'b1;
      end

      if (drop_write || drop_read) begin
        @(negedge clk);
        if (drop_write) begin
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid  <= 1'b0;
        end
        if (drop_read)
          s_axil_arvalid <= 1'b0;
      end
      if (lost)
        return;
    end
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                            output bit lost);
    logic [31:0] unused_data;
    logic [1:0]  unused_response;
    int          write_wait;
    int          read_wait;
    lite_access(1'b1, address, data, 4'hF, 1'b0, '0, response, unused_data, unused_response, lost, write_wait,
                read_wait);
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit lost);
    logic [1:0] unused_response;
    int         write_wait;
    int         read_wait;
    lite_access(1'b0, '0, '0, 4'h0, 1'b1, address, unused_response, data, response, lost, write_wait, read_wait);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit         lost;
    lite_write(address, data, response, lost);
    if (lost)
      report_error($sformatf("write of %08h to %03h lost", data, address));
    else if (response != RESP_OKAY)
      report_error($sformatf("write of %08h to %03h answered %02b", data, address, response));
    if (address >= REG_STAGE0 && address < REG_STAGE0 + 32) begin
      stage_image[(address - REG_STAGE0) / 4] = data;
      stage_known[(address - REG_STAGE0) / 4] = !lost && response == RESP_OKAY;
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         lost;
    lite_read(address, data, response, lost);
    if (lost)
      report_error($sformatf("read of %03h lost", address));
    else if (response != RESP_OKAY)
      report_error($sformatf("read of %03h answered %02b", address, response));
  endtask

  // ===========================================================================
  // Bank and table accesses
  // ===========================================================================

  task automatic stage_word(input logic [255:0] data);
    for (int i = 0; i < 8; i++)
      write_register(REG_STAGE0 + 12'(4 * i), data[32 * i +: 32]);
  endtask

  function automatic logic [255:0] image_word(int target, int bank, int row);
    if (target == TARGET_NODE)
      return node_image[bank][row];
    return {224'b0, table_image[target][row]};
  endfunction

  function automatic void set_image(int target, int bank, int row, logic [255:0] data);
    if (target == TARGET_NODE) begin
      if (!node_known[bank][row])
        known_words.push_back(bank * 256 + row);
      node_image[bank][row] = data;
      node_known[bank][row] = 1'b1;
    end else begin
      table_image[target][row] = data[31:0];
    end
  endfunction

  // Writes one line of a trie image and checks its response
  task automatic apply_write(input logic [271:0] line);
    int           target;
    int           bank;
    int           row;
    logic [255:0] data;
    logic [1:0]   response;
    bit           lost;
    target = int'(line[271:268]);
    bank   = int'(line[267:264]);
    row    = int'(line[263:256]);
    data   = line[255:0];
    if (target == TARGET_NODE)
      stage_word(data);
    else
      write_register(REG_STAGE0, data[31:0]);
    lite_write(REG_COMMAND, command_word(target, bank, row, 0, 1'b0), response, lost);
    if (lost || response != RESP_OKAY)
      report_error($sformatf("command writing target %0d bank %0d row %0d answered %s", target, bank, row,
                             lost ? "nothing" : $sformatf("%02b", response)));
    else
      set_image(target, bank, row, data);
  endtask

  // Reads one node or table entry back; valid is 0 when the command failed
  task automatic readback(input int target, input int bank, input int row, input int slot, output logic [63:0] data,
                          output bit valid);
    logic [1:0]  response;
    logic [31:0] low;
    logic [31:0] high;
    bit          lost;
    data  = '0;
    valid = 1'b0;
    lite_write(REG_COMMAND, command_word(target, bank, row, slot, 1'b1), response, lost);
    if (lost)
      return;
    if (response != RESP_OKAY) begin
      report_error($sformatf("readback of target %0d bank %0d row %0d slot %0d answered %02b", target, bank, row, slot,
                             response));
      return;
    end
    read_register(REG_READ_LO, low);
    read_register(REG_READ_HI, high);
    data  = {high, low};
    valid = 1'b1;
  endtask

  // Reads a whole bank word or table entry back
  task automatic read_entry(input int target, input int bank, input int row, output logic [255:0] data, output bit valid);
    logic [63:0] node;
    bit          node_valid;
    data  = '0;
    valid = 1'b1;
    if (target == TARGET_NODE) begin
      for (int slot = 0; slot < 4; slot++) begin
        readback(target, bank, row, slot, node, node_valid);
        data[64 * slot +: 64] = node;
        valid                 = valid && node_valid;
      end
    end else begin
      readback(target, 0, row, 0, node, node_valid);
      if (node_valid && node[63:32] != 0)
        report_error($sformatf("table readback of target %0d entry %0d has READ_HI %08h", target, row, node[63:32]));
      data[31:0] = node[31:0];
      valid      = node_valid;
    end
  endtask

  // Reads back one node of a known word, or a table entry, against the image
  task automatic check_readback(input int target, input int bank, input int row);
    logic [63:0] data;
    logic [63:0] expected;
    bit          valid;
    int          slot;
    slot     = target == TARGET_NODE ? int'(next_random(main_random_state) % 4) : 0;
    expected = image_word(target, bank, row) >> (64 * slot);
    if (target != TARGET_NODE)
      expected[63:32] = '0;
    readback(target, bank, row, slot, data, valid);
    if (valid && data != expected)
      report_error($sformatf("readback of target %0d bank %0d row %0d slot %0d gave %016h, expected %016h", target, bank,
                             row, slot, data, expected));
  endtask

  task automatic check_random_node();
    int word;
    word = known_words[next_random(main_random_state) % known_words.size()];
    check_readback(TARGET_NODE, word / 256, word % 256);
  endtask

  // ===========================================================================
  // Case loading
  // ===========================================================================

  function automatic void require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      stop_run($sformatf("case file %s is missing", path));
    else
      $fclose(handle);
  endfunction

  function automatic void read_writes(string path, int total, ref logic [271:0] lines [MAX_WRITES]);
    require_file(path);
    if (total > MAX_WRITES)
      stop_run($sformatf("%s has %0d lines, more than the bench holds", path, total));
    for (int i = 0; i < total; i++)
      lines[i] = '1;
    $readmemh(path, lines);
    for (int i = 0; i < total; i++) begin
      if (lines[i][271:268] > 2 || lines[i][267:264] > 7 || (lines[i][271:268] != 0 && lines[i][267:256] > 255))
        stop_run($sformatf("%s line %0d is not a valid access", path, i));
    end
  endfunction

  function automatic void read_results(string path, ref logic [79:0] lines [MAX_REQUESTS]);
    require_file(path);
    for (int i = 0; i < request_total; i++)
      lines[i] = '1;
    $readmemh(path, lines);
    for (int i = 0; i < request_total; i++) begin
      if (lines[i][79:64] > MAX_STEPS)
        stop_run($sformatf("%s line %0d is not a valid result", path, i));
      if (lines[i][15:0] != beats[first_beat[i]][271:256])
        stop_run($sformatf("%s line %0d has flow %04h, its request %04h", path, i, lines[i][15:0],
                           beats[first_beat[i]][271:256]));
    end
  endfunction

  task automatic load_case(string name);
    string folder;
    int    requests;
    int    steps;
    int    keep;
    bit    last;

    folder = {"tests/cases/", name, "/"};

    // Counts
    require_file({folder, "meta.hex"});
    foreach (meta[i])
      meta[i] = '1;
    $readmemh({folder, "meta.hex"}, meta);
    write_total   = int'(meta[0]);
    beat_total    = int'(meta[1]);
    request_total = int'(meta[2]);
    step_total    = int'(meta[3]);
    if (write_total > MAX_WRITES || beat_total > MAX_BEATS || request_total > MAX_REQUESTS || request_total == 0
        || beat_total < request_total)
      stop_run($sformatf("case %s has counts that the bench cannot hold", name));

    // Request beats, checked against the request stream rules
    require_file({folder, "beats.hex"});
    for (int i = 0; i < beat_total; i++)
      beats[i] = '1;
    $readmemh({folder, "beats.hex"}, beats);
    requests = 0;
    last     = 1'b1;
    flow_number.delete();
    for (int i = 0; i < beat_total; i++) begin
      if (!flow_number.exists(beats[i][271:256]))
        flow_number[beats[i][271:256]] = flow_number.num();
      if (beats[i][307:305] != 0)
        stop_run($sformatf("case %s beat %0d is not a valid beat", name, i));
      if (last) begin
        if (requests >= request_total)
          stop_run($sformatf("case %s has more requests than its meta.hex states", name));
        first_beat[requests] = i;
        requests++;
      end
      last = beats[i][304];
      keep = 0;
      while (keep < 32 && beats[i][272 + keep])
        keep++;
      if ((!last && keep != 32) || keep == 0 || (keep < 32 && beats[i][303:272] >> keep != 0))
        stop_run($sformatf("case %s beat %0d has tkeep %08h", name, i, beats[i][303:272]));
    end
    if (requests != request_total || !last)
      stop_run($sformatf("case %s has %0d requests in beats.hex, meta.hex states %0d", name, requests, request_total));

    // Results
    read_results({folder, "results.hex"}, results_old);
    steps = 0;
    for (int i = 0; i < request_total; i++)
      steps += int'(results_old[i][79:64]);
    if (steps != step_total)
      stop_run($sformatf("case %s results add up to %0d steps, meta.hex states %0d", name, steps, step_total));

    // Trie image and the case's own files
    read_writes({folder, "writes.hex"}, write_total, image_writes);
    if (name == "update") begin
      update_total = int'(meta[4]);
      reuse_total  = int'(meta[5]);
      read_writes({folder, "update.hex"}, update_total, update_writes);
      read_writes({folder, "reuse.hex"}, reuse_total, reuse_writes);
      read_results({folder, "results_new.hex"}, results_new);
      read_results({folder, "results_reuse.hex"}, results_reuse);
    end
    if (name == "reset") begin
      table_total = int'(meta[4]);
      if (table_total == 0 || table_total > MAX_WRITES)
        stop_run("case reset states no table.hex lines");
      read_writes({folder, "table.hex"}, table_total, table_writes);
    end

    watchdog_cycles = cycle + 200000 + 200 * longint'(write_total + update_total + reuse_total) + 400 * longint'(request_total)
                      + 8 * longint'(step_total);
    $display("case %s: %0d image writes, %0d beats, %0d requests, %0d steps", name, write_total, beat_total, request_total,
             step_total);
  endtask

  task automatic load_image();
    longint start;
    start = cycle;
    for (int i = 0; i < write_total; i++)
      apply_write(image_writes[i]);
    $display("image loaded in %0d clk cycles", cycle - start);
  endtask

  // ===========================================================================
  // Waiting
  // ===========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_requests_sent(input int count);
    while (requests_sent < count)
      @(posedge clk);
  endtask

  // Stops the request stream after the current request and waits for every
  // result
  task automatic wait_all_results();
    traffic_on = 1'b0;
    @(posedge clk);
    while (packet_started || s_axis_req_tvalid || outstanding.size() > 0)
      @(posedge clk);
  endtask

  // Keeps the AXI4-Lite port busy with readbacks for a number of cycles
  task automatic lite_activity(input int count);
    longint stop;
    stop = cycle + count;
    while (cycle < stop)
      check_random_node();
  endtask

  task automatic plan_reset(input int kind, input int trigger, input int offset, input longint at_cycle, output int plan);
    plan               = reset_plan_id + 1;
    reset_plan_kind    = kind;
    reset_plan_trigger = trigger;
    reset_plan_offset  = offset;
    reset_plan_cycle   = at_cycle;
    reset_plan_id      = plan;
  endtask

  // Waits until a planned reset has been asserted and released, and returns
  // at the first lite_clk edge at which both reset inputs are sampled high
  task automatic wait_reset_over(input int plan);
    while (reset_done_id != plan || reset_waiting || reset_remaining > 0)
      @(posedge clk);
    do
      @(posedge lite_clk);
    while (!(rst_n && lite_rst_n));
  endtask

  // ===========================================================================
  // Sustained rate
  // ===========================================================================

  task automatic run_rate(input string name, input string prefix, input int walk_pipes);
    longint cycles;
    real    steps_per_cycle;
    real    steps_per_pipe;

    load_case(name);
    load_image();
    result_mode  = RESULT_ALWAYS;
    traffic_mode = TRAFFIC_FULL;
    traffic_on   = 1'b1;
    wait_requests_sent(request_total);
    wait_all_results();

    cycles          = last_result_cycle - first_accept_cycle + 1;
    steps_per_cycle = real'(step_total) / real'(cycles);
    steps_per_pipe  = steps_per_cycle / real'(walk_pipes);
    $display("%s: %0d requests, %0d steps in %0d cycles from the first request beat to the last result", name,
             request_total, step_total, cycles);
    $display("FIGURE %snode_steps_per_cycle %0.3f", prefix, steps_per_cycle);
    if (prefix == "")
      $display("FIGURE walk_pipes %0d", walk_pipes);
    else
      $display("FIGURE %snode_steps_per_pipe %0.3f", prefix, steps_per_pipe);
    $display("FIGURE %scycles_per_hostname %0.2f", prefix, real'(cycles) / real'(request_total));

    // Window of the request traffic, for power from this run's activity
    if (prefix == "") begin
      $display("FIGURE traffic_start_ns %0.1f", first_accept_time);
      $display("FIGURE traffic_end_ns %0.1f", last_result_time);
    end
    if (steps_per_pipe < MIN_STEPS_PER_PIPE)
      report_error($sformatf("%0.3f node steps per pipe per cycle, below the specification's %0.2f", steps_per_pipe,
                             MIN_STEPS_PER_PIPE));
  endtask

  // ===========================================================================
  // Lone-walk latency
  // ===========================================================================

  task automatic run_latency();
    real sum_x;
    real sum_y;
    real sum_xx;
    real sum_xy;
    real x;
    real y;
    real n;
    real slope;
    real offset;

    load_case("latency");
    load_image();
    result_mode  = RESULT_ALWAYS;
    traffic_mode = TRAFFIC_LONE;
    traffic_on   = 1'b1;
    wait_requests_sent(request_total);
    wait_all_results();

    // Least-squares line of latency against step count
    sum_x  = 0.0;
    sum_y  = 0.0;
    sum_xx = 0.0;
    sum_xy = 0.0;
    n      = real'(serial_count);
    for (int s = 0; s < serial_count; s++) begin
      x = real'(results_old[record_request[s]][79:64]);
      y = real'(record_result[s] - record_last[s]);
      $display("latency: request %0d, %0d steps, %0d cycles from its last beat to its result", record_request[s],
               int'(x), int'(y));
      sum_x  += x;
      sum_y  += y;
      sum_xx += x * x;
      sum_xy += x * y;
    end
    if (n * sum_xx - sum_x * sum_x <= 0.0) begin
      report_error("the latency case needs walks of at least two different lengths");
      return;
    end
    slope  = (n * sum_xy - sum_x * sum_y) / (n * sum_xx - sum_x * sum_x);
    offset = (sum_y - slope * sum_x) / n;
    $display("FIGURE latency_cycles_per_step %0.3f", slope);
    $display("FIGURE latency_fixed_cycles %0.1f", offset);
    if (slope > MAX_CYCLES_PER_STEP)
      report_error($sformatf("lone walks take %0.3f cycles per step, above the specification's %0.1f", slope,
                             MAX_CYCLES_PER_STEP));
  endtask

  // ===========================================================================
  // Directed cases with back-pressure
  // ===========================================================================

  task automatic run_stream(input string name, input int mode, input int gap_percent, input int results);
    int sent_before;
    int seen_before;
    load_case(name);
    load_image();
    next_request         = 0;
    beat_cursor          = 0;
    sent_before          = requests_sent;
    seen_before          = results_seen;
    result_mode          = results;
    result_ready_percent = 60;
    traffic_mode         = mode;
    traffic_gap_percent  = gap_percent;
    traffic_on           = 1'b1;
    wait_requests_sent(sent_before + request_total);
    wait_all_results();
    $display("%s: %0d requests, %0d results", name, request_total, results_seen - seen_before);
  endtask

  // ===========================================================================
  // Updates, readback and the drain register
  // ===========================================================================

  task automatic read_drain(output bit busy);
    logic [31:0] value;
    read_register(REG_DRAIN, value);
    busy = value[0];
  endtask

  task automatic apply_and_check(input logic [271:0] line);
    apply_write(line);
    check_readback(int'(line[271:268]), int'(line[267:264]), int'(line[263:256]));
  endtask

  task automatic run_update();
    logic [1:0]  response;
    bit          lost;
    bit          busy;
    int          mark;
    int          captured;
    int          old_walks;
    int          polls;
    longint      drain_cycle;

    load_case("update");
    load_image();
    read_drain(busy);
    if (busy)
      report_error("DRAIN reads busy with no request accepted");

    // New child array and its parent, written while walks run
    expect_mode  = EXPECT_OLD_OR_NEW;
    result_mode  = RESULT_ALWAYS;
    traffic_mode = TRAFFIC_FULL;
    traffic_loop = 1'b1;
    traffic_on   = 1'b1;
    wait_cycles(200);
    for (int i = 0; i < update_total; i++)
      apply_and_check(update_writes[i]);
    expect_mode = EXPECT_NEW;

    // DRAIN written at once, with the results stalled, so that it captures
    // walks that may still hold the old parent
    result_mode = RESULT_STALL;
    wait_cycles(50);
    lite_write(REG_DRAIN, 32'h1, response, lost);
    drain_cycle = lite_write_cycle;
    if (lost || response != RESP_OKAY)
      report_error("DRAIN write not answered OKAY");
    captured  = 0;
    old_walks = 0;
    foreach (outstanding[i]) begin
      if (record_first[outstanding[i]] < drain_cycle)
        captured++;
      if (record_has_alternative[outstanding[i]])
        old_walks++;
    end
    $display("DRAIN written with %0d requests in flight, %0d of them accepted while the update was written, results stalled",
             captured, old_walks);
    if (captured == 0)
      report_error("no request in flight when DRAIN was written");
    for (int i = 0; i < 4; i++) begin
      wait_cycles(100);
      read_drain(busy);
      if (!busy)
        report_error("DRAIN reads idle while the results of captured requests are held by back-pressure");
    end

    // Idle once the results flow again
    result_mode = RESULT_ALWAYS;
    polls = 0;
    busy  = 1'b1;
    while (busy && polls < DRAIN_POLL_LIMIT) begin
      read_drain(busy);
      polls++;
    end
    if (busy)
      report_error($sformatf("DRAIN still busy after %0d polls", DRAIN_POLL_LIMIT));
    $display("cycle %0d: DRAIN reads idle after %0d polls", cycle, polls);

    // Old array and its results reused; requests not captured may see either
    expect_mode = EXPECT_NEW_OR_REUSE;
    wait_cycles(2);
    foreach (outstanding[i]) begin
      if (record_first[outstanding[i]] >= drain_cycle)
        set_expectation(outstanding[i], record_request[outstanding[i]], record_flow[outstanding[i]],
                        EXPECT_NEW_OR_REUSE);
    end
    for (int i = 0; i < reuse_total; i++)
      apply_and_check(reuse_writes[i]);
    expect_mode = EXPECT_REUSE;
    mark = requests_sent;
    wait_requests_sent(mark + request_total);
    traffic_loop = 1'b0;
    wait_all_results();

    // DRAIN with nothing in flight
    write_register(REG_DRAIN, 32'h1);
    polls = 0;
    busy  = 1'b1;
    while (busy && polls < 8) begin
      read_drain(busy);
      polls++;
    end
    if (busy)
      report_error("DRAIN stays busy with no request in flight");
    $display("update: %0d requests, %0d results, %0d update and %0d reuse writes", serial_count, results_seen,
             update_total, reuse_total);
  endtask

  // ===========================================================================
  // Resets in mid-traffic
  // ===========================================================================

  // The first AXI4-Lite access after a reset: a staging-word write and a read
  // of the same word, presented together at the first lite_clk edge at which
  // the reset inputs are high
  task automatic first_lite_access(input int kind);
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          lost;
    int          write_wait;
    int          read_wait;

    data = next_random(main_random_state);
    lite_access(1'b1, REG_STAGE0 + 12'd28, data, 4'hF, 1'b1, REG_STAGE0 + 12'd28, write_response, value, read_response,
                lost, write_wait, read_wait);
    if (lost) begin
      report_error($sformatf("AXI4-Lite access after %s lost", reset_name(kind)));
      return;
    end
    $display("cycle %0d: first AXI4-Lite write and read after %s accepted at lite_clk edges %0d and %0d after the rise",
             cycle, reset_name(kind), write_wait + 1, read_wait + 1);
    if (write_wait != read_wait)
      report_error($sformatf("after %s a write and a read presented together were accepted in different cycles",
                             reset_name(kind)));
    if (write_wait > 2 + POST_RESET_LITE_LIMIT || read_wait > 2 + POST_RESET_LITE_LIMIT)
      report_error($sformatf("after %s the first AXI4-Lite access waited over %0d lite_clk cycles past the reset",
                             reset_name(kind), POST_RESET_LITE_LIMIT));
    if (write_response != RESP_OKAY || read_response != RESP_OKAY)
      report_error($sformatf("after %s the first AXI4-Lite access was answered %02b and %02b", reset_name(kind),
                             write_response, read_response));
    if (stage_known[7] && value != stage_image[7])
      report_error($sformatf("after %s STAGE7 read %08h, expected the word from before the write %08h",
                             reset_name(kind), value, stage_image[7]));
    stage_image[7] = data;
    stage_known[7] = 1'b1;
    read_register(REG_STAGE0 + 12'd28, value);
    if (value != data)
      report_error($sformatf("after %s STAGE7 read %08h, written %08h", reset_name(kind), value, data));
  endtask

  task automatic run_reset(input int kind);
    logic [1:0]   response;
    logic [31:0]  value;
    logic [271:0] line;
    bit           lost;
    int           plan;
    int           word;
    int           slot;

    load_case("reset");
    if (flow_number.num() > 4096)
      stop_run("the reset case has more flow IDs than the bench can tag");
    load_image();
    epoch_tags   = (kind & RESET_CORE) != 0;
    result_mode  = RESULT_ALWAYS;
    traffic_mode = TRAFFIC_FULL;
    traffic_loop = 1'b1;
    traffic_on   = 1'b1;

    for (int round = 0; round <= RESET_ROUNDS; round++) begin
      // Random start, then results held back so that walks finish and wait.
      // The last round keeps the results flowing, so that the reset meets
      // walks that are stepping and refilling.
      lite_activity(200 + int'(next_random(main_random_state) % 1000));
      if (round < RESET_ROUNDS) begin
        result_mode = RESULT_STALL;
        lite_activity(200 + int'(next_random(main_random_state) % 600));
      end
      if ((kind & RESET_CORE) != 0)
        write_register(REG_DRAIN, 32'h1);
      $display("cycle %0d: round %0d, %0d requests outstanding, results %s", cycle, round, outstanding.size(),
               result_mode == RESULT_STALL ? "stalled" : "flowing");

      // The AXI4-Lite reset cuts a readback command short. A core reset comes
      // with the port idle, because a pending command would hold off the
      // first write after the reset.
      if ((kind & RESET_LITE) != 0) begin
        plan_reset(kind, TRIGGER_COMMAND, int'(next_random(main_random_state) % 24), 0, plan);
        word = known_words[next_random(main_random_state) % known_words.size()];
        slot = int'(next_random(main_random_state) % 4);
        lite_write(REG_COMMAND, command_word(TARGET_NODE, word / 256, word % 256, slot, 1'b1), response, lost);
      end else begin
        plan_reset(kind, TRIGGER_CYCLE, 0, cycle + 2 + longint'(next_random(main_random_state) % 16), plan);
      end
      wait_reset_over(plan);
      first_lite_access(kind);

      // Registers that the reset returns to their reset values
      if ((kind & RESET_LITE) != 0) begin
        read_register(REG_STATUS, value);
        if (value != 0)
          report_error($sformatf("STATUS reads %08h after the AXI4-Lite reset", value));
      end
      if ((kind & RESET_CORE) != 0) begin
        read_register(REG_DRAIN, value);
        if (value[0])
          report_error("DRAIN reads busy after the core reset");
      end

      // A write and a readback through the core, on an entry that no walk reads
      line = table_writes[next_random(main_random_state) % table_total];
      apply_write({line[271:256], random_entry(int'(line[271:268]))});
      check_readback(int'(line[271:268]), int'(line[267:264]), int'(line[263:256]));
      check_random_node();
      result_mode          = RESULT_RANDOM;
      result_ready_percent = 70;
    end

    result_mode  = RESULT_ALWAYS;
    traffic_loop = 1'b0;
    wait_all_results();
    $display("%s: %0d requests accepted, %0d dropped, %0d results", reset_name(kind), serial_count,
             requests_dropped, results_seen);
  endtask

  // ===========================================================================
  // Resets during a command
  // ===========================================================================

  function automatic logic [255:0] random_entry(int target);
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32 * i +: 32] = next_random(main_random_state);
    case (target)
      TARGET_NODE:
        for (int slot = 0; slot < 4; slot++)
          data[64 * slot + 61 +: 3] = '0;
      TARGET_START:
        data = {224'b0, data[31:30], 10'b0, data[19:0]};
      default:
        data = {224'b0, 16'b0, data[15:0]};
    endcase
    return data;
  endfunction

  // One command with a reset asserted a given number of clk cycles after its
  // W handshake; returns a letter for the outcome
  task automatic command_with_reset(input int kind, input int target, input int bank, input int row, input int offset,
                                    output string outcome);
    logic [255:0] old_word;
    logic [255:0] new_word;
    logic [255:0] seen;
    logic [31:0]  status;
    logic [1:0]   response;
    bit           lost;
    bit           valid;
    int           plan;

    old_word = image_word(target, bank, row);
    do
      new_word = random_entry(target);
    while (new_word == old_word);
    if (target == TARGET_NODE)
      stage_word(new_word);
    else
      write_register(REG_STAGE0, new_word[31:0]);

    plan_reset(kind, TRIGGER_COMMAND, offset, 0, plan);
    lite_write(REG_COMMAND, command_word(target, bank, row, 0, 1'b0), response, lost);
    wait_reset_over(plan);
    wait_cycles(8);
    if ((kind & RESET_LITE) == 0 && lost)
      report_error($sformatf("command caught by the core reset %0d cycles after its W handshake got no response", offset));

    // STATUS follows the last response, or holds its reset value after a
    // lite reset
    read_register(REG_STATUS, status);
    if ((kind & RESET_LITE) != 0 && status != 0)
      report_error($sformatf("STATUS reads %08h after the AXI4-Lite reset", status));
    if ((kind & RESET_LITE) == 0 && !lost && (status[0] || status[1] != (response == RESP_SLVERR)))
      report_error($sformatf("STATUS reads %08h after a command answered %02b", status, response));

    read_entry(target, bank, row, seen, valid);
    if (!valid) begin
      report_error("readback after a command caught by a reset failed");
      outcome = "?";
      return;
    end

    if (!lost && response == RESP_OKAY) begin
      outcome = "O";
      if (seen != new_word)
        report_error($sformatf("%s %0d cycles after the W handshake: OKAY, but the entry does not hold the staged word",
                               reset_name(kind), offset));
    end else if (!lost && response == RESP_SLVERR) begin
      outcome = "S";
      if (seen != old_word)
        report_error($sformatf("%s %0d cycles after the W handshake: SLVERR, but the entry changed", reset_name(kind),
                               offset));
    end else if (!lost) begin
      outcome = "?";
      report_error($sformatf("%s %0d cycles after the W handshake: response %02b", reset_name(kind), offset, response));
    end else begin
      outcome = seen == new_word ? "n" : "o";
      if (seen != new_word && seen != old_word)
        report_error($sformatf("%s %0d cycles after the W handshake: the entry is neither the old nor the staged word",
                               reset_name(kind), offset));
    end
    if (seen != old_word && seen != new_word) begin
      $display("  old    %064h", old_word);
      $display("  staged %064h", new_word);
      $display("  seen   %064h", seen);
    end
    set_image(target, bank, row, seen);
  endtask

  // A read accepted just before a core reset, with its response held back by
  // RREADY, still completes with the register's value
  task automatic read_across_core_reset(input int offset, input bit hold);
    logic [31:0] expected;
    logic [31:0] value;
    int          plan;
    int          edges;
    bit          accepted;
    bit          done;
    bit          drop;

    expected = stage_image[3];
    plan_reset(RESET_CORE, TRIGGER_READ, offset, 0, plan);
    @(negedge clk);
    s_axil_rready  <= !hold;
    s_axil_araddr  <= REG_STAGE0 + 12'd12;
    s_axil_arvalid <= 1'b1;
    accepted = 1'b0;
    done     = 1'b0;
    edges    = 0;
    while (!done && edges < LITE_ACCEPT_LIMIT) begin
      @(posedge lite_clk);
      edges++;
      if (accepted && s_axil_rvalid && s_axil_rready) begin
        done  = 1'b1;
        value = s_axil_rdata;
        if (s_axil_rresp != RESP_OKAY)
          report_error($sformatf("read across the core reset answered %02b", s_axil_rresp));
      end
      drop = !accepted && s_axil_arready;
      if (drop)
        accepted = 1'b1;
      @(negedge clk);
      if (drop)
        s_axil_arvalid <= 1'b0;
      if (reset_done_id == plan && reset_remaining == 0 && rst_n)
        s_axil_rready <= 1'b1;
    end
    s_axil_arvalid <= 1'b0;
    s_axil_rready  <= 1'b1;
    if (!done)
      report_error($sformatf("read across a core reset %0d cycles after its handshake never completed", offset));
    else if (value != expected)
      report_error($sformatf("read across a core reset returned %08h, expected %08h", value, expected));
    wait_reset_over(plan);
    wait_cycles(8);
  endtask

  // Staging words take byte strobes, checked on every byte of every word
  task automatic check_byte_strobes();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] unused_data;
    logic [3:0]  strobe;
    logic [1:0]  response;
    logic [1:0]  unused_response;
    bit          lost;
    int          write_wait;
    int          read_wait;

    for (int word = 0; word < 8; word++) begin
      write_register(REG_STAGE0 + 12'(4 * word), next_random(main_random_state));
      for (int half = 0; half < 2; half++) begin
        strobe = half == 0 ? 4'b0101 : 4'b1010;
        data   = next_random(main_random_state);
        lite_access(1'b1, REG_STAGE0 + 12'(4 * word), data, strobe, 1'b0, '0, response, unused_data, unused_response,
                    lost, write_wait, read_wait);
        if (lost || response != RESP_OKAY)
          report_error($sformatf("STAGE%0d write with byte strobes not answered OKAY", word));
        for (int b = 0; b < 4; b++)
          if (strobe[b])
            stage_image[word][8 * b +: 8] = data[8 * b +: 8];
        read_register(REG_STAGE0 + 12'(4 * word), value);
        if (value != stage_image[word])
          report_error($sformatf("STAGE%0d reads %08h after a write with byte strobes %04b, expected %08h", word, value,
                                 strobe, stage_image[word]));
      end
    end
  endtask

  // The slave takes one read at a time, so a second read waits while the
  // first one's data is held back by RREADY
  task automatic check_one_read();
    logic [31:0] first_value;
    logic [31:0] second_value;
    bit          first_done;
    bit          second_accepted;
    bit          second_done;
    bit          drop;
    int          edges;

    @(negedge clk);
    s_axil_rready  <= 1'b0;
    s_axil_araddr  <= REG_STAGE0 + 12'd16;
    s_axil_arvalid <= 1'b1;
    do
      @(posedge lite_clk);
    while (!s_axil_arready);

    @(negedge clk);
    s_axil_araddr   <= REG_STAGE0 + 12'd20;
    first_done      = 1'b0;
    second_accepted = 1'b0;
    second_done     = 1'b0;
    edges           = 0;
    while (!second_done && edges < LITE_ACCEPT_LIMIT) begin
      @(posedge lite_clk);
      edges++;
      if (second_accepted && s_axil_rvalid && s_axil_rready) begin
        second_done  = 1'b1;
        second_value = s_axil_rdata;
      end
      if (!first_done && s_axil_rvalid && s_axil_rready) begin
        first_done  = 1'b1;
        first_value = s_axil_rdata;
      end
      drop = !second_accepted && s_axil_arready;
      if (drop) begin
        second_accepted = 1'b1;
        if (!first_done)
          report_error("a second read was accepted while the first read's data was held back");
      end
      @(negedge clk);
      if (drop)
        s_axil_arvalid <= 1'b0;
      if (edges == 12)
        s_axil_rready <= 1'b1;
    end
    @(negedge clk);
    s_axil_arvalid <= 1'b0;
    s_axil_rready  <= 1'b1;
    if (!second_done)
      report_error("the second of two reads never completed");
    else if (first_value != stage_image[4] || second_value != stage_image[5])
      report_error($sformatf("two reads held back by RREADY returned %08h and %08h, expected %08h and %08h", first_value,
                             second_value, stage_image[4], stage_image[5]));
  endtask

  // While a command's response is held back by BREADY, another write waits
  // and a read goes on
  task automatic check_pending_command(input int target, input int row);
    bit          write_accepted;
    bit          read_done;
    bit          read_accepted;
    bit          response_taken;
    int          edges;

    @(negedge clk);
    s_axil_bready  <= 1'b0;
    s_axil_awaddr  <= REG_COMMAND;
    s_axil_wdata   <= command_word(target, 0, row, 0, 1'b1);
    s_axil_wstrb   <= 4'hF;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid  <= 1'b1;
    do
      @(posedge lite_clk);
    while (!(s_axil_awready && s_axil_wready));

    // A staging write and a STATUS read behind the command
    @(negedge clk);
    s_axil_awaddr  <= REG_STAGE0 + 12'd4;
    s_axil_wdata   <= stage_image[1];
    s_axil_araddr  <= REG_STATUS;
    s_axil_arvalid <= 1'b1;
    write_accepted = 1'b0;
    read_accepted  = 1'b0;
    read_done      = 1'b0;
    response_taken = 1'b0;
    edges          = 0;
    while (!(write_accepted && response_taken) && edges < LITE_ACCEPT_LIMIT) begin
      @(posedge lite_clk);
      edges++;
      if (s_axil_awready && s_axil_wready) begin
        write_accepted = 1'b1;
        if (!response_taken)
          report_error("a write was accepted while a command's response was held back");
      end
      if (s_axil_bvalid && s_axil_bready)
        response_taken = 1'b1;
      if (read_accepted && s_axil_rvalid && s_axil_rready)
        read_done = 1'b1;
      if (s_axil_arready)
        read_accepted = 1'b1;
      @(negedge clk);
      if (write_accepted) begin
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid  <= 1'b0;
      end
      if (read_accepted)
        s_axil_arvalid <= 1'b0;
      if (edges == 20)
        s_axil_bready <= 1'b1;
    end
    @(negedge clk);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_bready  <= 1'b1;
    if (!read_done)
      report_error("a read waited on a pending command");
    if (!write_accepted)
      report_error("a write was not accepted after the pending command's response was taken");
    wait_cycles(8);
  endtask

  // COMMAND and DRAIN take only full-word writes. A command written with
  // fewer strobes is answered SLVERR and leaves its entry unchanged, and
  // COMMAND reads as 0.
  task automatic check_full_word_registers(input int target, input int bank, input int row, input logic [3:0] strobe);
    logic [255:0] old_word;
    logic [255:0] new_word;
    logic [255:0] seen;
    logic [31:0]  value;
    logic [31:0]  unused_data;
    logic [1:0]   response;
    logic [1:0]   unused_response;
    bit           lost;
    bit           valid;
    int           write_wait;
    int           read_wait;

    old_word = image_word(target, bank, row);
    do
      new_word = random_entry(target);
    while (new_word == old_word);
    if (target == TARGET_NODE)
      stage_word(new_word);
    else
      write_register(REG_STAGE0, new_word[31:0]);

    lite_access(1'b1, REG_COMMAND, command_word(target, bank, row, 0, 1'b0), strobe, 1'b0, '0, response, unused_data,
                unused_response, lost, write_wait, read_wait);
    if (lost || response != RESP_SLVERR)
      report_error($sformatf("%s command with strobes %04b answered %s", target_name(target), strobe,
                             lost ? "nothing" : $sformatf("%02b", response)));
    read_entry(target, bank, row, seen, valid);
    if (valid && seen != old_word)
      report_error($sformatf("%s command with strobes %04b changed its entry", target_name(target), strobe));

    lite_access(1'b1, REG_DRAIN, 32'h1, strobe, 1'b0, '0, response, unused_data, unused_response, lost, write_wait,
                read_wait);
    if (lost || response != RESP_SLVERR)
      report_error($sformatf("DRAIN write with strobes %04b answered %s", strobe,
                             lost ? "nothing" : $sformatf("%02b", response)));

    read_register(REG_COMMAND, value);
    if (value != 0)
      report_error($sformatf("COMMAND reads %08h", value));
  endtask

  task automatic run_command_reset();
    logic [1:0]  response;
    logic [31:0] value;
    logic [31:0] data;
    bit          lost;
    int          span [3];
    int          targets [3];
    int          banks [3];
    int          rows [3];
    string       outcome;
    string       outcomes;

    // Entries that the reset case leaves to such commands; the whole image is
    // not needed, because no request is sent
    load_case("reset");
    targets = '{-1, -1, -1};
    for (int i = 0; i < table_total; i++) begin
      for (int t = 0; t < 3; t++) begin
        if (targets[t] < 0 && int'(table_writes[i][271:268]) == t) begin
          targets[t] = t;
          banks[t]   = int'(table_writes[i][267:264]);
          rows[t]    = int'(table_writes[i][263:256]);
        end
      end
    end
    for (int t = 0; t < 3; t++)
      if (targets[t] < 0)
        stop_run($sformatf("table.hex of the reset case holds no %s entry", target_name(t)));
    watchdog_cycles = cycle + 400000;

    // Register map edges
    lite_write(REG_UNUSED, 32'h0, response, lost);
    if (response != RESP_DECERR)
      report_error($sformatf("write outside the register map answered %02b", response));
    lite_read(REG_UNUSED, value, response, lost);
    if (response != RESP_DECERR)
      report_error($sformatf("read outside the register map answered %02b", response));
    lite_write(REG_COMMAND, command_word(TARGET_RESERVED, 0, 0, 0, 1'b0), response, lost);
    if (response != RESP_DECERR)
      report_error($sformatf("command to target 3 answered %02b", response));
    read_register(REG_ID, value);
    lite_write(REG_ID, ~value, response, lost);
    read_register(REG_ID, data);
    if (data != value)
      report_error($sformatf("a write to ID changed it from %08h to %08h", value, data));
    check_byte_strobes();
    check_one_read();
    check_pending_command(targets[1], rows[1]);

    // A first word in each entry, and the command length from the W
    // handshake to BVALID in clk cycles
    for (int t = 0; t < 3; t++) begin
      apply_write({4'(targets[t]), 4'(banks[t]), 8'(rows[t]), random_entry(targets[t])});
      span[t] = int'(lite_response_cycle - lite_write_cycle);
      $display("%s command: BVALID %0d clk cycles after the W handshake", target_name(targets[t]), span[t]);
    end
    check_full_word_registers(targets[0], banks[0], rows[0], 4'b0111);
    check_full_word_registers(targets[1], banks[1], rows[1], 4'b1110);
    check_full_word_registers(targets[2], banks[2], rows[2], 4'b0000);

    // Each reset in every clk cycle from the W handshake to BVALID
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int t = 0; t < 3; t++) begin
        outcomes = "";
        for (int offset = 0; offset <= span[t]; offset++) begin
          command_with_reset(kind, targets[t], banks[t], rows[t], offset, outcome);
          outcomes = {outcomes, outcome};
        end
        $display("%s during a %s command, offsets 0 to %0d: %s", reset_name(kind), target_name(targets[t]), span[t],
                 outcomes);
      end
    end

    // Reads across a core reset
    write_register(REG_STAGE0 + 12'd12, next_random(main_random_state));
    for (int offset = 0; offset < 6; offset++)
      read_across_core_reset(offset, offset % 2 == 1);
    $display("reads across a core reset: %0d cases", 6);
  endtask

  // ===========================================================================
  // Test sequence
  // ===========================================================================

  initial begin : test_sequence
    string       test_name;
    int          seed;
    logic [31:0] id;
    int          walk_pipes;

    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    core_random_state = 64'h9E3779B97F4A7C15 ^ longint'(seed);
    main_random_state = 64'hD1B54A32D192ED03 ^ (longint'(seed) << 17);
    for (int i = 0; i < 8; i++)
      stage_known[i] = 1'b0;
    for (int bank = 0; bank < 8; bank++)
      for (int row = 0; row < 256; row++)
        node_known[bank][row] = 1'b0;
    $display("test %s, seed %0d, clk period %0.5f ns", test_name, seed, period_ns);

    // Power-up reset, both inputs together
    while (!checks_armed || core_in_reset || lite_in_reset)
      @(posedge lite_clk);

    read_register(REG_ID, id);
    walk_pipes = int'(id[7:0]);
    if (id[31:8] != ID_SIGNATURE)
      report_error($sformatf("ID reads %08h", id));
    if (walk_pipes < 4 || walk_pipes > 8)
      report_error($sformatf("ID gives %0d walk pipes, outside 4 to 8", walk_pipes));

    case (test_name)
      "workload":      run_rate("workload", "", walk_pipes);
      "longpath":      run_rate("longpath", "longpath_", walk_pipes);
      "latency":       run_latency();
      "update":        run_update();
      "order":         run_stream("order", TRAFFIC_FULL, 0, RESULT_STRESS);
      "keys": begin
        run_stream("keys", TRAFFIC_RANDOM, 30, RESULT_RANDOM);
        run_stream("long_hosts", TRAFFIC_RANDOM, 30, RESULT_RANDOM);
        run_stream("cut_paths", TRAFFIC_FULL, 0, RESULT_RANDOM);
      end
      "continuation":  run_stream("continuation", TRAFFIC_RANDOM, 30, RESULT_RANDOM);
      "refill_end":    run_stream("refill_end", TRAFFIC_FULL, 0, RESULT_ALWAYS);
      "reset_core":    run_reset(RESET_CORE);
      "reset_lite":    run_reset(RESET_LITE);
      "reset_both":    run_reset(RESET_BOTH);
      "command_reset": run_command_reset();
      default:         stop_run($sformatf("unknown test %s", test_name));
    endcase

    // Every request answered, every AXI4-Lite transfer closed
    wait_cycles(16);
    if (outstanding.size() != 0)
      report_error($sformatf("%0d requests never gave a result", outstanding.size()));
    if (writes_open != 0 || reads_open != 0)
      report_error($sformatf("%0d AXI4-Lite writes and %0d reads still open", writes_open, reads_open));
    if (m_axis_res_tvalid)
      report_error($sformatf("extra result at the end: %s", describe_result(m_axis_res_tdata)));
    $display("FIGURE cycles %0d", cycle);
    end_run();
  end

endmodule
