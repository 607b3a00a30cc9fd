// =============================================================================
// four_state_tb.sv: unknown control outputs after reset, in Icarus
// =============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  // ===========================================================================
  // Run limits
  // ===========================================================================

  // Resets last the specification's minimum: 16 clk cycles for rst_n, which
  // are the 8 lite_clk cycles of lite_rst_n
  localparam int CORE_RESET_CYCLES = 16;
  localparam int LITE_RESET_CYCLES = 8;

  localparam int IDLE_CYCLES       = 200;
  localparam int TRAFFIC_CYCLES    = 1200;
  localparam int AFTER_RESET       = 400;
  localparam int LITE_TIMEOUT      = 64;
  localparam int MAX_ERRORS        = 10;

  // Register map
  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_STATUS  = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_DRAIN   = 12'h00C;
  localparam logic [11:0] REG_READ_LO = 12'h010;
  localparam logic [11:0] REG_STAGE0  = 12'h020;

  // Key first bytes of the loaded start-node entries: a walk into the node
  // loop, an off-chip start and an invalid entry. Every request's key starts
  // with one of them, because the other entries stay unknown.
  localparam logic [7:0] BYTE_WALK    = "m";
  localparam logic [7:0] BYTE_OFFCHIP = "n";
  localparam logic [7:0] BYTE_INVALID = "o";
  localparam logic [7:0] BYTE_SLASH   = "/";

  // ===========================================================================
  // Slice ports, all inputs known from time 0
  // ===========================================================================

  logic         clk                = 1'b0;
  logic         lite_clk           = 1'b0;
  logic         rst_n              = 1'b0;
  logic         lite_rst_n         = 1'b0;

  logic         s_axis_req_tvalid  = 1'b0;
  logic         s_axis_req_tready;
  logic [255:0] s_axis_req_tdata   = '0;
  logic [31:0]  s_axis_req_tkeep   = '0;
  logic         s_axis_req_tlast   = 1'b0;
  logic [15:0]  s_axis_req_tuser   = '0;

  logic         m_axis_res_tvalid;
  logic         m_axis_res_tready  = 1'b0;
  logic [63:0]  m_axis_res_tdata;

  logic         s_axil_awvalid     = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr      = '0;
  logic         s_axil_wvalid      = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata       = '0;
  logic [3:0]   s_axil_wstrb       = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready      = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid     = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr      = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready      = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic         scan_en            = 1'b0;
  logic [7:0]   scan_in            = '0;
  logic [7:0]   scan_out;

  ucm_slice dut (.*);

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // lite_clk rises on every other rising edge of clk
  always begin
    #0.533335;
    clk      = 1'b1;
    lite_clk = ~lite_clk;
    #0.533335;
    clk      = 1'b0;
  end

  // ===========================================================================
  // Run state
  // ===========================================================================

  integer seed           = 1;
  longint cycle          = 0;
  int     error_count    = 0;
  bit     traffic_on     = 1'b0;
  bit     results_random = 1'b0;
  bit     lite_random    = 1'b0;

  // Activity, so that a run that moved nothing cannot pass
  int     beats_sent     = 0;
  int     requests_sent  = 0;
  int     results_taken  = 0;
  int     lite_writes    = 0;
  int     lite_reads     = 0;
  int     commands_okay  = 0;

  function automatic bit chance(int percent);
    return ($unsigned($random(seed)) % 100) < percent;
  endfunction

  function automatic int pick(int count);
    return int'($unsigned($random(seed)) % count);
  endfunction

  task automatic fail(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    error_count++;
    if (error_count >= MAX_ERRORS) begin
      $display("FOUR STATE FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endtask

  // ===========================================================================
  // Domain reset windows
  // ===========================================================================

  // A domain's outputs are at their reset values from the fourth edge after
  // its reset input falls until the second edge after it rises, since the
  // reset passes the two-stage synchronizer.
  int  core_low_edges  = 0;
  int  core_high_edges = 99;
  int  lite_low_edges  = 0;
  int  lite_high_edges = 99;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_low_edges  <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges  <= 0;
      core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      lite_low_edges  <= lite_low_edges + 1;
      lite_high_edges <= 0;
    end else begin
      lite_low_edges  <= 0;
      lite_high_edges <= lite_high_edges + 1;
    end
  end

  wire core_held = (!rst_n && core_low_edges >= 4) || (rst_n && core_high_edges < 2);
  wire lite_held = (!lite_rst_n && lite_low_edges >= 4) || (lite_rst_n && lite_high_edges < 2);

  // Checks start once each domain has first been held in reset
  bit  core_checked = 1'b0;
  bit  lite_checked = 1'b0;

  // ===========================================================================
  // Control output checks
  // ===========================================================================

  // Sampled in the middle of each clk cycle, after the outputs have settled
  task automatic check_known(string name, logic [1:0] value);
    if ($isunknown(value))
      fail($sformatf("%s is unknown (%b)", name, value));
  endtask

  always @(negedge clk) begin
    if (core_held)
      core_checked = 1'b1;
    if (lite_held)
      lite_checked = 1'b1;

    if (core_checked) begin
      check_known("s_axis_req_tready", {1'b0, s_axis_req_tready});
      check_known("m_axis_res_tvalid", {1'b0, m_axis_res_tvalid});
      if (core_held && (s_axis_req_tready !== 1'b0 || m_axis_res_tvalid !== 1'b0))
        fail("request or result port not idle while the core is in reset");
    end

    if (lite_checked) begin
      check_known("s_axil_awready", {1'b0, s_axil_awready});
      check_known("s_axil_wready", {1'b0, s_axil_wready});
      check_known("s_axil_arready", {1'b0, s_axil_arready});
      check_known("s_axil_bvalid", {1'b0, s_axil_bvalid});
      check_known("s_axil_bresp", s_axil_bresp);
      check_known("s_axil_rvalid", {1'b0, s_axil_rvalid});
      check_known("s_axil_rresp", s_axil_rresp);
      if (lite_held && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
                        || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
        fail("AXI4-Lite READY or VALID not low while the AXI4-Lite side is in reset");
      if (core_held && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
        fail("AXI4-Lite READY not low while the core is in reset");
    end
  end

  // ===========================================================================
  // Request stream
  // ===========================================================================

  logic [7:0] request_bytes [512];
  int         request_length = 0;
  int         request_offset = 0;

  // A hostname of 0 to 200 bytes whose last byte is one of the loaded first
  // key bytes, and a path of 0 to 100 bytes
  task automatic make_request();
    string characters;
    int    host_length;
    int    path_length;
    characters  = "abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789.-";
    host_length = chance(10) ? 0 : 1 + pick(200);
    path_length = host_length == 0 || chance(60) ? 1 + pick(100) : 0;
    for (int i = 0; i < host_length; i++)
      request_bytes[i] = characters[pick(characters.len())];
    if (host_length > 0) begin
      case (pick(4))
        0:       request_bytes[host_length - 1] = BYTE_WALK;
        1:       request_bytes[host_length - 1] = BYTE_OFFCHIP;
        2:       request_bytes[host_length - 1] = BYTE_INVALID;
        default: request_bytes[host_length - 1] = "M";
      endcase
    end
    for (int i = 0; i < path_length; i++)
      request_bytes[host_length + i] = i == 0 ? BYTE_SLASH : characters[pick(characters.len())];
    request_length = host_length + path_length;
    request_offset = 0;
  endtask

  // Handshakes as seen at the rising edge
  logic request_accepted = 1'b0;

  always @(posedge clk)
    request_accepted <= s_axis_req_tready === 1'b1 && s_axis_req_tvalid;

  // Beats are driven at the falling edge, so that a beat is held until a
  // rising edge at which tready is high. A core reset drops the request in
  // progress, and the next beat starts a new one.
  always @(negedge clk) begin
    int count;
    if (!rst_n) begin
      s_axis_req_tvalid <= 1'b0;
      request_offset = request_length;
    end else if (s_axis_req_tvalid && request_accepted) begin
      beats_sent++;
      if (s_axis_req_tlast)
        requests_sent++;
      request_offset = request_offset + 32;
      s_axis_req_tvalid <= 1'b0;
    end
    if (rst_n && (!s_axis_req_tvalid || request_accepted) && traffic_on && chance(70)) begin
      if (request_offset >= request_length)
        make_request();
      count = request_length - request_offset;
      if (count > 32)
        count = 32;
      s_axis_req_tvalid <= 1'b1;
      s_axis_req_tuser  <= 16'($random(seed));
      s_axis_req_tlast  <= request_offset + count >= request_length;
      s_axis_req_tkeep  <= count == 32 ? 32'hFFFF_FFFF : (32'd1 << count) - 32'd1;
      for (int b = 0; b < 32; b++)
        s_axis_req_tdata[8 * b +: 8] <= b < count ? request_bytes[request_offset + b] : 8'($random(seed));
    end
  end

  // ===========================================================================
  // Result stream
  // ===========================================================================

  always @(posedge clk)
    if (m_axis_res_tvalid === 1'b1 && m_axis_res_tready)
      results_taken++;

  always @(negedge clk)
    m_axis_res_tready <= results_random ? chance(60) : 1'b1;

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  // Write and read responses are taken at random, and a transfer cut off by
  // the AXI4-Lite reset is dropped
  always @(negedge clk) begin
    s_axil_bready <= lite_random ? chance(70) : 1'b1;
    s_axil_rready <= lite_random ? chance(70) : 1'b1;
  end

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    int edges;
    response = 2'bxx;
    @(negedge lite_clk);
    s_axil_awaddr  <= address;
    s_axil_wdata   <= data;
    s_axil_wstrb   <= strobe;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid  <= 1'b1;
    edges = 0;
    do begin
      @(posedge lite_clk);
      edges++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && lite_rst_n && edges < LITE_TIMEOUT);
    @(negedge lite_clk);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    if (!lite_rst_n)
      return;
    if (edges >= LITE_TIMEOUT) begin
      fail($sformatf("write to %03h not accepted", address));
      return;
    end
    edges = 0;
    do begin
      @(posedge lite_clk);
      edges++;
    end while (!(s_axil_bvalid === 1'b1 && s_axil_bready) && lite_rst_n && edges < LITE_TIMEOUT);
    if (!lite_rst_n)
      return;
    if (edges >= LITE_TIMEOUT)
      fail($sformatf("write to %03h got no response", address));
    else begin
      response = s_axil_bresp;
      lite_writes++;
    end
  endtask

  task automatic lite_read(input logic [11:0] address);
    int edges;
    @(negedge lite_clk);
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    edges = 0;
    do begin
      @(posedge lite_clk);
      edges++;
    end while (s_axil_arready !== 1'b1 && lite_rst_n && edges < LITE_TIMEOUT);
    @(negedge lite_clk);
    s_axil_arvalid <= 1'b0;
    if (!lite_rst_n)
      return;
    if (edges >= LITE_TIMEOUT) begin
      fail($sformatf("read of %03h not accepted", address));
      return;
    end
    edges = 0;
    do begin
      @(posedge lite_clk);
      edges++;
    end while (!(s_axil_rvalid === 1'b1 && s_axil_rready) && lite_rst_n && edges < LITE_TIMEOUT);
    if (!lite_rst_n)
      return;
    if (edges >= LITE_TIMEOUT)
      fail($sformatf("read of %03h got no response", address));
    else
      lite_reads++;
  endtask

  // A command that must commit, for the trie load
  task automatic command(input int target, input int bank, input int row);
    logic [31:0] word;
    logic [1:0]  response;
    word        = '0;
    word[7:0]   = row[7:0];
    word[10:8]  = bank[2:0];
    word[14:13] = target[1:0];
    lite_write(REG_COMMAND, word, 4'hF, response);
    if (response !== 2'b00)
      fail($sformatf("load command to target %0d bank %0d row %0d answered %b", target, bank, row, response));
    else
      commands_okay++;
  endtask

  // ===========================================================================
  // Trie load
  // ===========================================================================

  // Node word: four nodes that step every nibble but F back into the same
  // row of the eight banks. Slot 1, which nibbles 8 to E reach, has its
  // children off chip, and nibbles 0 and 8 match result entries 0 and 1.
  function automatic logic [63:0] loop_node(bit off_chip);
    logic [63:0] node;
    node        = '0;
    node[15:0]  = 16'h7FFF;
    node[31:16] = 16'h0101;
    node[47]    = off_chip;
    node[60:56] = 5'h15;
    return node;
  endfunction

  task automatic load_trie();
    logic [255:0] word;
    logic [1:0]   response;
    word = {loop_node(1'b0), loop_node(1'b0), loop_node(1'b1), loop_node(1'b0)};

    // Node banks
    for (int i = 0; i < 8; i++)
      lite_write(REG_STAGE0 + 12'(4 * i), word[32 * i +: 32], 4'hF, response);
    for (int bank = 0; bank < 8; bank++)
      command(0, bank, 0);

    // Result entries
    for (int index = 0; index < 2; index++) begin
      lite_write(REG_STAGE0, 32'h0000_3000 | 32'(index + 1), 4'hF, response);
      command(2, 0, index);
    end

    // Start-node entries
    lite_write(REG_STAGE0, 32'h8000_0000, 4'hF, response);
    command(1, 0, BYTE_WALK);
    command(1, 0, BYTE_SLASH);
    lite_write(REG_STAGE0, 32'hC00A_BCDE, 4'hF, response);
    command(1, 0, BYTE_OFFCHIP);
    lite_write(REG_STAGE0, 32'h0000_0000, 4'hF, response);
    command(1, 0, BYTE_INVALID);
  endtask

  // ===========================================================================
  // AXI4-Lite traffic
  // ===========================================================================

  // Register reads, drain writes, node and table readbacks, writes outside
  // the map and partial strobes, some of them presented together
  always begin
    logic [1:0]  response;
    logic [31:0] word;
    @(negedge lite_clk);
    if (lite_random && lite_rst_n) begin
      case (pick(8))
        0: lite_read(REG_ID);
        1: lite_read(REG_STATUS);
        2: lite_read(REG_DRAIN);
        3: lite_write(REG_DRAIN, 32'h1, chance(80) ? 4'hF : 4'h3, response);
        4: begin
          word        = '0;
          word[10:8]  = 3'(pick(8));
          word[12:11] = 2'(pick(4));
          word[16]    = 1'b1;
          lite_write(REG_COMMAND, word, 4'hF, response);
          lite_read(REG_READ_LO);
        end
        5: begin
          word        = '0;
          word[7:0]   = 8'(pick(2));
          word[14:13] = 2'(2 + pick(2));
          word[16]    = 1'b1;
          lite_write(REG_COMMAND, word, 4'hF, response);
        end
        6: lite_write(12'h100 + 12'(4 * pick(64)), $random(seed), 4'hF, response);
        default: lite_read(REG_STAGE0 + 12'(4 * pick(8)));
      endcase
    end
  end

  // ===========================================================================
  // Test sequence
  // ===========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Resets are driven at the falling edge of clk, so that each counts whole
  // cycles from the next rising edge
  task automatic pulse_reset(input bit core, input bit lite);
    @(negedge clk);
    if (core)
      rst_n = 1'b0;
    if (lite)
      lite_rst_n = 1'b0;
    repeat (core ? CORE_RESET_CYCLES : 2 * LITE_RESET_CYCLES)
      @(negedge clk);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    if (core && lite)
      $display("cycle %0d: both resets released", cycle);
    else if (core)
      $display("cycle %0d: rst_n released", cycle);
    else
      $display("cycle %0d: lite_rst_n released", cycle);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $display("four-state run, seed %0d", seed);

    // Power-up: both resets together for the minimum length, from flops
    // that start unknown
    repeat (CORE_RESET_CYCLES)
      @(negedge clk);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    $display("cycle %0d: both resets released", cycle);

    // Idle inputs, then the trie load over AXI4-Lite
    wait_cycles(IDLE_CYCLES);
    load_trie();
    $display("cycle %0d: trie loaded", cycle);

    // Requests, results and AXI4-Lite accesses at random
    traffic_on     = 1'b1;
    results_random = 1'b1;
    lite_random    = 1'b1;
    wait_cycles(TRAFFIC_CYCLES);

    // Each reset alone in mid-traffic, then both
    pulse_reset(1'b1, 1'b0);
    wait_cycles(AFTER_RESET);
    pulse_reset(1'b0, 1'b1);
    wait_cycles(AFTER_RESET);
    pulse_reset(1'b1, 1'b1);
    wait_cycles(AFTER_RESET);

    // Idle to the end
    traffic_on     = 1'b0;
    lite_random    = 1'b0;
    results_random = 1'b0;
    wait_cycles(IDLE_CYCLES);

    $display("%0d cycles: %0d beats and %0d requests sent, %0d results, %0d AXI4-Lite writes and %0d reads, %0d load commands",
             cycle, beats_sent, requests_sent, results_taken, lite_writes, lite_reads, commands_okay);
    if (commands_okay != 14)
      fail($sformatf("%0d of the 14 load commands answered OKAY", commands_okay));
    if (requests_sent < 20 || results_taken < 20 || lite_reads < 20)
      fail("too little traffic for the run to mean anything");
    if (error_count == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
