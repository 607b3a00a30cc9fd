// =============================================================================
// key_row_writer.sv: row write register and read-back merge
// =============================================================================

module key_row_writer
  import ucm_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Next row write
  input  logic                 load,
  output logic                 accept,
  input  logic [1:0]           row,
  input  logic [1:0]           halves,
  input  logic                 merge,
  input  logic                 merge_upper,
  input  logic [SLOT_BITS-1:0] slot,
  input  logic [4:0]           split,
  input  logic [255:0]         row_data,
  input  logic                 key_end,
  input  logic                 truncated,
  input  logic [6:0]           length_minus_one,
  input  logic [6:0]           start,

  // Key stores
  input  logic [1:0]           grant,
  output logic [1:0]           store_write,
  output logic [1:0]           store_read,
  output logic [7:0]           address,
  output logic [255:0]         write_data,
  input  logic [255:0]         read_data,

  // Completed key
  input  logic                 queue_full,
  output logic                 key_complete,
  output logic [SLOT_BITS-1:0] complete_slot,
  output logic                 complete_truncated,
  output logic [6:0]           complete_length_minus_one,
  output logic [6:0]           complete_start
);

  logic                 valid;
  logic [1:0]           pending;
  logic                 merge_pending;
  logic                 read_pending;
  logic                 merge_half;
  logic                 keep_upper;
  logic                 held_end;
  logic [SLOT_BITS-1:0] write_slot;
  logic [1:0]           write_row;
  logic [4:0]           write_split;
  logic                 write_end;
  logic [31:0][7:0]     data_bytes;
  logic [31:0][7:0]     read_bytes;
  logic [31:0][7:0]     merged_bytes;
  logic                 data_clk;
  logic                 done;

  // ===========================================================================
  // Store requests
  // ===========================================================================

  // The last write of a key waits while the slot queue is full, so that the
  // completion always finds room.
  assign held_end = write_end && queue_full;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      store_read[h]  = valid && merge_pending && !read_pending && merge_half == 1'(h) && grant[h];
      store_write[h] = valid && !merge_pending && !held_end && pending[h] && grant[h];
    end
  end

  assign done   = valid && !merge_pending && !held_end && (pending & ~grant) == 2'b00;
  assign accept = !valid || done;

  assign address    = {write_slot, write_row};
  assign write_data = data_bytes;

  // ===========================================================================
  // Control
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      valid         <= 1'b0;
      pending       <= 2'b00;
      merge_pending <= 1'b0;
      read_pending  <= 1'b0;
    end else if (load) begin
      valid         <= 1'b1;
      pending       <= halves;
      merge_pending <= merge;
      read_pending  <= 1'b0;
    end else if (done) begin
      valid         <= 1'b0;
    end else begin
      pending       <= pending & ~store_write;
      if (read_pending) begin
        read_pending  <= 1'b0;
        merge_pending <= 1'b0;
      end else if (store_read != 2'b00) begin
        read_pending  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      write_slot                <= slot;
      write_row                 <= row;
      write_split               <= split;
      merge_half                <= (split <= 5'd16);
      keep_upper                <= merge_upper;
      write_end                 <= key_end;
      complete_truncated        <= truncated;
      complete_length_minus_one <= length_minus_one;
      complete_start            <= start;
    end
  end

  // ===========================================================================
  // Row data and merge
  // ===========================================================================

  // The macros have no byte enables. A hostname over 128 bytes that ends
  // inside a half row keeps the old bytes below its tail, and a path row that
  // meets the hostname tail keeps the tail above it.
  assign read_bytes = read_data;

  always_comb begin
    for (int y = 0; y < 32; y++) begin
      if (y / 16 == int'(merge_half) && (y + int'(write_split) >= 32) == keep_upper) begin
        merged_bytes[y] = read_bytes[y];
      end else begin
        merged_bytes[y] = data_bytes[y];
      end
    end
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load | read_pending | reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // A load never meets a merge, since the register accepts no write while
  // its read is pending.
  always_ff @(posedge data_clk) begin
    data_bytes <= read_pending ? merged_bytes : row_data;
  end

  // ===========================================================================
  // Completion
  // ===========================================================================

  assign key_complete  = done && write_end;
  assign complete_slot = write_slot;

endmodule
