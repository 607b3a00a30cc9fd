// =============================================================================
// key_row_pkg.sv: row write plan shared by the key builder
// =============================================================================

package key_row_pkg;

  // Byte sources of a row
  typedef enum logic [1:0] {
    SOURCE_HOST  = 2'd0,
    SOURCE_PATH  = 2'd1,
    SOURCE_HELD  = 2'd2,
    SOURCE_SLASH = 2'd3
  } row_source_t;

  // One row write. Bytes at or above 32 - split take the upper source, the
  // rest the lower one. Halves bit 0 is key store 0 (row bytes 0 to 15). A
  // merge reads back the half that holds byte 32 - split first and keeps its
  // old bytes above that byte (merge_upper) or below it.
  typedef struct packed {
    logic [1:0]  row;
    row_source_t upper_source;
    row_source_t lower_source;
    logic [1:0]  halves;
    logic        merge;
    logic        merge_upper;
  } row_write_t;

endpackage
