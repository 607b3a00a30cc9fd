// =============================================================================
// pipe_step.sv: one 4-bit stride step of a walk
// =============================================================================

module pipe_step
  import ucm_pkg::*;
(
  input  logic [60:0]             node,
  input  logic [14:0]             below,
  input  logic [3:0]              nibble,
  input  logic                    last,
  input  logic [2:0]              diagonal,
  output logic                    match,
  output logic [RESULT_BITS-1:0]  result,
  output logic                    ended,
  output logic                    leaves_chip,
  output logic [POINTER_BITS-1:0] pointer,
  output logic [BANKS-1:0]        column
);

  logic [15:0]             child_map;
  logic [15:0]             match_map;
  logic [14:0]             child_base;
  logic                    off_chip;
  logic [RESULT_BITS-1:0]  result_base;
  logic [4:0]              pointer_high;

  logic [3:0]              child_count;
  logic [3:0]              match_count;
  logic                    has_child;
  logic [4:0]              low_sum;
  logic [15:0]             high_sum;
  logic [2:0]              column_index;

  // Popcount as an adder tree
  function automatic logic [3:0] popcount(input logic [14:0] bits);
    logic [15:0] padded;
    logic [1:0]  pairs  [8];
    logic [2:0]  quads  [4];
    logic [3:0]  octets [2];
    padded = {1'b0, bits};
    for (int i = 0; i < 8; i++)
      pairs[i] = {1'b0, padded[2*i]} + {1'b0, padded[2*i+1]};
    for (int j = 0; j < 4; j++)
      quads[j] = {1'b0, pairs[2*j]} + {1'b0, pairs[2*j+1]};
    for (int k = 0; k < 2; k++)
      octets[k] = {1'b0, quads[2*k]} + {1'b0, quads[2*k+1]};
    return octets[0] + octets[1];
  endfunction

  // ---------------------------------------------------------------------------
  // Node fields
  // ---------------------------------------------------------------------------

  assign child_map    = node[15:0];
  assign match_map    = node[31:16];
  assign child_base   = node[46:32];
  assign off_chip     = node[47];
  assign result_base  = node[55:48];
  assign pointer_high = node[60:56];

  // ---------------------------------------------------------------------------
  // Masked popcounts and index adds
  // ---------------------------------------------------------------------------

  assign child_count = popcount(child_map[14:0] & below);
  assign match_count = popcount(match_map[14:0] & below);

  // The count only reaches the low four bits, so the upper bits take no more
  // than the carry out of them.
  assign low_sum  = {1'b0, child_base[3:0]} + {1'b0, child_count};
  assign high_sum = {pointer_high, child_base[14:4]} + 16'(low_sum[4]);
  assign pointer  = {high_sum, low_sum[3:0]};

  assign result = result_base + RESULT_BITS'(match_count);

  // ---------------------------------------------------------------------------
  // End tests
  // ---------------------------------------------------------------------------

  assign has_child   = child_map[nibble];
  assign match       = match_map[nibble];
  assign ended       = last || !has_child || off_chip;
  assign leaves_chip = !last && has_child && off_chip;

  // ---------------------------------------------------------------------------
  // Allocator column of the next node
  // ---------------------------------------------------------------------------

  // The allocator holds its counts rotated by the priority diagonal. The
  // diagonal is taken off the child base in parallel with the popcount, so
  // that only a 3-bit add follows the count.
  assign column_index = (child_base[2:0] - diagonal) + child_count[2:0];

  always_comb begin
    column = '0;
    if (!ended)
      column[column_index] = 1'b1;
  end

endmodule
