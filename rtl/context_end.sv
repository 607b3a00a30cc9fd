// =============================================================================
// context_end.sv: walk end offer register and arbitration
// =============================================================================

module context_end
  import ucm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // Walk end port
  output logic                    end_valid,
  input  logic                    end_ready,
  output logic [SLOT_BITS-1:0]    end_slot,
  output logic                    end_match,
  output logic [RESULT_BITS-1:0]  end_result_index,
  output logic                    end_continue,
  output logic [DEPTH_BITS-1:0]   end_depth,
  output logic [POINTER_BITS-1:0] end_pointer,

  // Ended walk of each group
  input  logic [WALK_PIPES-1:0]   ended_valid,
  input  logic [SLOT_BITS-1:0]    ended_slot     [WALK_PIPES],
  input  logic [WALK_PIPES-1:0]   ended_match,
  input  logic [RESULT_BITS-1:0]  ended_result   [WALK_PIPES],
  input  logic [WALK_PIPES-1:0]   ended_off_chip,
  input  logic [DEPTH_BITS-1:0]   ended_depth    [WALK_PIPES],
  input  logic [POINTER_BITS-1:0] ended_pointer  [WALK_PIPES],
  output logic [WALK_PIPES-1:0]   ended_taken
);

  logic                    load;
  logic [WALK_PIPES-1:0]   group_grant;
  logic [SLOT_BITS-1:0]    next_slot;
  logic                    next_match;
  logic [RESULT_BITS-1:0]  next_result;
  logic                    next_off_chip;
  logic [DEPTH_BITS-1:0]   next_depth;
  logic [POINTER_BITS-1:0] next_pointer;

  // ---------------------------------------------------------------------------
  // Group selection
  // ---------------------------------------------------------------------------

  assign load = !end_valid || end_ready;

  walk_arbiter #(
    .WIDTH (WALK_PIPES)
  ) u_group (
    .clk     (clk),
    .reset   (reset),
    .request (ended_valid),
    .advance (load && |ended_valid),
    .grant   (group_grant)
  );

  assign ended_taken = {WALK_PIPES{load}} & group_grant;

  always_comb begin
    next_slot     = '0;
    next_match    = 1'b0;
    next_result   = '0;
    next_off_chip = 1'b0;
    next_depth    = '0;
    next_pointer  = '0;
    for (int p = 0; p < WALK_PIPES; p++) begin
      next_slot     = next_slot     | ({SLOT_BITS{group_grant[p]}} & ended_slot[p]);
      next_match    = next_match    | (group_grant[p] & ended_match[p]);
      next_result   = next_result   | ({RESULT_BITS{group_grant[p]}} & ended_result[p]);
      next_off_chip = next_off_chip | (group_grant[p] & ended_off_chip[p]);
      next_depth    = next_depth    | ({DEPTH_BITS{group_grant[p]}} & ended_depth[p]);
      next_pointer  = next_pointer  | ({POINTER_BITS{group_grant[p]}} & ended_pointer[p]);
    end
  end

  // ---------------------------------------------------------------------------
  // Offer register
  // ---------------------------------------------------------------------------

  // The result index reads zero without a match, and depth and pointer read
  // zero unless the walk left the chip.
  always_ff @(posedge clk) begin
    if (reset)
      end_valid <= 1'b0;
    else if (load)
      end_valid <= |ended_valid;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      end_slot         <= next_slot;
      end_match        <= next_match;
      end_result_index <= next_match ? next_result : '0;
      end_continue     <= next_off_chip;
      end_depth        <= next_off_chip ? next_depth : '0;
      end_pointer      <= next_off_chip ? next_pointer : '0;
    end
  end

endmodule
