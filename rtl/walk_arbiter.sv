// =============================================================================
// walk_arbiter.sv: rotating-priority arbiter with one-hot grant
// =============================================================================

module walk_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;

  function automatic logic [WIDTH-1:0] lower_or(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < WIDTH; i++)
      below[i] = below[i-1] | bits[i-1];
    return below;
  endfunction

  // ---------------------------------------------------------------------------
  // Lowest requester after the last grant, else lowest overall
  // ---------------------------------------------------------------------------

  assign masked = request & after_last;

  assign grant = (|masked) ? (masked & ~lower_or(masked)) : (request & ~lower_or(request));

  // ---------------------------------------------------------------------------
  // Priority pointer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      after_last <= '0;
    else if (advance)
      after_last <= lower_or(grant);
  end

endmodule
