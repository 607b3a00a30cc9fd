// =============================================================================
// result_unit.sv: result table lookup and result stream
// =============================================================================

module result_unit
  import ucm_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // Walk end
  input  logic                     end_valid,
  output logic                     end_ready,
  input  logic [SLOT_BITS-1:0]     end_slot,
  input  logic                     end_match,
  input  logic [RESULT_BITS-1:0]   end_result_index,
  input  logic                     end_continue,
  input  logic [DEPTH_BITS-1:0]    end_depth,
  input  logic [POINTER_BITS-1:0]  end_pointer,

  // Slot table
  output logic [SLOT_BITS-1:0]     format_slot,
  input  logic [FLOW_BITS-1:0]     format_flow,
  input  logic                     format_truncated,
  output logic                     release_valid,
  output logic [SLOT_BITS-1:0]     release_slot,

  // Result-table access
  input  logic                     access_valid,
  output logic                     access_ready,
  input  logic                     access_write,
  input  logic [RESULT_BITS-1:0]   access_index,
  input  logic [31:0]              access_data,
  output logic                     access_commit,
  output logic [31:0]              access_read_data,

  // Result stream
  output logic                     m_axis_res_tvalid,
  input  logic                     m_axis_res_tready,
  output logic [63:0]              m_axis_res_tdata
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH) + 1;

  logic                     end_accept;
  logic                     lookup_valid;
  logic [SLOT_BITS-1:0]     lookup_slot;
  logic                     lookup_match;
  logic [RESULT_BITS-1:0]   lookup_index;
  logic                     lookup_continue;
  logic [DEPTH_BITS-1:0]    lookup_depth;
  logic [POINTER_BITS-1:0]  lookup_pointer;

  logic                     format_valid;
  logic [FLOW_BITS-1:0]     beat_flow;
  logic                     beat_truncated;
  logic                     format_match;
  logic                     format_continue;
  logic [DEPTH_BITS-1:0]    format_depth;
  logic [POINTER_BITS-1:0]  format_pointer;

  logic                     access_take;
  logic                     access_claim;
  logic                     access_cycle;
  logic                     access_return;

  logic                     table_enable;
  logic                     table_write;
  logic [RESULT_BITS-1:0]   table_address;
  logic [31:0]              table_read;

  // ===========================================================================
  // Walk end admission
  // ===========================================================================

  // Every accepted walk end is given a queue entry in advance, so that the
  // lookup and format stages never stall. The cycle after an update access is
  // taken admits no walk end, which leaves the table free two cycles later.
  logic [CREDIT_BITS-1:0]   reserved;
  logic [CREDIT_BITS-1:0]   reserved_next;
  logic                     taken;

  assign end_accept    = end_valid && end_ready;
  assign reserved_next = reserved + CREDIT_BITS'(end_accept) - CREDIT_BITS'(taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved  <= '0;
      end_ready <= 1'b0;
    end else begin
      reserved  <= reserved_next;
      end_ready <= reserved_next < CREDIT_BITS'(QUEUE_DEPTH) && !access_take;
    end
  end

  // ===========================================================================
  // Lookup stage
  // ===========================================================================

  logic lookup_clk;

  clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (end_accept || reset),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_slot     <= end_slot;
    lookup_match    <= end_match;
    lookup_index    <= end_result_index;
    lookup_continue <= end_continue;
    lookup_depth    <= end_depth;
    lookup_pointer  <= end_pointer;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= end_accept;
    end
  end

  // ===========================================================================
  // Result table
  // ===========================================================================

  assign access_ready  = !(access_claim || access_cycle || access_return);
  assign access_take   = access_valid && access_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_claim  <= 1'b0;
      access_cycle  <= 1'b0;
      access_return <= 1'b0;
    end else begin
      access_claim  <= access_take;
      access_cycle  <= access_claim;
      access_return <= access_cycle && !access_write;
    end
  end

  assign table_enable  = access_cycle || (lookup_valid && lookup_match);
  assign table_write   = access_cycle && access_write;
  assign table_address = access_cycle ? access_index : lookup_index;

  sram_table u_result_table (
    .clk          (clk),
    .chip_enable  (table_enable),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (access_data),
    .read_data    (table_read)
  );

  assign access_commit    = table_write || access_return;
  assign access_read_data = table_read;

  // ===========================================================================
  // Format stage
  // ===========================================================================

  logic format_clk;

  clock_gate u_format_gate (
    .clk       (clk),
    .enable    (lookup_valid || reset),
    .scan_en   (scan_en),
    .gated_clk (format_clk)
  );

  // The slot's flow ID and truncated flag are read during the lookup, a cycle
  // ahead of the table data, to keep the slot table's wide select off the
  // table's output path.
  assign format_slot = lookup_slot;

  always_ff @(posedge format_clk) begin
    release_slot    <= lookup_slot;
    beat_flow       <= format_flow;
    beat_truncated  <= format_truncated;
    format_match    <= lookup_match;
    format_continue <= lookup_continue;
    format_depth    <= lookup_continue ? lookup_depth : '0;
    format_pointer  <= lookup_continue ? lookup_pointer : '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      format_valid <= 1'b0;
    end else begin
      format_valid <= lookup_valid;
    end
  end

  // The table read completes as the beat enters the queue, which frees the slot
  assign release_valid = format_valid;

  logic [63:0] beat;

  assign beat[15:0]  = beat_flow;
  assign beat[16]    = format_match;
  assign beat[17]    = format_continue;
  assign beat[18]    = beat_truncated;
  assign beat[19]    = 1'b0;
  assign beat[31:20] = format_match ? table_read[11:0] : '0;
  assign beat[35:32] = format_match ? table_read[15:12] : '0;
  assign beat[43:36] = format_depth;
  assign beat[63:44] = format_pointer;

  // ===========================================================================
  // Output queue
  // ===========================================================================

  result_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .push_valid        (format_valid),
    .push_data         (beat),
    .taken             (taken),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (m_axis_res_tready),
    .m_axis_res_tdata  (m_axis_res_tdata)
  );

endmodule
