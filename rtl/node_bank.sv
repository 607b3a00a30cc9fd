// =============================================================================
// node_bank.sv: node bank macro with address mux and output register
// =============================================================================

module node_bank
  import ucm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // C4 grant column of this bank, one bit per pipe
  input  logic [WALK_PIPES-1:0] grant,

  // C6 addresses from the pipe issue registers
  input  logic [ROW_BITS-1:0]   pipe_row  [WALK_PIPES],
  input  logic [1:0]            pipe_slot [WALK_PIPES],

  // Update access
  input  logic                  update_access,
  input  logic                  update_write,
  input  logic [ROW_BITS-1:0]   update_row,
  input  logic [1:0]            update_slot,
  input  logic [255:0]          update_data,

  // C1 bank output register
  output logic [63:0]           node
);

  logic [WALK_PIPES-1:0] select;
  logic                  read_pending;
  logic [1:0]            read_slot;

  logic                  chip_enable;
  logic                  write_enable;
  logic [ROW_BITS-1:0]   address;
  logic [1:0]            slot;
  logic [255:0]          read_data;
  logic                  node_clk;

  // ---------------------------------------------------------------------------
  // C6: address mux
  // ---------------------------------------------------------------------------

  // The grant reaches the bank one cycle before the picked address, so it is
  // held here as the mux select.
  always_ff @(posedge clk) begin
    if (reset)
      select <= '0;
    else
      select <= grant;
  end

  // The allocator leaves a reserved bank out, so at most one select is high.
  always_comb begin
    address = update_access ? update_row  : '0;
    slot    = update_access ? update_slot : '0;
    for (int p = 0; p < WALK_PIPES; p++) begin
      address = address | ({ROW_BITS{select[p]}} & pipe_row[p]);
      slot    = slot    | ({2{select[p]}} & pipe_slot[p]);
    end
  end

  assign chip_enable  = update_access || |select;
  assign write_enable = update_access && update_write;

  sram_node_bank u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (update_data),
    .read_data    (read_data)
  );

  // ---------------------------------------------------------------------------
  // C1: slot select into the output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= chip_enable && !write_enable;
  end

  always_ff @(posedge clk) begin
    read_slot <= slot;
  end

  clock_gate u_node_gate (
    .clk       (clk),
    .enable    (reset || read_pending),
    .scan_en   (scan_en),
    .gated_clk (node_clk)
  );

  always_ff @(posedge node_clk) begin
    node <= read_data[64*read_slot +: 64];
  end

endmodule
