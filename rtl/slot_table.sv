// =============================================================================
// slot_table.sv: key slot allocation, flow order and drain capture
// =============================================================================

module slot_table
  import ucm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Allocation
  input  logic                    alloc_valid,
  output logic                    alloc_ready,
  output logic [SLOT_BITS-1:0]    alloc_slot,
  input  logic [FLOW_BITS-1:0]    alloc_flow,

  // Key completion
  input  logic                    key_done_valid,
  input  logic [SLOT_BITS-1:0]    key_done_slot,
  input  logic                    key_done_truncated,

  // Predecessor query
  input  logic [SLOT_BITS-1:0]    pred_query_slot,
  output logic                    pred_query_valid,
  output logic [SLOT_BITS-1:0]    pred_query_pred,

  // Walk end
  input  logic                    end_accept,
  input  logic [SLOT_BITS-1:0]    end_slot,

  // Result formatting and release
  input  logic [SLOT_BITS-1:0]    format_slot,
  output logic [FLOW_BITS-1:0]    format_flow,
  output logic                    format_truncated,
  input  logic                    release_valid,
  input  logic [SLOT_BITS-1:0]    release_slot,

  // Drain
  input  logic                    drain_start,
  input  logic                    drain_clear,
  output logic                    drain_busy
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS     = KEY_SLOTS / GROUP_SIZE;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LOW_BITS   = $clog2(GROUP_SIZE);

  // ===========================================================================
  // Slot state
  // ===========================================================================

  logic [KEY_SLOTS-1:0]    busy;
  logic [KEY_SLOTS-1:0]    live;
  logic [KEY_SLOTS-1:0]    youngest;
  logic [KEY_SLOTS-1:0]    pred_valid;
  logic [KEY_SLOTS-1:0]    truncated;
  logic [KEY_SLOTS-1:0]    drain_flags;
  logic [SLOT_BITS-1:0]    pred_slot [KEY_SLOTS];
  logic [FLOW_BITS-1:0]    flow      [KEY_SLOTS];

  logic                    offer_valid;
  logic [SLOT_BITS-1:0]    offer_slot;
  logic                    search_valid;
  logic [SLOT_BITS-1:0]    search_slot;
  logic [FLOW_BITS-1:0]    search_flow;

  logic                    alloc_grant;
  logic [KEY_SLOTS-1:0]    alloc_select;
  logic [KEY_SLOTS-1:0]    search_select;
  logic [KEY_SLOTS-1:0]    end_select;
  logic [KEY_SLOTS-1:0]    release_select;
  logic [KEY_SLOTS-1:0]    done_select;
  logic [KEY_SLOTS-1:0]    pred_ended;
  logic [KEY_SLOTS-1:0]    pred_live;

  assign alloc_grant    = alloc_valid && offer_valid;
  assign alloc_select   = alloc_grant ? (KEY_SLOTS'(1) << offer_slot) : '0;
  assign search_select  = search_valid ? (KEY_SLOTS'(1) << search_slot) : '0;
  assign end_select     = end_accept ? (KEY_SLOTS'(1) << end_slot) : '0;
  assign release_select = release_valid ? (KEY_SLOTS'(1) << release_slot) : '0;
  assign done_select    = key_done_valid ? (KEY_SLOTS'(1) << key_done_slot) : '0;

  // ===========================================================================
  // Next free slot
  // ===========================================================================

  // The next free slot is offered from a register. The candidate for the
  // following offer leaves out the offered slot, so that allocations in
  // consecutive cycles get different slots and the late alloc_valid only
  // selects the load.
  logic [KEY_SLOTS-1:0]    candidates;
  logic [GROUPS-1:0]       group_any;
  logic [LOW_BITS-1:0]     group_low [GROUPS];
  logic [GROUP_BITS-1:0]   candidate_group;
  logic [SLOT_BITS-1:0]    candidate_slot;
  logic                    candidate_valid;

  assign candidates = ~busy & ~(offer_valid ? (KEY_SLOTS'(1) << offer_slot) : '0);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |candidates[g*GROUP_SIZE +: GROUP_SIZE];
      group_low[g] = '0;
      for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
        if (candidates[g*GROUP_SIZE + i]) begin
          group_low[g] = LOW_BITS'(i);
        end
      end
    end

    candidate_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        candidate_group = GROUP_BITS'(g);
      end
    end
  end

  assign candidate_slot  = {candidate_group, group_low[candidate_group]};
  assign candidate_valid = |group_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
      offer_slot  <= '0;
    end else if (alloc_grant || !offer_valid) begin
      offer_valid <= candidate_valid;
      offer_slot  <= candidate_slot;
    end
  end

  assign alloc_ready = offer_valid;
  assign alloc_slot  = offer_slot;

  // ===========================================================================
  // Predecessor search
  // ===========================================================================

  // The search runs in the cycle after the allocation, from registers. Walk
  // setup asks for a slot's predecessor only after its key is complete, which
  // is always later.
  always_ff @(posedge clk) begin
    if (reset) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= alloc_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_grant) begin
      search_slot <= offer_slot;
      search_flow <= alloc_flow;
    end
  end

  // Youngest live slot of the flow. The match is found from registers, and a
  // walk end taken in this cycle only masks it at the end, to keep the late
  // end_slot off the comparison.
  logic [KEY_SLOTS-1:0]    match;
  logic [SLOT_BITS-1:0]    pred_index;
  logic                    pred_found;

  always_comb begin
    for (int i = 0; i < KEY_SLOTS; i++) begin
      match[i] = search_valid && live[i] && youngest[i] && flow[i] == search_flow;
    end
  end

  always_comb begin
    pred_index = '0;
    for (int i = 0; i < KEY_SLOTS; i++) begin
      pred_index = pred_index | (match[i] ? SLOT_BITS'(i) : '0);
    end
  end

  assign pred_found  = |(match & ~end_select);

  // ===========================================================================
  // Flow and predecessor records
  // ===========================================================================

  logic [FLOW_BITS-1:0]    record_flow;
  logic [SLOT_BITS-1:0]    record_pred;

  assign record_flow = reset ? '0 : search_flow;
  assign record_pred = reset ? '0 : pred_index;

  for (genvar i = 0; i < KEY_SLOTS; i++) begin : g_record
    logic                 record_clk;
    logic [FLOW_BITS-1:0] slot_flow;
    logic [SLOT_BITS-1:0] slot_pred;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (search_select[i] || reset),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      slot_flow <= record_flow;
      slot_pred <= record_pred;
    end

    assign flow[i]      = slot_flow;
    assign pred_slot[i] = slot_pred;

    assign pred_ended[i] = end_accept && pred_slot[i] == end_slot;
    assign pred_live[i]  = pred_valid[i] && !pred_ended[i];
  end

  // ===========================================================================
  // Slot flags
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      busy       <= '0;
      live       <= '0;
      youngest   <= '0;
      pred_valid <= '0;
      truncated  <= '0;
    end else begin
      busy       <= (busy | alloc_select) & ~release_select;
      live       <= (live | alloc_select) & ~end_select;
      youngest   <= (youngest & ~alloc_select & ~match) | search_select;
      pred_valid <= (pred_live & ~search_select) | (search_select & {KEY_SLOTS{pred_found}});
      truncated  <= (truncated & ~done_select) | (done_select & {KEY_SLOTS{key_done_truncated}});
    end
  end

  // ===========================================================================
  // Queries
  // ===========================================================================

  // A predecessor whose walk end is taken in this cycle is already left out
  assign pred_query_pred  = pred_slot[pred_query_slot];
  assign pred_query_valid = pred_live[pred_query_slot];

  assign format_flow      = flow[format_slot];
  assign format_truncated = truncated[format_slot];

  // ===========================================================================
  // Drain capture
  // ===========================================================================

  // A slot allocated in the capture cycle is taken too, because the key path
  // allocates a slot at least a cycle after the port accepts the first beat.
  always_ff @(posedge clk) begin
    if (reset || drain_clear) begin
      drain_flags <= '0;
      drain_busy  <= 1'b0;
    end else begin
      drain_flags <= (drain_start ? busy | alloc_select : drain_flags) & ~release_select;
      drain_busy  <= |drain_flags;
    end
  end

endmodule
