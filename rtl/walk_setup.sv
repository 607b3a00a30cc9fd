// =============================================================================
// walk_setup.sv: slot queue, start-node lookup and walk offer
// =============================================================================

module walk_setup
  import ucm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Completed keys
  input  logic                    key_complete,
  input  logic [SLOT_BITS-1:0]    complete_slot,
  input  logic [6:0]              complete_length_minus_one,
  input  logic [6:0]              complete_start,
  output logic                    queue_full,

  // Key bytes 0 to 4 from the key store
  output logic                    setup_read_valid,
  input  logic                    setup_read_ready,
  output logic [SLOT_BITS-1:0]    setup_read_slot,
  output logic [6:0]              setup_read_offset,
  input  logic                    setup_data_valid,
  input  logic [39:0]             setup_data,

  // Walk start
  output logic                    start_valid,
  input  logic                    start_ready,
  output logic [SLOT_BITS-1:0]    start_slot,
  output logic [NODE_BITS-1:0]    start_node,
  output logic                    start_immediate,
  output logic                    start_continue,
  output logic [POINTER_BITS-1:0] start_pointer,
  output logic [31:0]             start_window,
  output logic [7:0]              start_length,
  output logic                    start_pred_valid,
  output logic [SLOT_BITS-1:0]    start_pred_slot,

  // Predecessor query
  output logic [SLOT_BITS-1:0]    pred_query_slot,
  input  logic                    pred_query_valid,
  input  logic [SLOT_BITS-1:0]    pred_query_pred,

  // Start-node table access
  input  logic                    table_valid,
  output logic                    table_ready,
  input  logic                    table_write,
  input  logic [7:0]              table_index,
  input  logic [31:0]             table_data,
  output logic                    table_commit,
  output logic [31:0]             table_read_data
);

  localparam int QUEUE_DEPTH = 8;

  // Slot queue
  logic                    queue_empty;
  logic [SLOT_BITS-1:0]    queue_slot;
  logic [6:0]              queue_length_minus_one;
  logic [6:0]              queue_start;

  // Key fetch
  logic                    fetch_accept;
  logic                    fetch_waiting;
  logic [SLOT_BITS-1:0]    fetch_slot;
  logic [6:0]              fetch_length_minus_one;
  logic                    key_valid;
  logic [SLOT_BITS-1:0]    key_slot;
  logic [6:0]              key_length_minus_one;
  logic [39:0]             key_bytes;

  // Start-node lookup and offer
  logic                    lookup_issue;
  logic                    lookup_pending;
  logic                    one_byte;
  logic                    offer_valid;
  logic [SLOT_BITS-1:0]    offer_slot;
  logic                    offer_immediate;
  logic                    offer_continue;
  logic [POINTER_BITS-1:0] offer_pointer;
  logic [31:0]             offer_window;
  logic [7:0]              offer_length;

  // Table command
  logic                    table_handshake;
  logic                    command_access;
  logic                    command_write;
  logic [7:0]              command_index;
  logic [31:0]             command_data;
  logic                    read_capture;

  // Table macro
  logic                    table_enable;
  logic [7:0]              table_address;
  logic [31:0]             table_entry;

  // ===========================================================================
  // Slot queue
  // ===========================================================================

  // The key builder holds a completion while the queue is full, so the queue
  // need not hold all 64 slots.
  walk_setup_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (SLOT_BITS + 14)
  ) u_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (key_complete),
    .push_data ({complete_slot, complete_length_minus_one, complete_start}),
    .full      (queue_full),
    .pop       (fetch_accept),
    .empty     (queue_empty),
    .head_data ({queue_slot, queue_length_minus_one, queue_start})
  );

  // ===========================================================================
  // Key fetch
  // ===========================================================================

  // A fetch may start as the key register hands its key to the lookup, since
  // the data returns three cycles later.
  assign setup_read_valid  = !queue_empty && (!key_valid || lookup_issue) && !fetch_waiting;
  assign setup_read_slot   = queue_slot;
  assign setup_read_offset = queue_start;
  assign fetch_accept      = setup_read_valid && setup_read_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_waiting <= 1'b0;
      key_valid     <= 1'b0;
    end else begin
      if (fetch_accept) begin
        fetch_waiting <= 1'b1;
      end else if (setup_data_valid) begin
        fetch_waiting <= 1'b0;
      end
      if (setup_data_valid) begin
        key_valid <= 1'b1;
      end else if (lookup_issue) begin
        key_valid <= 1'b0;
      end
    end
  end

  // The key fields stay until the offer takes them, one cycle after the
  // lookup.
  always_ff @(posedge clk) begin
    if (fetch_accept) begin
      fetch_slot             <= queue_slot;
      fetch_length_minus_one <= queue_length_minus_one;
    end
    if (setup_data_valid) begin
      key_slot             <= fetch_slot;
      key_length_minus_one <= fetch_length_minus_one;
      key_bytes            <= setup_data;
    end
  end

  // ===========================================================================
  // Start-node lookup
  // ===========================================================================

  // Table commands take the macro first.
  assign lookup_issue = key_valid && !offer_valid && !lookup_pending && !command_access;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= lookup_issue;
    end
  end

  assign table_enable  = command_access || lookup_issue;
  assign table_address = command_access ? command_index : key_bytes[7:0];

  sram_table u_start_table (
    .clk          (clk),
    .chip_enable  (table_enable),
    .write_enable (command_access && command_write),
    .address      (table_address),
    .write_data   (command_data),
    .read_data    (table_entry)
  );

  // ===========================================================================
  // Walk offer
  // ===========================================================================

  assign one_byte = key_length_minus_one == 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
      offer_slot  <= '0;
    end else if (lookup_pending) begin
      offer_valid <= 1'b1;
      offer_slot  <= key_slot;
    end else if (start_ready) begin
      offer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_pending) begin
      offer_immediate <= one_byte || !table_entry[31] || table_entry[30];
      offer_continue  <= table_entry[31] && table_entry[30];
      offer_pointer   <= table_entry[POINTER_BITS-1:0];
      offer_window    <= key_bytes[39:8];
      offer_length    <= {1'b0, key_length_minus_one} + 8'd1;
    end
  end

  assign start_valid     = offer_valid;
  assign start_slot      = offer_slot;
  assign start_node      = offer_pointer[NODE_BITS-1:0];
  assign start_immediate = offer_immediate;
  assign start_continue  = offer_continue;
  assign start_pointer   = offer_pointer;
  assign start_window    = offer_window;
  assign start_length    = offer_length;

  // The slot table answers in the same cycle and leaves out a predecessor
  // whose walk end is accepted in it.
  assign pred_query_slot  = offer_slot;
  assign start_pred_valid = pred_query_valid;
  assign start_pred_slot  = pred_query_pred;

  // ===========================================================================
  // Start-node table access
  // ===========================================================================

  // A write commits in its access cycle and a read two cycles later, with
  // the entry registered.
  assign table_handshake = table_valid && table_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_ready    <= 1'b0;
      command_access <= 1'b0;
      read_capture   <= 1'b0;
      table_commit   <= 1'b0;
    end else begin
      table_ready    <= !table_handshake && !(command_access && !command_write);
      command_access <= table_handshake;
      read_capture   <= command_access && !command_write;
      table_commit   <= (table_handshake && table_write) || read_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (table_handshake) begin
      command_write <= table_write;
      command_index <= table_index;
      command_data  <= table_data;
    end
    if (read_capture) begin
      table_read_data <= table_entry;
    end
  end

endmodule
