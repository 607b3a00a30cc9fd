# ==============================================================================
# post_pdn.tcl: every supply net reaches the grid
# ==============================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net
}
