// =============================================================================
// update_command.sv: core side of commands and drain requests
// =============================================================================

module update_command
  import ucm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    lite_reset,
  input  logic                    scan_en,

  // Register file
  input  logic                    command_toggle,
  input  logic [ROW_BITS-1:0]     command_row,
  input  logic [BANK_BITS-1:0]    command_bank,
  input  logic [1:0]              command_slot,
  input  logic [1:0]              command_target,
  input  logic                    command_read,
  input  logic                    drain_toggle,
  output logic                    busy,
  output logic                    commit_level,
  output logic [63:0]             readback_data,
  output logic                    drain_start,
  output logic                    drain_ack,

  // Node banks
  output logic                    update_valid,
  input  logic                    update_ready,
  output logic                    update_write,
  output logic [BANK_BITS-1:0]    update_bank,
  output logic [ROW_BITS-1:0]     update_row,
  output logic [1:0]              update_slot,
  input  logic                    update_commit,
  input  logic [63:0]             update_read_data,

  // Start-node table
  output logic                    table_valid,
  input  logic                    table_ready,
  output logic                    table_write,
  output logic [ROW_BITS-1:0]     table_index,
  input  logic                    table_commit,
  input  logic [31:0]             table_read_data,

  // Result table
  output logic                    result_valid,
  input  logic                    result_ready,
  output logic                    result_write,
  output logic [ROW_BITS-1:0]     result_index,
  input  logic                    result_commit,
  input  logic [31:0]             result_read_data
);

  localparam logic [1:0] TARGET_NODE   = 2'd0;
  localparam logic [1:0] TARGET_TABLE  = 2'd1;
  localparam logic [1:0] TARGET_RESULT = 2'd2;

  // An access not taken by its target within this many cycles is withdrawn.
  // With the target's 8-cycle commit it keeps every commit well inside the
  // AXI4-Lite side's 16 lite_clk cycles, so a late commit never follows an
  // SLVERR.
  localparam int ISSUE_LIMIT = 16;
  localparam int TIMER_BITS  = $clog2(ISSUE_LIMIT);

  // ===========================================================================
  // Command detection
  // ===========================================================================

  // The toggle is sampled every cycle, and a change is taken as a new command
  // only while neither domain is in reset. A reset therefore never starts a
  // command, and the sampled copy becomes known during reset without one.
  logic                    command_seen;
  logic                    command_start;

  always_ff @(posedge clk) begin
    command_seen <= command_toggle;
  end

  assign command_start = command_toggle != command_seen && !reset && !lite_reset;

  logic                    write;
  logic [BANK_BITS-1:0]    bank;
  logic [ROW_BITS-1:0]     row;
  logic [1:0]              slot;

  always_ff @(posedge clk) begin
    if (command_start) begin
      write  <= !command_read;
      bank   <= command_bank;
      row    <= command_row;
      slot   <= command_slot;
    end
  end

  // ===========================================================================
  // Issue
  // ===========================================================================

  logic                    issue_taken;
  logic                    issue_waiting;
  logic                    issue_expired;
  logic [TIMER_BITS-1:0]   issue_timer;
  logic                    commit_any;

  assign issue_waiting = update_valid || table_valid || result_valid;
  assign issue_taken   = (update_valid && update_ready) || (table_valid && table_ready) || (result_valid && result_ready);
  assign issue_expired = issue_waiting && !issue_taken && issue_timer == TIMER_BITS'(ISSUE_LIMIT - 1);
  assign commit_any    = update_commit || table_commit || result_commit;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      table_valid  <= 1'b0;
      result_valid <= 1'b0;
    end else if (command_start) begin
      update_valid <= command_target == TARGET_NODE;
      table_valid  <= command_target == TARGET_TABLE;
      result_valid <= command_target == TARGET_RESULT;
    end else if (issue_taken || issue_expired) begin
      update_valid <= 1'b0;
      table_valid  <= 1'b0;
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || command_start) begin
      issue_timer <= '0;
    end else if (issue_waiting) begin
      issue_timer <= issue_timer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (command_start) begin
      busy <= 1'b1;
    end else if (commit_any || issue_expired) begin
      busy <= 1'b0;
    end
  end

  assign update_write = write;
  assign update_bank  = bank;
  assign update_row   = row;
  assign update_slot  = slot;
  assign table_write  = write;
  assign table_index  = row;
  assign result_write = write;
  assign result_index = row;

  // ===========================================================================
  // Commit return
  // ===========================================================================

  // The commit is held for two cycles, so that exactly one lite_clk edge sees
  // it whatever the phase. These flip-flops and the readback register have no
  // reset, and the readback gate opens on a commit alone: a commit in the
  // first cycle of a core reset is a real bank or table access, and the
  // AXI4-Lite side must still see it and its data.
  logic [1:0]              commit_delay;

  always_ff @(posedge clk) begin
    commit_delay <= {commit_delay[0], commit_any};
  end

  assign commit_level = |commit_delay;

  logic                    readback_clk;
  logic [63:0]             readback_next;

  assign readback_next = update_commit ? update_read_data : {32'b0, table_commit ? table_read_data : result_read_data};

  clock_gate u_readback_gate (
    .clk       (clk),
    .enable    (commit_any && !write),
    .scan_en   (scan_en),
    .gated_clk (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_data <= readback_next;
  end

  // ===========================================================================
  // Drain request
  // ===========================================================================

  // The acknowledgement follows the capture by one cycle, in step with the
  // slot table's registered busy flag.
  logic                    drain_seen;

  always_ff @(posedge clk) begin
    drain_seen <= drain_toggle;
    drain_ack  <= drain_seen;
  end

  assign drain_start = drain_toggle != drain_seen && !reset && !lite_reset;

endmodule
