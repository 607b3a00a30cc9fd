// =============================================================================
// context_start.sv: free context choice for the walk start port
// =============================================================================

module context_start
  import ucm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // Walk start handshake
  input  logic                  start_valid,
  output logic                  start_ready,
  output logic                  start_take,
  output logic [5:0]            start_context,

  // Free context of each group
  input  logic [WALK_PIPES-1:0] free_valid,
  input  logic [2:0]            free_index [WALK_PIPES]
);

  logic                  choice_valid;
  logic [WALK_PIPES-1:0] group_grant;
  logic [5:0]            choice_next;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  assign start_ready = choice_valid && !reset;
  assign start_take  = start_valid && start_ready;

  // ---------------------------------------------------------------------------
  // Next choice
  // ---------------------------------------------------------------------------

  // Consecutive walks go to different groups where they can, which spreads the
  // load over the pipes when fewer walks than contexts are active. The groups
  // already leave out the context taken in this cycle.
  walk_arbiter #(
    .WIDTH (WALK_PIPES)
  ) u_group (
    .clk     (clk),
    .reset   (reset),
    .request (free_valid),
    .advance (start_take),
    .grant   (group_grant)
  );

  always_comb begin
    choice_next = '0;
    for (int p = 0; p < WALK_PIPES; p++)
      choice_next = choice_next | ({6{group_grant[p]}} & {3'(p), free_index[p]});
  end

  always_ff @(posedge clk) begin
    if (reset)
      choice_valid <= 1'b0;
    else
      choice_valid <= |free_valid;
  end

  always_ff @(posedge clk) begin
    start_context <= choice_next;
  end

endmodule
