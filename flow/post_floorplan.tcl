# ==============================================================================
# post_floorplan.tcl: scan swap and the reserved M7 bands
# ==============================================================================

source [file join [file dirname [info script]] scan_swap.tcl]

# ==============================================================================
# M7 bands
# ==============================================================================

# The chip routes its feedthrough buses on M7 in four vertical bands, each a
# twelfth of the core width, centred at 1/8, 3/8, 5/8 and 7/8 of it. Routing
# obstructions keep every slice wire, via and strap out of them.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set m7    [[ord::get_db_tech] findLayer M7]

foreach eighth {1 3 5 7} {
  set centre [expr {[$core xMin] + [$core dx] * $eighth / 8.0}]
  set left   [expr {int(floor($centre - [$core dx] / 24.0))}]
  set right  [expr {int(ceil($centre + [$core dx] / 24.0))}]
  odb::dbObstruction_create $block $m7 $left [$die yMin] $right [$die yMax]
}
