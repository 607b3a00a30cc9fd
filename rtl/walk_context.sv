// =============================================================================
// walk_context.sv: state of one walk context
// =============================================================================

module walk_context
  import ucm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Walk start
  input  logic                    start_load,
  input  logic                    start_immediate,
  input  logic                    start_off_chip,
  input  logic [NODE_BITS-1:0]    start_node,
  input  logic [31:0]             start_window,
  input  logic [6:0]              start_key_last,
  input  logic [SLOT_BITS-1:0]    start_slot,
  input  logic                    start_pred_valid,
  input  logic [SLOT_BITS-1:0]    start_pred_slot,

  // Pick and stride step
  input  logic                    pick,
  input  logic                    step_write,
  input  logic                    step_match,
  input  logic [RESULT_BITS-1:0]  step_result,
  input  logic                    step_end,
  input  logic                    step_continue,
  input  logic [POINTER_BITS-1:0] step_pointer,

  // Window refill
  input  logic                    refill_arrive,
  input  logic [31:0]             refill_data,
  input  logic                    refill_accept,
  input  logic                    refill_offered,
  input  logic                    window_settling,

  // Walk end
  input  logic                    end_accept,
  input  logic                    end_offered,
  input  logic                    done_valid,
  input  logic [SLOT_BITS-1:0]    done_slot,

  // Status
  output logic                    free,
  output logic                    ready,
  output logic                    window_waiting,
  output logic                    window_valid,
  output logic                    refill_wanted,
  output logic                    end_eligible,

  // Next fetch
  output logic [NODE_BITS-1:0]    node,
  output logic [3:0]              nibble,
  output logic                    last,
  output logic                    refill_need,
  output logic [6:0]              refill_byte,
  output logic [SLOT_BITS-1:0]    slot,

  // End fields
  output logic                    match,
  output logic [RESULT_BITS-1:0]  result,
  output logic                    off_chip,
  output logic [DEPTH_BITS-1:0]   position,
  output logic [POINTER_BITS-1:0] pointer
);

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] WALKING  = 2'd1;
  localparam logic [1:0] FETCHING = 2'd2;
  localparam logic [1:0] ENDED    = 2'd3;

  logic [1:0]            state;
  logic [6:0]            key_last;
  logic [31:0]           window;
  logic                  pred_wait;
  logic [SLOT_BITS-1:0]  pred_slot;
  logic                  refill_wait;
  logic                  refill_sent;

  logic [DEPTH_BITS-1:0] position_next;
  logic                  pred_release;
  logic                  step_ends;
  logic                  window_load;
  logic                  window_last;
  logic [1:0]            byte_index;
  logic [7:0]            window_byte;
  logic                  walk_clk;
  logic                  start_clk;
  logic                  window_clk;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // The walk registers take every event. The start fields and the window have
  // gates of their own, so that they need no hold path.
  assign pred_release = pred_wait && done_valid && pred_slot == done_slot;
  assign step_ends    = step_write && step_end;
  assign window_load  = start_load || step_ends || (refill_arrive && state != ENDED);

  clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (reset || start_load || pick || step_write || refill_arrive
                || refill_accept || end_accept || pred_release),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (reset || start_load),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (reset || window_load),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // ---------------------------------------------------------------------------
  // Walk state
  // ---------------------------------------------------------------------------

  always_ff @(posedge walk_clk) begin
    if (reset)
      state <= FREE;
    else if (start_load)
      state <= start_immediate ? ENDED : WALKING;
    else if (end_accept)
      state <= FREE;
    else if (step_write)
      state <= step_end ? ENDED : WALKING;
    else if (pick)
      state <= FETCHING;
  end

  // ---------------------------------------------------------------------------
  // Refill tracking
  // ---------------------------------------------------------------------------

  // A refill that is still unsent when the walk ends is dropped. One already
  // offered on the port or accepted is kept, and the context stays allocated
  // until its bytes return.
  always_ff @(posedge walk_clk) begin
    if (reset || start_load || refill_arrive)
      refill_wait <= 1'b0;
    else if (pick && refill_need)
      refill_wait <= 1'b1;
    else if (step_ends && !refill_sent && !refill_offered)
      refill_wait <= 1'b0;
  end

  always_ff @(posedge walk_clk) begin
    if (reset || start_load || refill_arrive)
      refill_sent <= 1'b0;
    else if (refill_accept)
      refill_sent <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Walk registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge walk_clk) begin
    if (start_load)
      node <= start_node;
    else if (step_write && !step_end)
      node <= step_pointer[NODE_BITS-1:0];
  end

  always_ff @(posedge walk_clk) begin
    if (start_load)
      position <= DEPTH_BITS'(2);
    else if (pick)
      position <= position_next;
  end

  always_ff @(posedge walk_clk) begin
    if (reset)
      pred_wait <= 1'b0;
    else if (start_load)
      pred_wait <= start_pred_valid;
    else if (pred_release)
      pred_wait <= 1'b0;
  end

  always_ff @(posedge walk_clk) begin
    if (start_load)
      match <= 1'b0;
    else if (step_write && step_match)
      match <= 1'b1;
  end

  always_ff @(posedge walk_clk) begin
    if (step_write && step_match)
      result <= step_result;
  end

  always_ff @(posedge walk_clk) begin
    if (start_load)
      off_chip <= start_off_chip;
    else if (step_write)
      off_chip <= step_continue;
  end

  // ---------------------------------------------------------------------------
  // Start fields
  // ---------------------------------------------------------------------------

  always_ff @(posedge start_clk) begin
    key_last  <= start_key_last;
    slot      <= start_slot;
    pred_slot <= start_pred_slot;
  end

  // ---------------------------------------------------------------------------
  // Key window
  // ---------------------------------------------------------------------------

  // An ended walk keeps its continuation pointer in the window, which it no
  // longer needs. A refill that returns after the end must not overwrite it.
  always_ff @(posedge window_clk) begin
    if (start_load)
      window <= start_window;
    else if (step_ends)
      window <= 32'(step_pointer);
    else
      window <= refill_data;
  end

  always_ff @(posedge walk_clk) begin
    if (start_load || refill_arrive)
      window_valid <= 1'b1;
    else if (pick && window_last)
      window_valid <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Next fetch
  // ---------------------------------------------------------------------------

  // Windows start at odd key bytes (1, 5, 9, ...), so nibble position p sits in
  // window byte (p / 2 - 1) mod 4, high nibble first.
  assign byte_index  = position[2:1] - 2'd1;
  assign window_byte = window[8*byte_index +: 8];
  assign nibble      = position[0] ? window_byte[3:0] : window_byte[7:4];

  assign last        = position[0] && position[7:1] == key_last;
  assign window_last = position[2:0] == 3'd1;
  assign refill_need = window_last && !last;

  // The byte index is asked for at the pick, when the position is still on the
  // window's last nibble, and again from a waiting context whose position has
  // moved on to the next window's first nibble. Rounding up serves both.
  assign position_next = position + DEPTH_BITS'(1);
  assign refill_byte   = position_next[7:1];

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign free           = state == FREE;
  assign ready          = state == WALKING && window_valid && !window_settling;
  assign window_waiting = state == WALKING && !window_valid;
  assign refill_wanted  = refill_wait && !refill_sent && !refill_offered;
  assign end_eligible   = state == ENDED && !pred_wait && !refill_wait && !end_offered;
  assign pointer        = window[POINTER_BITS-1:0];

endmodule
