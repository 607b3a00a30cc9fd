// =============================================================================
// key_path.sv: key builder, key stores and walk setup
// =============================================================================

module key_path
  import ucm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Request stream
  input  logic                    s_axis_req_tvalid,
  output logic                    s_axis_req_tready,
  input  logic [255:0]            s_axis_req_tdata,
  input  logic [31:0]             s_axis_req_tkeep,
  input  logic                    s_axis_req_tlast,
  input  logic [15:0]             s_axis_req_tuser,

  // Slot allocation and key completion
  output logic                    slot_alloc_valid,
  input  logic                    slot_alloc_ready,
  input  logic [SLOT_BITS-1:0]    slot_alloc_slot,
  output logic [FLOW_BITS-1:0]    slot_alloc_flow,
  output logic                    key_done_valid,
  output logic [SLOT_BITS-1:0]    key_done_slot,
  output logic                    key_done_truncated,

  // Predecessor query
  output logic [SLOT_BITS-1:0]    pred_query_slot,
  input  logic                    pred_query_valid,
  input  logic [SLOT_BITS-1:0]    pred_query_pred,

  // Start-node table access
  input  logic                    table_valid,
  output logic                    table_ready,
  input  logic                    table_write,
  input  logic [7:0]              table_index,
  input  logic [31:0]             table_data,
  output logic                    table_commit,
  output logic [31:0]             table_read_data,

  // Walk start
  output logic                    start_valid,
  input  logic                    start_ready,
  output logic [SLOT_BITS-1:0]    start_slot,
  output logic [NODE_BITS-1:0]    start_node,
  output logic                    start_immediate,
  output logic                    start_continue,
  output logic [POINTER_BITS-1:0] start_pointer,
  output logic [31:0]             start_window,
  output logic [7:0]              start_length,
  output logic                    start_pred_valid,
  output logic [SLOT_BITS-1:0]    start_pred_slot,

  // Window refill
  input  logic                    refill_valid,
  output logic                    refill_ready,
  input  logic [CONTEXT_BITS-1:0] refill_context,
  input  logic [SLOT_BITS-1:0]    refill_slot,
  input  logic [6:0]              refill_byte,
  output logic                    refill_data_valid,
  output logic [CONTEXT_BITS-1:0] refill_data_context,
  output logic [31:0]             refill_data
);

  // Completed keys
  logic                 key_complete;
  logic [SLOT_BITS-1:0] complete_slot;
  logic [6:0]           complete_length_minus_one;
  logic [6:0]           complete_start;
  logic                 queue_full;

  // Key store users
  logic [1:0]           builder_grant;
  logic [1:0]           builder_write;
  logic [1:0]           builder_read;
  logic [7:0]           builder_address;
  logic [255:0]         builder_data;
  logic [255:0]         store_read_data;
  logic                 setup_read_valid;
  logic                 setup_read_ready;
  logic [SLOT_BITS-1:0] setup_read_slot;
  logic [6:0]           setup_read_offset;
  logic                 setup_data_valid;
  logic [39:0]          setup_data;

  // Request framing and row writes
  key_builder u_key_builder (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .s_axis_req_tvalid         (s_axis_req_tvalid),
    .s_axis_req_tready         (s_axis_req_tready),
    .s_axis_req_tdata          (s_axis_req_tdata),
    .s_axis_req_tkeep          (s_axis_req_tkeep),
    .s_axis_req_tlast          (s_axis_req_tlast),
    .s_axis_req_tuser          (s_axis_req_tuser),
    .slot_alloc_valid          (slot_alloc_valid),
    .slot_alloc_ready          (slot_alloc_ready),
    .slot_alloc_slot           (slot_alloc_slot),
    .slot_alloc_flow           (slot_alloc_flow),
    .key_done_valid            (key_done_valid),
    .key_done_slot             (key_done_slot),
    .key_done_truncated        (key_done_truncated),
    .key_complete              (key_complete),
    .complete_slot             (complete_slot),
    .complete_length_minus_one (complete_length_minus_one),
    .complete_start            (complete_start),
    .queue_full                (queue_full),
    .builder_grant             (builder_grant),
    .builder_write             (builder_write),
    .builder_read              (builder_read),
    .builder_address           (builder_address),
    .builder_data              (builder_data),
    .store_read_data           (store_read_data)
  );

  // Key stores, refill and setup reads
  key_store u_key_store (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .refill_valid        (refill_valid),
    .refill_ready        (refill_ready),
    .refill_context      (refill_context),
    .refill_slot         (refill_slot),
    .refill_byte         (refill_byte),
    .refill_data_valid   (refill_data_valid),
    .refill_data_context (refill_data_context),
    .refill_data         (refill_data),
    .setup_read_valid    (setup_read_valid),
    .setup_read_ready    (setup_read_ready),
    .setup_read_slot     (setup_read_slot),
    .setup_read_offset   (setup_read_offset),
    .setup_data_valid    (setup_data_valid),
    .setup_data          (setup_data),
    .builder_grant       (builder_grant),
    .builder_write       (builder_write),
    .builder_read        (builder_read),
    .builder_address     (builder_address),
    .builder_data        (builder_data),
    .store_read_data     (store_read_data),
    .start_write         (key_complete),
    .start_write_slot    (complete_slot),
    .start_write_offset  (complete_start)
  );

  // Slot queue, start-node table and walk offer
  walk_setup u_walk_setup (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .key_complete              (key_complete),
    .complete_slot             (complete_slot),
    .complete_length_minus_one (complete_length_minus_one),
    .complete_start            (complete_start),
    .queue_full                (queue_full),
    .setup_read_valid          (setup_read_valid),
    .setup_read_ready          (setup_read_ready),
    .setup_read_slot           (setup_read_slot),
    .setup_read_offset         (setup_read_offset),
    .setup_data_valid          (setup_data_valid),
    .setup_data                (setup_data),
    .start_valid               (start_valid),
    .start_ready               (start_ready),
    .start_slot                (start_slot),
    .start_node                (start_node),
    .start_immediate           (start_immediate),
    .start_continue            (start_continue),
    .start_pointer             (start_pointer),
    .start_window              (start_window),
    .start_length              (start_length),
    .start_pred_valid          (start_pred_valid),
    .start_pred_slot           (start_pred_slot),
    .pred_query_slot           (pred_query_slot),
    .pred_query_valid          (pred_query_valid),
    .pred_query_pred           (pred_query_pred),
    .table_valid               (table_valid),
    .table_ready               (table_ready),
    .table_write               (table_write),
    .table_index               (table_index),
    .table_data                (table_data),
    .table_commit              (table_commit),
    .table_read_data           (table_read_data)
  );

endmodule
