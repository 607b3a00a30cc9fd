// =============================================================================
// bank_update.sv: node bank write and readback sequencing
// =============================================================================

module bank_update
  import ucm_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Update port
  input  logic                 update_valid,
  output logic                 update_ready,
  input  logic                 update_write,
  input  logic [BANK_BITS-1:0] update_bank,
  input  logic [ROW_BITS-1:0]  update_row,
  input  logic [1:0]           update_slot,
  output logic                 update_commit,
  output logic [63:0]          update_read_data,

  // Reservation for the allocator
  output logic                 reserve_valid,

  // Bank access
  output logic [BANKS-1:0]     access,
  output logic                 access_write,
  output logic [ROW_BITS-1:0]  access_row,
  output logic [1:0]           access_slot,
  input  logic [63:0]          bank_node [BANKS]
);

  // Cycles after the handshake:
  //   1  the allocation leaves the bank out
  //   3  the bank takes the access, and a write commits
  //   4  the bank output register takes the readback node
  //   5  the readback node passes to update_read_data
  //   6  the readback commits
  localparam int STAGES = 6;

  logic [STAGES-1:0]    stage;
  logic [STAGES-1:0]    stage_next;
  logic [BANK_BITS-1:0] bank;
  logic [BANKS-1:0]     bank_select;
  logic [63:0]          selected_node;
  logic                 handshake;
  logic                 read_clk;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  assign update_ready  = !(|stage) && !reset;
  assign handshake     = update_valid && update_ready;
  assign reserve_valid = handshake;

  always_ff @(posedge clk) begin
    if (handshake) begin
      access_write <= update_write;
      bank         <= update_bank;
      access_row   <= update_row;
      access_slot  <= update_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // A write leaves the sequence after its bank cycle.
  always_comb begin
    stage_next    = {stage[STAGES-2:0], handshake};
    stage_next[3] = stage[2] && !access_write;
  end

  always_ff @(posedge clk) begin
    if (reset)
      stage <= '0;
    else
      stage <= stage_next;
  end

  always_comb begin
    bank_select = '0;
    bank_select[bank] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      access <= '0;
    else
      access <= bank_select & {BANKS{stage[1]}};
  end

  assign update_commit = (stage[2] && access_write) || stage[5];

  // ---------------------------------------------------------------------------
  // Readback register
  // ---------------------------------------------------------------------------

  always_comb begin
    selected_node = '0;
    for (int b = 0; b < BANKS; b++)
      selected_node = selected_node | ({64{bank_select[b]}} & bank_node[b]);
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (reset || stage[4]),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    update_read_data <= selected_node;
  end

endmodule
