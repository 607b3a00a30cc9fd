// =============================================================================
// update_unit.sv: AXI4-Lite registers and bank and table commands
// =============================================================================

module update_unit
  import ucm_pkg::*;
(
  input  logic                    clk,
  input  logic                    lite_clk,
  input  logic                    reset,
  input  logic                    lite_reset,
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

  // Drain
  output logic                    drain_start,
  input  logic                    drain_busy,

  // Node banks
  output logic                    update_valid,
  input  logic                    update_ready,
  output logic                    update_write,
  output logic [BANK_BITS-1:0]    update_bank,
  output logic [ROW_BITS-1:0]     update_row,
  output logic [1:0]              update_slot,
  output logic [255:0]            update_data,
  input  logic                    update_commit,
  input  logic [63:0]             update_read_data,

  // Start-node table
  output logic                    table_valid,
  input  logic                    table_ready,
  output logic                    table_write,
  output logic [ROW_BITS-1:0]     table_index,
  output logic [31:0]             table_data,
  input  logic                    table_commit,
  input  logic [31:0]             table_read_data,

  // Result table
  output logic                    result_valid,
  input  logic                    result_ready,
  output logic                    result_write,
  output logic [ROW_BITS-1:0]     result_index,
  output logic [31:0]             result_data,
  input  logic                    result_commit,
  input  logic [31:0]             result_read_data
);

  logic                    command_toggle;
  logic [ROW_BITS-1:0]     command_row;
  logic [BANK_BITS-1:0]    command_bank;
  logic [1:0]              command_slot;
  logic [1:0]              command_target;
  logic                    command_read;
  logic                    drain_toggle;
  logic [255:0]            stage_data;
  logic                    core_busy;
  logic                    commit_level;
  logic [63:0]             readback_data;
  logic                    drain_ack;

  // ===========================================================================
  // AXI4-Lite side
  // ===========================================================================

  update_registers u_registers (
    .lite_clk        (lite_clk),
    .lite_reset      (lite_reset),
    .core_reset      (reset),
    .scan_en         (scan_en),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .command_toggle  (command_toggle),
    .command_row     (command_row),
    .command_bank    (command_bank),
    .command_slot    (command_slot),
    .command_target  (command_target),
    .command_read    (command_read),
    .drain_toggle    (drain_toggle),
    .stage_data      (stage_data),
    .core_busy       (core_busy),
    .commit_level    (commit_level),
    .readback_data   (readback_data),
    .drain_busy      (drain_busy),
    .drain_ack       (drain_ack)
  );

  // ===========================================================================
  // Core side
  // ===========================================================================

  update_command u_command (
    .clk              (clk),
    .reset            (reset),
    .lite_reset       (lite_reset),
    .scan_en          (scan_en),
    .command_toggle   (command_toggle),
    .command_row      (command_row),
    .command_bank     (command_bank),
    .command_slot     (command_slot),
    .command_target   (command_target),
    .command_read     (command_read),
    .drain_toggle     (drain_toggle),
    .busy             (core_busy),
    .commit_level     (commit_level),
    .readback_data    (readback_data),
    .drain_start      (drain_start),
    .drain_ack        (drain_ack),
    .update_valid     (update_valid),
    .update_ready     (update_ready),
    .update_write     (update_write),
    .update_bank      (update_bank),
    .update_row       (update_row),
    .update_slot      (update_slot),
    .update_commit    (update_commit),
    .update_read_data (update_read_data),
    .table_valid      (table_valid),
    .table_ready      (table_ready),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_commit     (table_commit),
    .table_read_data  (table_read_data),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_write     (result_write),
    .result_index     (result_index),
    .result_commit    (result_commit),
    .result_read_data (result_read_data)
  );

  // The staging buffer is stable while the core holds a command, since no
  // write is accepted then, so the targets read it in place.
  assign update_data = stage_data;
  assign table_data  = stage_data[31:0];
  assign result_data = stage_data[31:0];

endmodule
