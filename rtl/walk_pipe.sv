// =============================================================================
// walk_pipe.sv: walk pipe stage registers, read select and step
// =============================================================================

module walk_pipe
  import ucm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [2:0]              diagonal,

  // C5 pick
  input  logic                    issue_valid,
  input  logic [2:0]              issue_index,
  input  logic [NODE_BITS-1:0]    issue_node,
  input  logic [3:0]              issue_nibble,
  input  logic                    issue_last,

  // C6 address to the banks
  output logic [ROW_BITS-1:0]     fetch_row,
  output logic [1:0]              fetch_slot,

  // C2 bank output registers
  input  logic [63:0]             bank_node [BANKS],

  // C3 step
  output logic                    step_valid,
  output logic [2:0]              step_index,
  output logic                    step_match,
  output logic [RESULT_BITS-1:0]  step_result,
  output logic                    step_end,
  output logic                    step_continue,
  output logic [POINTER_BITS-1:0] step_pointer,
  output logic [BANKS-1:0]        step_column
);

  // Issue register (C5)
  logic                 issue_q_valid;
  logic [2:0]           issue_q_index;
  logic [NODE_BITS-1:0] issue_q_node;
  logic [3:0]           issue_q_nibble;
  logic                 issue_q_last;

  // Fetch register (C6)
  logic                 fetch_valid;
  logic [2:0]           fetch_index;
  logic [2:0]           fetch_bank;
  logic [3:0]           fetch_nibble;
  logic                 fetch_last;

  // Read register (C1)
  logic                 read_valid;
  logic [2:0]           read_index;
  logic [BANKS-1:0]     read_bank;
  logic [3:0]           read_nibble;
  logic                 read_last;

  // Node register (C2)
  logic                 node_valid;
  logic [2:0]           node_index;
  logic [60:0]          node;
  logic [14:0]          node_below;
  logic [3:0]           node_nibble;
  logic                 node_last;

  logic [60:0]          selected_node;
  logic [14:0]          read_below;
  logic [BANKS-1:0]     fetch_bank_select;

  logic                 issue_clk;
  logic                 fetch_clk;
  logic                 read_clk;
  logic                 node_clk;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // Each stage stays enabled for one cycle after its last entry, so that its
  // valid bit falls.
  clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (reset || issue_valid || issue_q_valid),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (reset || issue_q_valid || fetch_valid),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (reset || fetch_valid || read_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  clock_gate u_node_gate (
    .clk       (clk),
    .enable    (reset || read_valid || node_valid),
    .scan_en   (scan_en),
    .gated_clk (node_clk)
  );

  // ---------------------------------------------------------------------------
  // C5: issue register
  // ---------------------------------------------------------------------------

  always_ff @(posedge issue_clk) begin
    if (reset)
      issue_q_valid <= 1'b0;
    else
      issue_q_valid <= issue_valid;
  end

  always_ff @(posedge issue_clk) begin
    issue_q_index  <= issue_index;
    issue_q_node   <= issue_node;
    issue_q_nibble <= issue_nibble;
    issue_q_last   <= issue_last;
  end

  assign fetch_row  = issue_q_node[12:5];
  assign fetch_slot = issue_q_node[4:3];

  // ---------------------------------------------------------------------------
  // C6: address crossbar cycle
  // ---------------------------------------------------------------------------

  always_ff @(posedge fetch_clk) begin
    if (reset)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= issue_q_valid;
  end

  always_ff @(posedge fetch_clk) begin
    fetch_index  <= issue_q_index;
    fetch_bank   <= issue_q_node[2:0];
    fetch_nibble <= issue_q_nibble;
    fetch_last   <= issue_q_last;
  end

  // ---------------------------------------------------------------------------
  // C1: bank read cycle
  // ---------------------------------------------------------------------------

  always_comb begin
    fetch_bank_select = '0;
    fetch_bank_select[fetch_bank] = 1'b1;
  end

  always_ff @(posedge read_clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= fetch_valid;
  end

  always_ff @(posedge read_clk) begin
    read_index  <= fetch_index;
    read_bank   <= fetch_bank_select;
    read_nibble <= fetch_nibble;
    read_last   <= fetch_last;
  end

  // ---------------------------------------------------------------------------
  // C2: read crossbar into the node register
  // ---------------------------------------------------------------------------

  // The reserved node bits are not carried.
  always_comb begin
    selected_node = '0;
    for (int b = 0; b < BANKS; b++)
      selected_node = selected_node | ({61{read_bank[b]}} & bank_node[b][60:0]);
  end

  always_comb begin
    for (int i = 0; i < 15; i++)
      read_below[i] = 4'(i) < read_nibble;
  end

  always_ff @(posedge node_clk) begin
    if (reset)
      node_valid <= 1'b0;
    else
      node_valid <= read_valid;
  end

  always_ff @(posedge node_clk) begin
    node_index  <= read_index;
    node        <= selected_node;
    node_below  <= read_below;
    node_nibble <= read_nibble;
    node_last   <= read_last;
  end

  // ---------------------------------------------------------------------------
  // C3: stride step
  // ---------------------------------------------------------------------------

  pipe_step u_step (
    .node        (node),
    .below       (node_below),
    .nibble      (node_nibble),
    .last        (node_last),
    .diagonal    (diagonal),
    .match       (step_match),
    .result      (step_result),
    .ended       (step_end),
    .leaves_chip (step_continue),
    .pointer     (step_pointer),
    .column      (step_column)
  );

  assign step_valid = node_valid;
  assign step_index = node_index;

endmodule
