// =============================================================================
// key_row_assembly.sv: hostname reversal, path alignment and row bytes
// =============================================================================

module key_row_assembly
  import key_row_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Beat being written
  input  logic [255:0] beat_data,
  input  logic [4:0]   split,
  input  logic [31:0]  upper,
  input  row_source_t  upper_source,
  input  row_source_t  lower_source,

  // Path bytes held for the next row
  input  logic         held_load,

  output logic [255:0] row_data
);

  localparam logic [7:0] SLASH = 8'h2F;

  logic [31:0][7:0] beat_bytes;
  logic [31:0][7:0] host_bytes;
  logic [31:0][7:0] path_bytes;
  logic [31:0][7:0] held_bytes;
  logic [31:0][7:0] row_bytes;
  logic             held_clk;

  assign beat_bytes = beat_data;

  // ===========================================================================
  // Byte sources
  // ===========================================================================

  // Reversed hostname, upper case folded
  always_comb begin
    for (int y = 0; y < 32; y++) begin
      host_bytes[y] = beat_bytes[31 - y];
      if (host_bytes[y] >= 8'h41 && host_bytes[y] <= 8'h5A) begin
        host_bytes[y] = host_bytes[y] | 8'h20;
      end
    end
  end

  // Path rotated down by split bytes
  always_comb begin
    logic [31:0][7:0] shifted;

    path_bytes = beat_bytes;
    for (int level = 0; level < 5; level++) begin
      for (int y = 0; y < 32; y++) begin
        shifted[y] = path_bytes[(y + (1 << level)) % 32];
      end
      if (split[level]) begin
        path_bytes = shifted;
      end
    end
  end

  // ===========================================================================
  // Row bytes
  // ===========================================================================

  // Only byte 0 of a slash row belongs to a key, so the other bytes of it
  // take the path source.
  always_comb begin
    for (int y = 0; y < 32; y++) begin
      case (upper[y] ? upper_source : lower_source)
        SOURCE_HOST: row_bytes[y] = host_bytes[y];
        SOURCE_HELD: row_bytes[y] = held_bytes[y];
        SOURCE_PATH: row_bytes[y] = path_bytes[y];
        default:     row_bytes[y] = y == 0 ? SLASH : path_bytes[y];
      endcase
    end
  end

  assign row_data = row_bytes;

  // ===========================================================================
  // Held path bytes
  // ===========================================================================

  // The lower part of the rotated path beat starts the next path row, which
  // the next beat completes.
  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (held_load | reset),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_bytes <= path_bytes;
  end

endmodule
