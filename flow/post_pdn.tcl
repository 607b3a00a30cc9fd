# ==============================================================================
# post_pdn.tcl: every supply net reaches the grid
# ==============================================================================

# check_power_grid stops the stage (PSM-0069) on a macro, tap or strap that
# the grid does not reach. The cells are not placed yet, and -floorplanning
# leaves them out, which takes the check from minutes to seconds.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
