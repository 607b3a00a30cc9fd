// =============================================================================
// key_store.sv: key store macros, port arbitration and key reads
// =============================================================================

module key_store
  import ucm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Window refill
  input  logic                    refill_valid,
  output logic                    refill_ready,
  input  logic [CONTEXT_BITS-1:0] refill_context,
  input  logic [SLOT_BITS-1:0]    refill_slot,
  input  logic [6:0]              refill_byte,
  output logic                    refill_data_valid,
  output logic [CONTEXT_BITS-1:0] refill_data_context,
  output logic [31:0]             refill_data,

  // Walk setup read of key bytes 0 to 4
  input  logic                    setup_read_valid,
  output logic                    setup_read_ready,
  input  logic [SLOT_BITS-1:0]    setup_read_slot,
  input  logic [6:0]              setup_read_offset,
  output logic                    setup_data_valid,
  output logic [39:0]             setup_data,

  // Key builder
  output logic [1:0]              builder_grant,
  input  logic [1:0]              builder_write,
  input  logic [1:0]              builder_read,
  input  logic [7:0]              builder_address,
  input  logic [255:0]            builder_data,
  output logic [255:0]            store_read_data,

  // Key start offsets
  input  logic                    start_write,
  input  logic [SLOT_BITS-1:0]    start_write_slot,
  input  logic [6:0]              start_write_offset
);

  // Read stage 1: offset
  logic [KEY_SLOTS-1:0][6:0] start_offset;
  logic [6:0]                refill_start;
  logic [5:0]                refill_column;
  logic [5:0]                read_column;
  logic [1:0]                refill_uses;
  logic [1:0]                setup_uses;

  // Read stage 2: macro access
  logic                      access_valid;
  logic                      access_refill;
  logic [CONTEXT_BITS-1:0]   access_context;
  logic [1:0]                access_uses;
  logic [SLOT_BITS-1:0]      access_slot;
  logic [1:0]                access_start_row;
  logic [1:0]                access_byte_row;
  logic [5:0]                access_column;
  logic [1:0]                access_row;
  logic [1:0][7:0]           access_address;
  logic [1:0]                access_active;

  // Read stage 3: byte select
  logic                      select_valid;
  logic                      select_refill;
  logic [CONTEXT_BITS-1:0]   select_context;
  logic                      select_half;
  logic [3:0]                select_index;
  logic [1:0][15:0][7:0]     store_bytes;
  logic [15:0][7:0]          combined_bytes;
  logic [4:0][7:0]           window_bytes;
  logic [39:0]               read_bytes;

  // Macro pins
  logic [1:0]                chip_enable;
  logic [1:0][7:0]           address;
  logic [1:0][127:0]         read_data;

  // A refill spans 4 bytes and a setup read 5. Past byte 15 of a half row a
  // read spills into the other store.
  function automatic logic [1:0] read_stores(logic [4:0] offset, logic [3:0] last_in_half);
    read_stores            = 2'b00;
    read_stores[offset[4]] = 1'b1;
    if (offset[3:0] > last_in_half) begin
      read_stores = 2'b11;
    end
  endfunction

  // ===========================================================================
  // Key start offsets
  // ===========================================================================

  // One clock gate per slot, in place of an enable on every bit
  for (genvar slot = 0; slot < KEY_SLOTS; slot++) begin : g_start

    logic       entry_clk;
    logic [6:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((start_write && start_write_slot == SLOT_BITS'(slot)) | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= start_write_offset;
    end

    assign start_offset[slot] = value;

  end

  // ===========================================================================
  // Read stage 1: offset
  // ===========================================================================

  // The three read stages return the data REFILL_LATENCY cycles after the
  // handshake. Refills have the first priority and are always ready, so a
  // setup read takes the pipeline only in a cycle without a refill.
  assign refill_ready     = !reset;
  assign setup_read_ready = !refill_valid;

  // The refill's lookup and add are the deep path, so a setup read comes in
  // at the last select, and the rows are added in the next stage.
  always_comb begin
    refill_start = '0;
    for (int slot = 0; slot < KEY_SLOTS; slot++) begin
      if (refill_slot == SLOT_BITS'(slot)) begin
        refill_start = refill_start | start_offset[slot];
      end
    end
  end

  assign refill_column = {1'b0, refill_start[4:0]} + {1'b0, refill_byte[4:0]};
  assign refill_uses   = read_stores(refill_column[4:0], 4'd12);
  assign setup_uses    = read_stores(setup_read_offset[4:0], 4'd11);
  assign read_column   = refill_valid ? refill_column : {1'b0, setup_read_offset[4:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= refill_valid || setup_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_refill    <= refill_valid;
    access_context   <= refill_context;
    access_uses      <= refill_valid ? refill_uses : setup_uses;
    access_slot      <= refill_valid ? refill_slot : setup_read_slot;
    access_start_row <= refill_valid ? refill_start[6:5] : setup_read_offset[6:5];
    access_byte_row  <= refill_valid ? refill_byte[6:5] : 2'd0;
    access_column    <= read_column;
  end

  // ===========================================================================
  // Read stage 2: macro access
  // ===========================================================================

  // A spill from store 1 continues in store 0 of the next row.
  assign access_row        = access_start_row + access_byte_row + {1'b0, access_column[5]};
  assign access_address[0] = {access_slot, access_row + {1'b0, access_column[4]}};
  assign access_address[1] = {access_slot, access_row};

  // Reads go first; the key builder takes a store only when no read uses it.
  assign access_active = access_valid ? access_uses : 2'b00;
  assign builder_grant = ~access_active;

  for (genvar h = 0; h < 2; h++) begin : g_store

    assign chip_enable[h] = access_active[h] | builder_write[h] | builder_read[h];
    assign address[h]     = access_active[h] ? access_address[h] : builder_address;

    sram_key_store u_store (
      .clk          (clk),
      .chip_enable  (chip_enable[h]),
      .write_enable (builder_write[h]),
      .address      (address[h]),
      .write_data   (builder_data[128 * h +: 128]),
      .read_data    (read_data[h])
    );

  end

  assign store_read_data = read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_refill  <= access_refill;
    select_context <= access_context;
    select_half    <= access_column[4];
    select_index   <= access_column[3:0];
  end

  // ===========================================================================
  // Read stage 3: byte select
  // ===========================================================================

  // Bytes below the first byte's index come from the other store.
  assign store_bytes = read_data;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if ((i >= int'(select_index)) == select_half) begin
        combined_bytes[i] = store_bytes[1][i];
      end else begin
        combined_bytes[i] = store_bytes[0][i];
      end
    end
    for (int k = 0; k < 5; k++) begin
      window_bytes[k] = combined_bytes[(int'(select_index) + k) % 16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_data_valid <= 1'b0;
      setup_data_valid  <= 1'b0;
    end else begin
      refill_data_valid <= select_valid && select_refill;
      setup_data_valid  <= select_valid && !select_refill;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      read_bytes          <= window_bytes;
      refill_data_context <= select_context;
    end
  end

  assign refill_data = read_bytes[31:0];
  assign setup_data  = read_bytes;

endmodule
