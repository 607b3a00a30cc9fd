// =============================================================================
// walk_core.sv: walk scheduler, walk pipes, bank crossbar and node banks
// =============================================================================

module walk_core
  import ucm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Walk start
  input  logic                    start_valid,
  output logic                    start_ready,
  input  logic [SLOT_BITS-1:0]    start_slot,
  input  logic [NODE_BITS-1:0]    start_node,
  input  logic                    start_immediate,
  input  logic                    start_continue,
  input  logic [POINTER_BITS-1:0] start_pointer,
  input  logic [31:0]             start_window,
  input  logic [7:0]              start_length,
  input  logic                    start_pred_valid,
  input  logic [SLOT_BITS-1:0]    start_pred_slot,

  // Window refill
  output logic                    refill_valid,
  input  logic                    refill_ready,
  output logic [5:0]              refill_context,
  output logic [SLOT_BITS-1:0]    refill_slot,
  output logic [6:0]              refill_byte,
  input  logic                    refill_data_valid,
  input  logic [5:0]              refill_data_context,
  input  logic [31:0]             refill_data,

  // Walk end
  output logic                    end_valid,
  input  logic                    end_ready,
  output logic [SLOT_BITS-1:0]    end_slot,
  output logic                    end_match,
  output logic [RESULT_BITS-1:0]  end_result_index,
  output logic                    end_continue,
  output logic [DEPTH_BITS-1:0]   end_depth,
  output logic [POINTER_BITS-1:0] end_pointer,

  // Updates
  input  logic                    update_valid,
  output logic                    update_ready,
  input  logic                    update_write,
  input  logic [BANK_BITS-1:0]    update_bank,
  input  logic [ROW_BITS-1:0]     update_row,
  input  logic [1:0]              update_slot,
  input  logic [255:0]            update_data,
  output logic                    update_commit,
  output logic [63:0]             update_read_data
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  // Start
  logic                    start_off_chip;
  logic [31:0]             start_load_window;
  logic [6:0]              start_key_last;
  logic                    start_take;
  logic [5:0]              start_context;
  logic [WALK_PIPES-1:0]   free_valid;
  logic [2:0]              free_index     [WALK_PIPES];

  // Allocation
  logic [2:0]              diagonal;
  logic [BANKS-1:0]        grant          [WALK_PIPES];
  logic [WALK_PIPES-1:0]   bank_grant     [BANKS];
  logic [BANKS-1:0]        step_arrival   [WALK_PIPES];
  logic [WALK_PIPES-1:0]   refill_arrival;
  logic [BANK_BITS-1:0]    refill_arrival_bank [WALK_PIPES];
  logic [BANK_BITS-1:0]    refill_bank;

  // C5 issue
  logic [WALK_PIPES-1:0]   issue_valid;
  logic [2:0]              issue_index    [WALK_PIPES];
  logic [NODE_BITS-1:0]    issue_node     [WALK_PIPES];
  logic [3:0]              issue_nibble   [WALK_PIPES];
  logic [WALK_PIPES-1:0]   issue_last;

  // C6 and C1
  logic [ROW_BITS-1:0]     fetch_row      [WALK_PIPES];
  logic [1:0]              fetch_slot     [WALK_PIPES];
  logic [63:0]             bank_node      [BANKS];

  // C3 step
  logic [WALK_PIPES-1:0]   step_valid;
  logic [2:0]              step_index     [WALK_PIPES];
  logic [WALK_PIPES-1:0]   step_match;
  logic [RESULT_BITS-1:0]  step_result    [WALK_PIPES];
  logic [WALK_PIPES-1:0]   step_end;
  logic [WALK_PIPES-1:0]   step_continue;
  logic [POINTER_BITS-1:0] step_pointer   [WALK_PIPES];
  logic [BANKS-1:0]        step_column    [WALK_PIPES];

  // Refill
  logic [WALK_PIPES-1:0]   direct_valid;
  logic [2:0]              direct_index   [WALK_PIPES];
  logic [SLOT_BITS-1:0]    direct_slot    [WALK_PIPES];
  logic [6:0]              direct_byte    [WALK_PIPES];
  logic [WALK_PIPES-1:0]   wanted_valid;
  logic [2:0]              wanted_index   [WALK_PIPES];
  logic [SLOT_BITS-1:0]    wanted_slot    [WALK_PIPES];
  logic [6:0]              wanted_byte    [WALK_PIPES];
  logic [WALK_PIPES-1:0]   wanted_taken;
  logic [WALK_PIPES-1:0]   refill_direct;

  // End
  logic [WALK_PIPES-1:0]   ended_valid;
  logic [SLOT_BITS-1:0]    ended_slot     [WALK_PIPES];
  logic [WALK_PIPES-1:0]   ended_match;
  logic [RESULT_BITS-1:0]  ended_result   [WALK_PIPES];
  logic [WALK_PIPES-1:0]   ended_off_chip;
  logic [DEPTH_BITS-1:0]   ended_depth    [WALK_PIPES];
  logic [POINTER_BITS-1:0] ended_pointer  [WALK_PIPES];
  logic [WALK_PIPES-1:0]   ended_taken;

  // Update
  logic                    reserve_valid;
  logic [BANKS-1:0]        access;
  logic                    access_write;
  logic [ROW_BITS-1:0]     access_row;
  logic [1:0]              access_slot;

  // ---------------------------------------------------------------------------
  // Start fields shared by all contexts
  // ---------------------------------------------------------------------------

  // An immediate walk keeps its continuation pointer where the window would be.
  assign start_off_chip    = start_immediate && start_continue;
  assign start_load_window = start_immediate ? 32'(start_pointer) : start_window;
  assign start_key_last    = 7'(start_length - 8'd1);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  context_start u_start (
    .clk           (clk),
    .reset         (reset),
    .start_valid   (start_valid),
    .start_ready   (start_ready),
    .start_take    (start_take),
    .start_context (start_context),
    .free_valid    (free_valid),
    .free_index    (free_index)
  );

  context_refill u_refill (
    .clk            (clk),
    .reset          (reset),
    .refill_valid   (refill_valid),
    .refill_ready   (refill_ready),
    .refill_context (refill_context),
    .refill_direct  (refill_direct),
    .refill_slot    (refill_slot),
    .refill_byte    (refill_byte),
    .direct_valid   (direct_valid),
    .direct_index   (direct_index),
    .direct_slot    (direct_slot),
    .direct_byte    (direct_byte),
    .wanted_valid   (wanted_valid),
    .wanted_index   (wanted_index),
    .wanted_slot    (wanted_slot),
    .wanted_byte    (wanted_byte),
    .wanted_taken   (wanted_taken)
  );

  context_end u_end (
    .clk              (clk),
    .reset            (reset),
    .end_valid        (end_valid),
    .end_ready        (end_ready),
    .end_slot         (end_slot),
    .end_match        (end_match),
    .end_result_index (end_result_index),
    .end_continue     (end_continue),
    .end_depth        (end_depth),
    .end_pointer      (end_pointer),
    .ended_valid      (ended_valid),
    .ended_slot       (ended_slot),
    .ended_match      (ended_match),
    .ended_result     (ended_result),
    .ended_off_chip   (ended_off_chip),
    .ended_depth      (ended_depth),
    .ended_pointer    (ended_pointer),
    .ended_taken      (ended_taken)
  );

  // ---------------------------------------------------------------------------
  // C4: allocation
  // ---------------------------------------------------------------------------

  // Only one group can report a refill arrival in a cycle.
  always_comb begin
    refill_bank = '0;
    for (int p = 0; p < WALK_PIPES; p++)
      refill_bank = refill_bank | refill_arrival_bank[p];
  end

  bank_allocator u_allocator (
    .clk           (clk),
    .reset         (reset),
    .step_arrival  (step_arrival),
    .refill_valid  (refill_arrival),
    .refill_bank   (refill_bank),
    .start_valid   (start_take && !start_immediate),
    .start_group   (start_context[5:3]),
    .start_bank    (start_node[2:0]),
    .reserve_valid (reserve_valid),
    .reserve_bank  (update_bank),
    .diagonal      (diagonal),
    .grant         (grant)
  );

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < WALK_PIPES; p++)
        bank_grant[b][p] = grant[p][b];
  end

  // ---------------------------------------------------------------------------
  // Context groups and walk pipes
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < WALK_PIPES; p++) begin : g_pipe
    context_group #(
      .GROUP (p)
    ) u_group (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (scan_en),
      .start_take          (start_take),
      .start_context       (start_context),
      .start_immediate     (start_immediate),
      .start_off_chip      (start_off_chip),
      .start_node          (start_node),
      .start_window        (start_load_window),
      .start_key_last      (start_key_last),
      .start_slot          (start_slot),
      .start_pred_valid    (start_pred_valid),
      .start_pred_slot     (start_pred_slot),
      .free_valid          (free_valid[p]),
      .free_index          (free_index[p]),
      .grant               (grant[p]),
      .issue_valid         (issue_valid[p]),
      .issue_index         (issue_index[p]),
      .issue_node          (issue_node[p]),
      .issue_nibble        (issue_nibble[p]),
      .issue_last          (issue_last[p]),
      .step_valid          (step_valid[p]),
      .step_index          (step_index[p]),
      .step_match          (step_match[p]),
      .step_result         (step_result[p]),
      .step_end            (step_end[p]),
      .step_continue       (step_continue[p]),
      .step_pointer        (step_pointer[p]),
      .step_column         (step_column[p]),
      .step_arrival        (step_arrival[p]),
      .refill_arrival      (refill_arrival[p]),
      .refill_arrival_bank (refill_arrival_bank[p]),
      .refill_data_valid   (refill_data_valid),
      .refill_data_context (refill_data_context),
      .refill_data         (refill_data),
      .refill_valid        (refill_valid),
      .refill_ready        (refill_ready),
      .refill_direct       (refill_direct[p]),
      .direct_valid        (direct_valid[p]),
      .direct_index        (direct_index[p]),
      .direct_slot         (direct_slot[p]),
      .direct_byte         (direct_byte[p]),
      .wanted_valid        (wanted_valid[p]),
      .wanted_index        (wanted_index[p]),
      .wanted_slot         (wanted_slot[p]),
      .wanted_byte         (wanted_byte[p]),
      .wanted_taken        (wanted_taken[p]),
      .end_valid           (end_valid),
      .end_ready           (end_ready),
      .end_slot            (end_slot),
      .ended_valid         (ended_valid[p]),
      .ended_slot          (ended_slot[p]),
      .ended_match         (ended_match[p]),
      .ended_result        (ended_result[p]),
      .ended_off_chip      (ended_off_chip[p]),
      .ended_depth         (ended_depth[p]),
      .ended_pointer       (ended_pointer[p]),
      .ended_taken         (ended_taken[p])
    );

    walk_pipe u_pipe (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .diagonal      (diagonal),
      .issue_valid   (issue_valid[p]),
      .issue_index   (issue_index[p]),
      .issue_node    (issue_node[p]),
      .issue_nibble  (issue_nibble[p]),
      .issue_last    (issue_last[p]),
      .fetch_row     (fetch_row[p]),
      .fetch_slot    (fetch_slot[p]),
      .bank_node     (bank_node),
      .step_valid    (step_valid[p]),
      .step_index    (step_index[p]),
      .step_match    (step_match[p]),
      .step_result   (step_result[p]),
      .step_end      (step_end[p]),
      .step_continue (step_continue[p]),
      .step_pointer  (step_pointer[p]),
      .step_column   (step_column[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Node banks
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    node_bank u_bank (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .grant         (bank_grant[b]),
      .pipe_row      (fetch_row),
      .pipe_slot     (fetch_slot),
      .update_access (access[b]),
      .update_write  (access_write),
      .update_row    (access_row),
      .update_slot   (access_slot),
      .update_data   (update_data),
      .node          (bank_node[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Updates
  // ---------------------------------------------------------------------------

  bank_update u_update (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .update_valid     (update_valid),
    .update_ready     (update_ready),
    .update_write     (update_write),
    .update_bank      (update_bank),
    .update_row       (update_row),
    .update_slot      (update_slot),
    .update_commit    (update_commit),
    .update_read_data (update_read_data),
    .reserve_valid    (reserve_valid),
    .access           (access),
    .access_write     (access_write),
    .access_row       (access_row),
    .access_slot      (access_slot),
    .bank_node        (bank_node)
  );

endmodule
