// =============================================================================
// update_registers.sv: AXI4-Lite slave, registers and staging buffer
// =============================================================================

module update_registers
  import ucm_pkg::*;
(
  input  logic                    lite_clk,
  input  logic                    lite_reset,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // AXI4-Lite
  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [11:0]             s_axil_awaddr,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  input  logic [31:0]             s_axil_wdata,
  input  logic [3:0]              s_axil_wstrb,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  output logic [1:0]              s_axil_bresp,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  input  logic [11:0]             s_axil_araddr,
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,
  output logic [31:0]             s_axil_rdata,
  output logic [1:0]              s_axil_rresp,

  // Core side
  output logic                    command_toggle,
  output logic [ROW_BITS-1:0]     command_row,
  output logic [BANK_BITS-1:0]    command_bank,
  output logic [1:0]              command_slot,
  output logic [1:0]              command_target,
  output logic                    command_read,
  output logic                    drain_toggle,
  output logic [255:0]            stage_data,
  input  logic                    core_busy,
  input  logic                    commit_level,
  input  logic [63:0]             readback_data,
  input  logic                    drain_busy,
  input  logic                    drain_ack
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [9:0]  INDEX_ID      = 10'h000;
  localparam logic [9:0]  INDEX_STATUS  = 10'h001;
  localparam logic [9:0]  INDEX_COMMAND = 10'h002;
  localparam logic [9:0]  INDEX_DRAIN   = 10'h003;
  localparam logic [9:0]  INDEX_READ_LO = 10'h004;
  localparam logic [9:0]  INDEX_READ_HI = 10'h005;
  localparam logic [6:0]  INDEX_STAGE   = 7'h01;

  localparam logic [23:0] ID_CODE       = 24'h55434D;
  localparam logic [1:0]  TARGET_NONE   = 2'd3;

  localparam logic [1:0]  RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0]  RESPONSE_DECERR = 2'b11;

  localparam int          TIMER_BITS    = $clog2(COMMAND_TIMEOUT);

  logic                   write_ready;
  logic                   write_accept;
  logic [9:0]             write_index;
  logic                   write_full;
  logic                   write_stage;
  logic                   command_request;
  logic                   drain_request;
  logic [1:0]             write_response;

  logic                   command_pending;
  logic                   command_waiting;
  logic                   command_failed;
  logic                   command_finish;
  logic [TIMER_BITS-1:0]  command_timer;

  logic [31:0]            stage [8];
  logic [31:0]            read_low;
  logic [31:0]            read_high;
  logic                   drain_busy_copy;
  logic                   drain_ack_copy;

  // ===========================================================================
  // Write address and data
  // ===========================================================================

  // AWREADY and WREADY rise together for one cycle once both channels are
  // valid, so the handshake of both falls on the same edge. A write also waits
  // while the core still holds a command, so that after an AXI4-Lite reset a
  // new command is never answered by the commit of an older one.
  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= !write_ready && s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid && !command_pending && !core_busy && !core_reset;
    end
  end

  assign write_accept = write_ready && s_axil_awvalid && s_axil_wvalid;
  assign write_index  = s_axil_awaddr[11:2];
  assign write_full   = &s_axil_wstrb;
  assign write_stage  = write_index[9:3] == INDEX_STAGE;

  assign command_request = write_accept && write_index == INDEX_COMMAND && write_full && s_axil_wdata[14:13] != TARGET_NONE;
  assign drain_request   = write_accept && write_index == INDEX_DRAIN && write_full;

  // Registers other than the staging words take only full-word writes
  always_comb begin
    case (write_index)
      INDEX_ID,
      INDEX_STATUS,
      INDEX_READ_LO,
      INDEX_READ_HI: write_response = RESPONSE_OKAY;
      INDEX_COMMAND: write_response = !write_full ? RESPONSE_SLVERR : RESPONSE_DECERR;
      INDEX_DRAIN:   write_response = write_full ? RESPONSE_OKAY : RESPONSE_SLVERR;
      default:       write_response = write_stage ? RESPONSE_OKAY : RESPONSE_DECERR;
    endcase
  end

  // ===========================================================================
  // Staging buffer
  // ===========================================================================

  // The staging words have no reset, and their gates open only on an accepted
  // write, so that an AXI4-Lite reset never changes a word that a command in
  // the core is still writing.
  for (genvar w = 0; w < 8; w++) begin : g_stage
    logic        stage_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk       (lite_clk),
      .enable    (write_accept && write_stage && write_index[2:0] == 3'(w)),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      for (int b = 0; b < 4; b++) begin
        if (s_axil_wstrb[b]) begin
          word[8*b +: 8] <= s_axil_wdata[8*b +: 8];
        end
      end
    end

    assign stage[w]               = word;
    assign stage_data[32*w +: 32] = word;
  end

  // ===========================================================================
  // Command
  // ===========================================================================

  logic                   field_clk;

  clock_gate u_field_gate (
    .clk       (lite_clk),
    .enable    (command_request || lite_reset),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (lite_reset) begin
      command_row    <= '0;
      command_bank   <= '0;
      command_slot   <= '0;
      command_target <= '0;
      command_read   <= 1'b0;
    end else begin
      command_row    <= s_axil_wdata[7:0];
      command_bank   <= s_axil_wdata[10:8];
      command_slot   <= s_axil_wdata[12:11];
      command_target <= s_axil_wdata[14:13];
      command_read   <= s_axil_wdata[16];
    end
  end

  // The response waits for the commit for at most COMMAND_TIMEOUT edges
  assign command_finish = command_waiting && (commit_level || command_timer == TIMER_BITS'(COMMAND_TIMEOUT - 1));

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      command_toggle  <= 1'b0;
      command_pending <= 1'b0;
      command_waiting <= 1'b0;
      command_failed  <= 1'b0;
      command_timer   <= '0;
    end else if (command_request) begin
      command_toggle  <= !command_toggle;
      command_pending <= 1'b1;
      command_waiting <= 1'b1;
      command_timer   <= '0;
    end else if (command_finish) begin
      command_waiting <= 1'b0;
      command_failed  <= !commit_level;
    end else if (command_waiting) begin
      command_timer   <= command_timer + 1'b1;
    end else if (s_axil_bvalid && s_axil_bready) begin
      command_pending <= 1'b0;
    end
  end

  // ===========================================================================
  // Write response
  // ===========================================================================

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= RESPONSE_OKAY;
    end else if (write_accept && !command_request) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp  <= write_response;
    end else if (command_finish) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp  <= commit_level ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // ===========================================================================
  // Readback data
  // ===========================================================================

  logic                   readback_clk;

  clock_gate u_readback_gate (
    .clk       (lite_clk),
    .enable    ((command_finish && commit_level && command_read) || lite_reset),
    .scan_en   (scan_en),
    .gated_clk (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    if (lite_reset) begin
      read_low  <= '0;
      read_high <= '0;
    end else begin
      read_low  <= readback_data[31:0];
      read_high <= readback_data[63:32];
    end
  end

  // ===========================================================================
  // Drain
  // ===========================================================================

  // The core's busy flag and acknowledgement are copied into this domain.
  // DRAIN reads busy from the write until the acknowledgement matches, and
  // after that while the captured requests are busy.
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      drain_toggle <= 1'b0;
    end else if (drain_request) begin
      drain_toggle <= !drain_toggle;
    end
  end

  always_ff @(posedge lite_clk) begin
    drain_busy_copy <= drain_busy;
    drain_ack_copy  <= drain_ack;
  end

  // ===========================================================================
  // Read
  // ===========================================================================

  logic                   read_ready;
  logic                   read_accept;
  logic [9:0]             read_index;
  logic [31:0]            read_value;
  logic [1:0]             read_response;

  assign s_axil_arready = read_ready;

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= !read_ready && s_axil_arvalid && !s_axil_rvalid && !core_reset;
    end
  end

  assign read_accept = read_ready && s_axil_arvalid;
  assign read_index  = s_axil_araddr[11:2];

  always_comb begin
    read_response = RESPONSE_OKAY;
    case (read_index)
      INDEX_ID:      read_value = {ID_CODE, 8'(WALK_PIPES)};
      INDEX_STATUS:  read_value = {30'b0, command_failed, command_pending};
      INDEX_COMMAND: read_value = '0;
      INDEX_DRAIN:   read_value = {31'b0, drain_toggle != drain_ack_copy || drain_busy_copy};
      INDEX_READ_LO: read_value = read_low;
      INDEX_READ_HI: read_value = read_high;
      default: begin
        read_value = stage[read_index[2:0]];
        if (read_index[9:3] != INDEX_STAGE) begin
          read_value    = '0;
          read_response = RESPONSE_DECERR;
        end
      end
    endcase
  end

  logic                   read_clk;

  clock_gate u_read_gate (
    .clk       (lite_clk),
    .enable    (read_accept || lite_reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (lite_reset) begin
      s_axil_rdata <= '0;
    end else begin
      s_axil_rdata <= read_value;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rresp  <= RESPONSE_OKAY;
    end else if (read_accept) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rresp  <= read_response;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

endmodule
