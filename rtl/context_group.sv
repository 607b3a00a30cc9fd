// =============================================================================
// context_group.sv: eight walk contexts of one pipe and their pick
// =============================================================================

module context_group
  import ucm_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Walk start
  input  logic                    start_take,
  input  logic [5:0]              start_context,
  input  logic                    start_immediate,
  input  logic                    start_off_chip,
  input  logic [NODE_BITS-1:0]    start_node,
  input  logic [31:0]             start_window,
  input  logic [6:0]              start_key_last,
  input  logic [SLOT_BITS-1:0]    start_slot,
  input  logic                    start_pred_valid,
  input  logic [SLOT_BITS-1:0]    start_pred_slot,
  output logic                    free_valid,
  output logic [2:0]              free_index,

  // C5 pick
  input  logic [BANKS-1:0]        grant,
  output logic                    issue_valid,
  output logic [2:0]              issue_index,
  output logic [NODE_BITS-1:0]    issue_node,
  output logic [3:0]              issue_nibble,
  output logic                    issue_last,

  // C3 step
  input  logic                    step_valid,
  input  logic [2:0]              step_index,
  input  logic                    step_match,
  input  logic [RESULT_BITS-1:0]  step_result,
  input  logic                    step_end,
  input  logic                    step_continue,
  input  logic [POINTER_BITS-1:0] step_pointer,
  input  logic [BANKS-1:0]        step_column,

  // Ready arrivals
  output logic [BANKS-1:0]        step_arrival,
  output logic                    refill_arrival,
  output logic [BANK_BITS-1:0]    refill_arrival_bank,

  // Window refill
  input  logic                    refill_data_valid,
  input  logic [5:0]              refill_data_context,
  input  logic [31:0]             refill_data,
  input  logic                    refill_valid,
  input  logic                    refill_ready,
  input  logic                    refill_direct,
  output logic                    direct_valid,
  output logic [2:0]              direct_index,
  output logic [SLOT_BITS-1:0]    direct_slot,
  output logic [6:0]              direct_byte,
  output logic                    wanted_valid,
  output logic [2:0]              wanted_index,
  output logic [SLOT_BITS-1:0]    wanted_slot,
  output logic [6:0]              wanted_byte,
  input  logic                    wanted_taken,

  // Walk end
  input  logic                    end_valid,
  input  logic                    end_ready,
  input  logic [SLOT_BITS-1:0]    end_slot,
  output logic                    ended_valid,
  output logic [SLOT_BITS-1:0]    ended_slot,
  output logic                    ended_match,
  output logic [RESULT_BITS-1:0]  ended_result,
  output logic                    ended_off_chip,
  output logic [DEPTH_BITS-1:0]   ended_depth,
  output logic [POINTER_BITS-1:0] ended_pointer,
  input  logic                    ended_taken
);

  localparam int          MEMBERS = GROUP_CONTEXTS;
  localparam logic [2:0]  GROUP_ID = 3'(GROUP);

  // Per-context events
  logic [MEMBERS-1:0] start_load;
  logic [MEMBERS-1:0] pick;
  logic [MEMBERS-1:0] step_write;
  logic [MEMBERS-1:0] refill_arrive;
  logic [MEMBERS-1:0] refill_accept;
  logic [MEMBERS-1:0] refill_offered;
  logic [MEMBERS-1:0] refill_held;
  logic [MEMBERS-1:0] refill_pick;
  logic [MEMBERS-1:0] end_accept;
  logic [MEMBERS-1:0] end_offered;

  // Per-context status
  logic [MEMBERS-1:0] free;
  logic [MEMBERS-1:0] ready;
  logic [MEMBERS-1:0] window_waiting;
  logic [MEMBERS-1:0] window_valid;
  logic [MEMBERS-1:0] refill_wanted;
  logic [MEMBERS-1:0] end_eligible;
  logic [MEMBERS-1:0] candidate;
  logic [MEMBERS-1:0] wanted_grant;
  logic [MEMBERS-1:0] ended_grant;
  logic [MEMBERS-1:0] free_mask;

  // Per-context fields
  logic [NODE_BITS-1:0]    node        [MEMBERS];
  logic [3:0]              nibble      [MEMBERS];
  logic [MEMBERS-1:0]      last;
  logic [MEMBERS-1:0]      refill_need;
  logic [6:0]              refill_byte [MEMBERS];
  logic [SLOT_BITS-1:0]    slot        [MEMBERS];
  logic [MEMBERS-1:0]      match;
  logic [RESULT_BITS-1:0]  result      [MEMBERS];
  logic [MEMBERS-1:0]      off_chip;
  logic [DEPTH_BITS-1:0]   position    [MEMBERS];
  logic [POINTER_BITS-1:0] pointer     [MEMBERS];

  logic done_valid;
  logic group_start;
  logic window_ok;

  // Refill landing
  logic                 landing;
  logic [2:0]           landing_index;
  logic [BANK_BITS-1:0] landing_bank;
  logic [2:0]           refill_arrival_index;
  logic [MEMBERS-1:0]   settling;

  // ---------------------------------------------------------------------------
  // Event decode
  // ---------------------------------------------------------------------------

  assign done_valid  = end_valid && end_ready;
  assign group_start = start_take && start_context[5:3] == GROUP_ID;

  always_comb begin
    for (int k = 0; k < MEMBERS; k++) begin
      start_load[k]     = group_start && start_context[2:0] == 3'(k);
      step_write[k]     = step_valid && step_index == 3'(k);
      refill_arrive[k]  = refill_data_valid && refill_data_context == {GROUP_ID, 3'(k)};
      refill_accept[k]  = refill_offered[k] && refill_ready;
      end_accept[k]     = end_offered[k] && end_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Held requests
  // ---------------------------------------------------------------------------

  // The contexts held in the refill request register and in the end unit's
  // offer register are tracked here rather than decoded from the registers'
  // context numbers, so that no path leaves either register, crosses the
  // groups' request selection and returns to it in one cycle. The flags load
  // with their registers, when empty or accepted.

  // A waiting request taken by the refill unit, or this group's pick of the
  // load cycle when the refill unit took a pick's own request (refill_direct)
  always_ff @(posedge clk) begin
    if (reset)
      refill_held <= '0;
    else if (!refill_valid || refill_ready)
      refill_held <= {MEMBERS{wanted_taken}} & wanted_grant;
  end

  always_ff @(posedge clk) begin
    if (!refill_valid || refill_ready)
      refill_pick <= pick;
  end

  assign refill_offered = refill_held | ({MEMBERS{refill_direct}} & refill_pick);

  // Walk end in the offer register
  always_ff @(posedge clk) begin
    if (reset)
      end_offered <= '0;
    else if (!end_valid || end_ready)
      end_offered <= {MEMBERS{ended_taken}} & ended_grant;
  end

  // ---------------------------------------------------------------------------
  // Contexts
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < MEMBERS; k++) begin : g_context
    walk_context u_context (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .start_load       (start_load[k]),
      .start_immediate  (start_immediate),
      .start_off_chip   (start_off_chip),
      .start_node       (start_node),
      .start_window     (start_window),
      .start_key_last   (start_key_last),
      .start_slot       (start_slot),
      .start_pred_valid (start_pred_valid),
      .start_pred_slot  (start_pred_slot),
      .pick             (pick[k]),
      .step_write       (step_write[k]),
      .step_match       (step_match),
      .step_result      (step_result),
      .step_end         (step_end),
      .step_continue    (step_continue),
      .step_pointer     (step_pointer),
      .refill_arrive    (refill_arrive[k]),
      .refill_data      (refill_data),
      .refill_accept    (refill_accept[k]),
      .refill_offered   (refill_offered[k]),
      .window_settling  (settling[k]),
      .end_accept       (end_accept[k]),
      .end_offered      (end_offered[k]),
      .done_valid       (done_valid),
      .done_slot        (end_slot),
      .free             (free[k]),
      .ready            (ready[k]),
      .window_waiting   (window_waiting[k]),
      .window_valid     (window_valid[k]),
      .refill_wanted    (refill_wanted[k]),
      .end_eligible     (end_eligible[k]),
      .node             (node[k]),
      .nibble           (nibble[k]),
      .last             (last[k]),
      .refill_need      (refill_need[k]),
      .refill_byte      (refill_byte[k]),
      .slot             (slot[k]),
      .match            (match[k]),
      .result           (result[k]),
      .off_chip         (off_chip[k]),
      .position         (position[k]),
      .pointer          (pointer[k])
    );
  end

  // ---------------------------------------------------------------------------
  // C5 pick for the granted bank
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < MEMBERS; k++)
      candidate[k] = ready[k] && grant[node[k][2:0]];
  end

  walk_arbiter #(
    .WIDTH (MEMBERS)
  ) u_pick (
    .clk     (clk),
    .reset   (reset),
    .request (candidate),
    .advance (issue_valid),
    .grant   (pick)
  );

  assign issue_valid = |candidate;

  always_comb begin
    issue_index  = '0;
    issue_node   = '0;
    issue_nibble = '0;
    issue_last   = 1'b0;
    direct_valid = 1'b0;
    direct_slot  = '0;
    direct_byte  = '0;
    for (int k = 0; k < MEMBERS; k++) begin
      issue_index  = issue_index  | ({3{pick[k]}} & 3'(k));
      issue_node   = issue_node   | ({NODE_BITS{pick[k]}} & node[k]);
      issue_nibble = issue_nibble | ({4{pick[k]}} & nibble[k]);
      issue_last   = issue_last   | (pick[k] & last[k]);
      direct_valid = direct_valid | (pick[k] & refill_need[k]);
      direct_slot  = direct_slot  | ({SLOT_BITS{pick[k]}} & slot[k]);
      direct_byte  = direct_byte  | ({7{pick[k]}} & refill_byte[k]);
    end
  end

  assign direct_index = issue_index;

  // ---------------------------------------------------------------------------
  // Ready arrivals
  // ---------------------------------------------------------------------------

  // A context becomes ready when its step continues with the next nibble in
  // its window, or when a refill lands while it waits for one. A refill that
  // lands with the step is matched against the step's context directly, which
  // keeps the refill data port path short.
  assign window_ok    = |(step_write & window_valid)
                        || (step_valid && refill_data_valid
                            && refill_data_context == {GROUP_ID, step_index});
  assign step_arrival = step_column & {BANKS{window_ok}};

  // A refill that lands after the step is counted one cycle late, through a
  // register, so that the context's bank lookup stays off the refill data
  // port path. The context is held back from the pick for that cycle, so that
  // it is never picked before it is counted.
  assign landing = |(refill_arrive & window_waiting);

  always_comb begin
    landing_index = '0;
    landing_bank  = '0;
    for (int k = 0; k < MEMBERS; k++) begin
      landing_index = landing_index | ({3{refill_arrive[k]}} & 3'(k));
      landing_bank  = landing_bank  | ({BANK_BITS{refill_arrive[k]}} & node[k][2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      refill_arrival <= 1'b0;
    else
      refill_arrival <= landing;
  end

  always_ff @(posedge clk) begin
    refill_arrival_index <= landing_index;
    refill_arrival_bank  <= landing_bank;
  end

  always_comb begin
    for (int k = 0; k < MEMBERS; k++)
      settling[k] = refill_arrival && refill_arrival_index == 3'(k);
  end

  // ---------------------------------------------------------------------------
  // Waiting refill requests
  // ---------------------------------------------------------------------------

  walk_arbiter #(
    .WIDTH (MEMBERS)
  ) u_wanted (
    .clk     (clk),
    .reset   (reset),
    .request (refill_wanted),
    .advance (wanted_taken),
    .grant   (wanted_grant)
  );

  assign wanted_valid = |refill_wanted;

  always_comb begin
    wanted_index = '0;
    wanted_slot  = '0;
    wanted_byte  = '0;
    for (int k = 0; k < MEMBERS; k++) begin
      wanted_index = wanted_index | ({3{wanted_grant[k]}} & 3'(k));
      wanted_slot  = wanted_slot  | ({SLOT_BITS{wanted_grant[k]}} & slot[k]);
      wanted_byte  = wanted_byte  | ({7{wanted_grant[k]}} & refill_byte[k]);
    end
  end

  // ---------------------------------------------------------------------------
  // Ended walks
  // ---------------------------------------------------------------------------

  walk_arbiter #(
    .WIDTH (MEMBERS)
  ) u_ended (
    .clk     (clk),
    .reset   (reset),
    .request (end_eligible),
    .advance (ended_taken),
    .grant   (ended_grant)
  );

  assign ended_valid = |end_eligible;

  always_comb begin
    ended_slot     = '0;
    ended_match    = 1'b0;
    ended_result   = '0;
    ended_off_chip = 1'b0;
    ended_depth    = '0;
    ended_pointer  = '0;
    for (int k = 0; k < MEMBERS; k++) begin
      ended_slot     = ended_slot     | ({SLOT_BITS{ended_grant[k]}} & slot[k]);
      ended_match    = ended_match    | (ended_grant[k] & match[k]);
      ended_result   = ended_result   | ({RESULT_BITS{ended_grant[k]}} & result[k]);
      ended_off_chip = ended_off_chip | (ended_grant[k] & off_chip[k]);
      ended_depth    = ended_depth    | ({DEPTH_BITS{ended_grant[k]}} & position[k]);
      ended_pointer  = ended_pointer  | ({POINTER_BITS{ended_grant[k]}} & pointer[k]);
    end
  end

  // ---------------------------------------------------------------------------
  // Free context for the next start
  // ---------------------------------------------------------------------------

  assign free_mask = free & ~start_load;

  assign free_valid = |free_mask;

  always_comb begin
    free_index = '0;
    for (int k = MEMBERS - 1; k >= 0; k--)
      if (free_mask[k])
        free_index = 3'(k);
  end

endmodule
