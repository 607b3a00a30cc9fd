// =============================================================================
// ucm_pkg.sv: sizes and field widths of the matcher slice
// =============================================================================

package ucm_pkg;

  // Sizing
  parameter int WALK_PIPES     = 6;
  parameter int GROUP_CONTEXTS = 8;
  parameter int CONTEXTS       = WALK_PIPES * GROUP_CONTEXTS;
  parameter int BANKS          = 8;
  parameter int KEY_SLOTS      = 64;
  parameter int KEY_BYTES      = 128;

  // Widths
  parameter int CONTEXT_BITS   = $clog2(CONTEXTS);
  parameter int PIPE_BITS      = $clog2(WALK_PIPES);
  parameter int BANK_BITS      = 3;
  parameter int ROW_BITS       = 8;
  parameter int NODE_BITS      = 13;
  parameter int SLOT_BITS      = 6;
  parameter int FLOW_BITS      = 16;
  parameter int POINTER_BITS   = 20;
  parameter int RESULT_BITS    = 8;
  parameter int DEPTH_BITS     = 8;

  // Key store
  parameter int REFILL_LATENCY = 3;

  // Update unit
  parameter int COMMAND_TIMEOUT = 16;

endpackage
