// =============================================================================
// ucm_slice.sv: hostname and URL category matcher slice
// =============================================================================

module ucm_slice
  import ucm_pkg::*;
(
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,

  // Request stream
  input  logic         s_axis_req_tvalid,
  output logic         s_axis_req_tready,
  input  logic [255:0] s_axis_req_tdata,
  input  logic [31:0]  s_axis_req_tkeep,
  input  logic         s_axis_req_tlast,
  input  logic [15:0]  s_axis_req_tuser,

  // Result stream
  output logic         m_axis_res_tvalid,
  input  logic         m_axis_res_tready,
  output logic [63:0]  m_axis_res_tdata,

  // AXI4-Lite
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic reset;
  logic lite_reset;

  reset_sync u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (reset)
  );

  reset_sync u_lite_reset (
    .clk     (lite_clk),
    .reset_n (lite_rst_n),
    .reset   (lite_reset)
  );

  // The chains are stitched in the layout, which connects scan_in and drives
  // scan_out from the last flip-flop of each chain.
  assign scan_out = '0;

  // ===========================================================================
  // Unit connections
  // ===========================================================================

  // Slot allocation and key completion
  logic                     slot_alloc_valid;
  logic                     slot_alloc_ready;
  logic [SLOT_BITS-1:0]     slot_alloc_slot;
  logic [FLOW_BITS-1:0]     slot_alloc_flow;
  logic                     key_done_valid;
  logic [SLOT_BITS-1:0]     key_done_slot;
  logic                     key_done_truncated;

  // Predecessor query
  logic [SLOT_BITS-1:0]     pred_query_slot;
  logic                     pred_query_valid;
  logic [SLOT_BITS-1:0]     pred_query_pred;

  // Walk start
  logic                     start_valid;
  logic                     start_ready;
  logic [SLOT_BITS-1:0]     start_slot;
  logic [NODE_BITS-1:0]     start_node;
  logic                     start_immediate;
  logic                     start_continue;
  logic [POINTER_BITS-1:0]  start_pointer;
  logic [31:0]              start_window;
  logic [7:0]               start_length;
  logic                     start_pred_valid;
  logic [SLOT_BITS-1:0]     start_pred_slot;

  // Window refill
  logic                     refill_valid;
  logic                     refill_ready;
  logic [CONTEXT_BITS-1:0]  refill_context;
  logic [SLOT_BITS-1:0]     refill_slot;
  logic [6:0]               refill_byte;
  logic                     refill_data_valid;
  logic [CONTEXT_BITS-1:0]  refill_data_context;
  logic [31:0]              refill_data;

  // Walk end
  logic                     end_valid;
  logic                     end_ready;
  logic [SLOT_BITS-1:0]     end_slot;
  logic                     end_match;
  logic [RESULT_BITS-1:0]   end_result_index;
  logic                     end_continue;
  logic [DEPTH_BITS-1:0]    end_depth;
  logic [POINTER_BITS-1:0]  end_pointer;

  // Node-bank updates
  logic                     update_valid;
  logic                     update_ready;
  logic                     update_write;
  logic [BANK_BITS-1:0]     update_bank;
  logic [ROW_BITS-1:0]      update_row;
  logic [1:0]               update_slot;
  logic [255:0]             update_data;
  logic                     update_commit;
  logic [63:0]              update_read_data;

  // Start-node table access
  logic                     table_valid;
  logic                     table_ready;
  logic                     table_write;
  logic [ROW_BITS-1:0]      table_index;
  logic [31:0]              table_data;
  logic                     table_commit;
  logic [31:0]              table_read_data;

  // Result table access
  logic                     result_valid;
  logic                     result_ready;
  logic                     result_write;
  logic [RESULT_BITS-1:0]   result_index;
  logic [31:0]              result_data;
  logic                     result_commit;
  logic [31:0]              result_read_data;

  // Result formatting and drain
  logic [SLOT_BITS-1:0]     format_slot;
  logic [FLOW_BITS-1:0]     format_flow;
  logic                     format_truncated;
  logic                     release_valid;
  logic [SLOT_BITS-1:0]     release_slot;
  logic                     drain_start;
  logic                     drain_busy;
  logic                     end_accept;

  assign end_accept = end_valid && end_ready;

  // ===========================================================================
  // Key path
  // ===========================================================================

  key_path u_key_path (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .s_axis_req_tvalid   (s_axis_req_tvalid),
    .s_axis_req_tready   (s_axis_req_tready),
    .s_axis_req_tdata    (s_axis_req_tdata),
    .s_axis_req_tkeep    (s_axis_req_tkeep),
    .s_axis_req_tlast    (s_axis_req_tlast),
    .s_axis_req_tuser    (s_axis_req_tuser),
    .slot_alloc_valid    (slot_alloc_valid),
    .slot_alloc_ready    (slot_alloc_ready),
    .slot_alloc_slot     (slot_alloc_slot),
    .slot_alloc_flow     (slot_alloc_flow),
    .key_done_valid      (key_done_valid),
    .key_done_slot       (key_done_slot),
    .key_done_truncated  (key_done_truncated),
    .pred_query_slot     (pred_query_slot),
    .pred_query_valid    (pred_query_valid),
    .pred_query_pred     (pred_query_pred),
    .table_valid         (table_valid),
    .table_ready         (table_ready),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_data          (table_data),
    .table_commit        (table_commit),
    .table_read_data     (table_read_data),
    .start_valid         (start_valid),
    .start_ready         (start_ready),
    .start_slot          (start_slot),
    .start_node          (start_node),
    .start_immediate     (start_immediate),
    .start_continue      (start_continue),
    .start_pointer       (start_pointer),
    .start_window        (start_window),
    .start_length        (start_length),
    .start_pred_valid    (start_pred_valid),
    .start_pred_slot     (start_pred_slot),
    .refill_valid        (refill_valid),
    .refill_ready        (refill_ready),
    .refill_context      (refill_context),
    .refill_slot         (refill_slot),
    .refill_byte         (refill_byte),
    .refill_data_valid   (refill_data_valid),
    .refill_data_context (refill_data_context),
    .refill_data         (refill_data)
  );

  // ===========================================================================
  // Walk core
  // ===========================================================================

  walk_core u_walk_core (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .start_valid         (start_valid),
    .start_ready         (start_ready),
    .start_slot          (start_slot),
    .start_node          (start_node),
    .start_immediate     (start_immediate),
    .start_continue      (start_continue),
    .start_pointer       (start_pointer),
    .start_window        (start_window),
    .start_length        (start_length),
    .start_pred_valid    (start_pred_valid),
    .start_pred_slot     (start_pred_slot),
    .refill_valid        (refill_valid),
    .refill_ready        (refill_ready),
    .refill_context      (refill_context),
    .refill_slot         (refill_slot),
    .refill_byte         (refill_byte),
    .refill_data_valid   (refill_data_valid),
    .refill_data_context (refill_data_context),
    .refill_data         (refill_data),
    .end_valid           (end_valid),
    .end_ready           (end_ready),
    .end_slot            (end_slot),
    .end_match           (end_match),
    .end_result_index    (end_result_index),
    .end_continue        (end_continue),
    .end_depth           (end_depth),
    .end_pointer         (end_pointer),
    .update_valid        (update_valid),
    .update_ready        (update_ready),
    .update_write        (update_write),
    .update_bank         (update_bank),
    .update_row          (update_row),
    .update_slot         (update_slot),
    .update_data         (update_data),
    .update_commit       (update_commit),
    .update_read_data    (update_read_data)
  );

  // ===========================================================================
  // Slot table
  // ===========================================================================

  slot_table u_slot_table (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .alloc_valid        (slot_alloc_valid),
    .alloc_ready        (slot_alloc_ready),
    .alloc_slot         (slot_alloc_slot),
    .alloc_flow         (slot_alloc_flow),
    .key_done_valid     (key_done_valid),
    .key_done_slot      (key_done_slot),
    .key_done_truncated (key_done_truncated),
    .pred_query_slot    (pred_query_slot),
    .pred_query_valid   (pred_query_valid),
    .pred_query_pred    (pred_query_pred),
    .end_accept         (end_accept),
    .end_slot           (end_slot),
    .format_slot        (format_slot),
    .format_flow        (format_flow),
    .format_truncated   (format_truncated),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .drain_start        (drain_start),
    .drain_clear        (lite_reset),
    .drain_busy         (drain_busy)
  );

  // ===========================================================================
  // Result unit
  // ===========================================================================

  result_unit u_result_unit (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .end_valid         (end_valid),
    .end_ready         (end_ready),
    .end_slot          (end_slot),
    .end_match         (end_match),
    .end_result_index  (end_result_index),
    .end_continue      (end_continue),
    .end_depth         (end_depth),
    .end_pointer       (end_pointer),
    .format_slot       (format_slot),
    .format_flow       (format_flow),
    .format_truncated  (format_truncated),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .access_valid      (result_valid),
    .access_ready      (result_ready),
    .access_write      (result_write),
    .access_index      (result_index),
    .access_data       (result_data),
    .access_commit     (result_commit),
    .access_read_data  (result_read_data),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (m_axis_res_tready),
    .m_axis_res_tdata  (m_axis_res_tdata)
  );

  // ===========================================================================
  // Update unit
  // ===========================================================================

  update_unit u_update_unit (
    .clk              (clk),
    .lite_clk         (lite_clk),
    .reset            (reset),
    .lite_reset       (lite_reset),
    .scan_en          (scan_en),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .drain_start      (drain_start),
    .drain_busy       (drain_busy),
    .update_valid     (update_valid),
    .update_ready     (update_ready),
    .update_write     (update_write),
    .update_bank      (update_bank),
    .update_row       (update_row),
    .update_slot      (update_slot),
    .update_data      (update_data),
    .update_commit    (update_commit),
    .update_read_data (update_read_data),
    .table_valid      (table_valid),
    .table_ready      (table_ready),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_data       (table_data),
    .table_commit     (table_commit),
    .table_read_data  (table_read_data),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_write     (result_write),
    .result_index     (result_index),
    .result_data      (result_data),
    .result_commit    (result_commit),
    .result_read_data (result_read_data)
  );

endmodule
