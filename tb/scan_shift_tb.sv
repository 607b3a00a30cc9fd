// =============================================================================
// scan_shift_tb.sv: pattern shifted through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS  = 8;
  localparam int  HISTORY = 16384;
  localparam real PERIOD  = 10.0;     // ns, 100 MHz shift clock
  localparam int  MARGIN  = 64;       // bits checked beyond twice the longest chain

  // ===========================================================================
  // Slice
  // ===========================================================================

  logic         shift_clk;
  logic         rst_n;
  logic         lite_rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  wire          s_axis_req_tready;
  wire          m_axis_res_tvalid;
  wire  [63:0]  m_axis_res_tdata;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire          s_axil_bvalid;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_arready;
  wire          s_axil_rvalid;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;

  // Both clock ports take the one shift clock, and every functional input is 0
  ucm_slice dut (
    .clk               (shift_clk),
    .lite_clk          (shift_clk),
    .rst_n             (rst_n),
    .lite_rst_n        (lite_rst_n),
    .s_axis_req_tvalid (1'b0),
    .s_axis_req_tready (s_axis_req_tready),
    .s_axis_req_tdata  (256'd0),
    .s_axis_req_tkeep  (32'd0),
    .s_axis_req_tlast  (1'b0),
    .s_axis_req_tuser  (16'd0),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (1'b0),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (12'd0),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (32'd0),
    .s_axil_wstrb      (4'd0),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (1'b0),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (1'b0),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (12'd0),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (1'b0),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  initial shift_clk = 1'b0;
  always #(PERIOD / 2) shift_clk = !shift_clk;

  // ===========================================================================
  // Chains
  // ===========================================================================

  // Length and output polarity of each chain, from the netlist
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  int unsigned longest;
  int unsigned given_length;
  int unsigned given_invert;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("SCAN SHIFT FAIL: no length or polarity given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert[0];
      if (length[chain] == 0 || length[chain] >= HISTORY) begin
        $display("SCAN SHIFT FAIL: chain %0d length %0d outside 1 to %0d", chain, length[chain], HISTORY - 1);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // ===========================================================================
  // Shift
  // ===========================================================================

  // One xorshift generator for each chain, so that the chains carry
  // different streams
  logic [31:0] state   [CHAINS];
  bit          sent    [CHAINS][HISTORY];
  int unsigned checked [CHAINS];
  int unsigned errors  [CHAINS];
  int unsigned failed;
  int unsigned cycles;
  bit          expected;

  initial begin
    scan_en    = 1'b1;
    scan_in    = '0;
    rst_n      = 1'b0;
    lite_rst_n = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]   = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      checked[chain] = 0;
      errors[chain]  = 0;
    end

    // Resets
    repeat (4) @(negedge shift_clk);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;

    // The output seen before edge t left scan_in before edge t - length
    cycles = 2 * longest + MARGIN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][(cycle - length[chain]) % HISTORY] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("chain %0d cycle %0d: scan_out %b, %b expected", chain, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
        end

        state[chain]                 = state[chain] ^ (state[chain] << 13);
        state[chain]                 = state[chain] ^ (state[chain] >> 17);
        state[chain]                 = state[chain] ^ (state[chain] << 5);
        scan_in[chain]               = state[chain][0];
        sent[chain][cycle % HISTORY] = state[chain][0];
      end
    end

    // Report
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain],
               errors[chain]);
      if (errors[chain] != 0 || checked[chain] <= length[chain])
        failed++;
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d chains", failed);
    $finish;
  end

endmodule
