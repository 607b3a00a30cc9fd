// =============================================================================
// context_refill.sv: window refill request register and arbitration
// =============================================================================

module context_refill
  import ucm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // Window refill request port
  output logic                  refill_valid,
  input  logic                  refill_ready,
  output logic [5:0]            refill_context,
  output logic [SLOT_BITS-1:0]  refill_slot,
  output logic [6:0]            refill_byte,
  output logic [WALK_PIPES-1:0] refill_direct,

  // Requests of this cycle's C5 picks
  input  logic [WALK_PIPES-1:0] direct_valid,
  input  logic [2:0]            direct_index [WALK_PIPES],
  input  logic [SLOT_BITS-1:0]  direct_slot  [WALK_PIPES],
  input  logic [6:0]            direct_byte  [WALK_PIPES],

  // Requests that wait in the contexts
  input  logic [WALK_PIPES-1:0] wanted_valid,
  input  logic [2:0]            wanted_index [WALK_PIPES],
  input  logic [SLOT_BITS-1:0]  wanted_slot  [WALK_PIPES],
  input  logic [6:0]            wanted_byte  [WALK_PIPES],
  output logic [WALK_PIPES-1:0] wanted_taken
);

  logic                  load;
  logic [WALK_PIPES-1:0] wanted_grant;
  logic [WALK_PIPES-1:0] direct_grant;
  logic [WALK_PIPES-1:0] source;
  logic                  next_valid;
  logic [5:0]            next_context;
  logic [SLOT_BITS-1:0]  next_slot;
  logic [6:0]            next_byte;

  // ---------------------------------------------------------------------------
  // Source selection
  // ---------------------------------------------------------------------------

  // Waiting requests are older and go first. A pick's own request reaches the
  // register in the cycle of the pick, so that a walk without contention has
  // its refill back by its next allocation. A pick that loses here waits in
  // its context.
  assign load = !refill_valid || refill_ready;

  walk_arbiter #(
    .WIDTH (WALK_PIPES)
  ) u_wanted (
    .clk     (clk),
    .reset   (reset),
    .request (wanted_valid),
    .advance (load && |wanted_valid),
    .grant   (wanted_grant)
  );

  always_comb begin
    direct_grant = '0;
    for (int p = WALK_PIPES - 1; p >= 0; p--)
      if (direct_valid[p])
        direct_grant = WALK_PIPES'(1) << p;
  end

  assign source       = (|wanted_valid) ? wanted_grant : direct_grant;
  assign next_valid   = |wanted_valid || |direct_valid;
  assign wanted_taken = {WALK_PIPES{load}} & wanted_grant;

  always_comb begin
    next_context = '0;
    next_slot    = '0;
    next_byte    = '0;
    for (int p = 0; p < WALK_PIPES; p++) begin
      if (|wanted_valid) begin
        next_context = next_context | ({6{source[p]}} & {3'(p), wanted_index[p]});
        next_slot    = next_slot    | ({SLOT_BITS{source[p]}} & wanted_slot[p]);
        next_byte    = next_byte    | ({7{source[p]}} & wanted_byte[p]);
      end else begin
        next_context = next_context | ({6{source[p]}} & {3'(p), direct_index[p]});
        next_slot    = next_slot    | ({SLOT_BITS{source[p]}} & direct_slot[p]);
        next_byte    = next_byte    | ({7{source[p]}} & direct_byte[p]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      refill_valid <= 1'b0;
    else if (load)
      refill_valid <= next_valid;
  end

  // Group whose pick's own request the register holds
  always_ff @(posedge clk) begin
    if (reset)
      refill_direct <= '0;
    else if (load)
      refill_direct <= (|wanted_valid) ? '0 : direct_grant;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      refill_context <= next_context;
      refill_slot    <= next_slot;
      refill_byte    <= next_byte;
    end
  end

endmodule
