// =============================================================================
// bank_allocator.sv: pipe-by-bank wavefront allocation
// =============================================================================

module bank_allocator
  import ucm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // Ready arrivals: a step in each group, and one refill and one start
  input  logic [BANKS-1:0]      step_arrival [WALK_PIPES],
  input  logic [WALK_PIPES-1:0] refill_valid,
  input  logic [BANK_BITS-1:0]  refill_bank,
  input  logic                  start_valid,
  input  logic [2:0]            start_group,
  input  logic [BANK_BITS-1:0]  start_bank,

  // Update reservation, in the update handshake cycle
  input  logic                  reserve_valid,
  input  logic [BANK_BITS-1:0]  reserve_bank,

  // Priority diagonal and C4 grant register
  output logic [2:0]            diagonal,
  output logic [BANKS-1:0]      grant [WALK_PIPES]
);

  // Counts, requests and the reservation are held by column, where column j
  // stands for bank (j + diagonal) mod 8. The wavefront always starts at
  // anti-diagonal 0 of the columns, and the diagonal advances every cycle, so
  // the stored columns shift down by one each cycle instead of passing through
  // a rotator in front of the wavefront.
  logic [3:0]            count        [WALK_PIPES][BANKS];
  logic [BANKS-1:0]      request      [WALK_PIPES];
  logic [BANKS-1:0]      reserved;

  logic [2:0]            refill_column;
  logic [2:0]            start_column;
  logic [BANKS-1:0]      wave_grant   [WALK_PIPES];
  logic [3:0]            count_next   [WALK_PIPES][BANKS];
  logic [BANKS-1:0]      request_next [WALK_PIPES];
  logic [BANKS-1:0]      grant_next   [WALK_PIPES];
  logic [BANKS-1:0]      reserved_next;
  logic [2:0]            diagonal_next;

  logic [WALK_PIPES-1:0] row_free;
  logic [BANKS-1:0]      column_free;

  // ---------------------------------------------------------------------------
  // Arrivals into columns
  // ---------------------------------------------------------------------------

  assign refill_column = refill_bank - diagonal;
  assign start_column  = start_bank - diagonal;

  // ---------------------------------------------------------------------------
  // C4: wavefront over the anti-diagonals
  // ---------------------------------------------------------------------------

  // Cells of one anti-diagonal share no row and no column, so each step grants
  // all of its cells at once. After eight steps every cell has been seen with
  // the rows and columns left free by the steps before it, so the matching is
  // maximal.
  always_comb begin
    row_free    = '1;
    column_free = ~reserved;
    for (int p = 0; p < WALK_PIPES; p++)
      wave_grant[p] = '0;
    for (int step = 0; step < BANKS; step++) begin
      for (int p = 0; p < WALK_PIPES; p++) begin
        logic [2:0] column;
        column = 3'((step - p + BANKS) % BANKS);
        if (request[p][column] && row_free[p] && column_free[column]) begin
          wave_grant[p][column] = 1'b1;
          row_free[p]           = 1'b0;
          column_free[column]   = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Count and request update
  // ---------------------------------------------------------------------------

  // The counts move down one column as they are written, to follow the
  // diagonal.
  always_comb begin
    for (int p = 0; p < WALK_PIPES; p++) begin
      for (int j = 0; j < BANKS; j++) begin
        logic       refill_here;
        logic       start_here;
        logic [3:0] sum;
        refill_here = refill_valid[p] && refill_column == 3'(j);
        start_here  = start_valid && start_group == 3'(p) && start_column == 3'(j);
        sum         = count[p][j] + 4'(refill_here) + 4'(start_here) + 4'(step_arrival[p][j]);
        count_next[p][(j + BANKS - 1) % BANKS]   = sum - 4'(wave_grant[p][j]);
        request_next[p][(j + BANKS - 1) % BANKS] = sum > 4'(wave_grant[p][j]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grant in bank order
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < WALK_PIPES; p++)
      for (int b = 0; b < BANKS; b++)
        grant_next[p][b] = wave_grant[p][BANK_BITS'(b) - diagonal];
  end

  // ---------------------------------------------------------------------------
  // Reservation for the next allocation
  // ---------------------------------------------------------------------------

  // The update handshake cycle reserves the bank for the allocation in the
  // next cycle, whose C6 cycle is the update's bank cycle.
  assign diagonal_next = diagonal + 3'd1;

  always_comb begin
    for (int j = 0; j < BANKS; j++)
      reserved_next[j] = reserve_valid && reserve_bank == BANK_BITS'(j) + diagonal_next;
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      diagonal <= '0;
      reserved <= '0;
      for (int p = 0; p < WALK_PIPES; p++) begin
        request[p] <= '0;
        grant[p]   <= '0;
        for (int j = 0; j < BANKS; j++)
          count[p][j] <= '0;
      end
    end else begin
      diagonal <= diagonal_next;
      reserved <= reserved_next;
      for (int p = 0; p < WALK_PIPES; p++) begin
        request[p] <= request_next[p];
        grant[p]   <= grant_next[p];
        for (int j = 0; j < BANKS; j++)
          count[p][j] <= count_next[p][j];
      end
    end
  end

endmodule
