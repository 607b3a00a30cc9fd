# ==============================================================================
# clock_splits.tcl: where the base revision's clock splits take their loads
# and put their buffers
# ==============================================================================

# Plain Tcl on points and boxes in database units, so that
# tests/clock_splits_test.sh runs it without a design. flow/closure.tcl
# reads the design's loads, drivers and macros and calls these.

# The slow loads (name x y) that a split may take: a load within the split
# distance of its driver is slow only through the net's other loads, which
# the splits of the far loads take away, and stays on the net
proc split_far_loads {loads dx dy distance} {
  set far {}
  foreach load $loads {
    if {hypot([lindex $load 1] - $dx, [lindex $load 2] - $dy) >= $distance} {
      lappend far $load
    }
  }
  return $far
}

# Whether (x, y) lies inside one of the boxes {x0 y0 x1 y1}
proc split_over_box {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The split buffer's place on the way from the driver (dx, dy) to its
# group's centre (cx, cy): halfway, or, where that lies over a macro box,
# the first point beyond the box's edge towards the group, in steps of
# step. The legalizer would take a cell over a macro to whichever side is
# nearer, and a buffer left on the driver's side drives the same wire over
# or around the macro as the driver did.
proc split_point {dx dy cx cy boxes step} {
  set length [expr {hypot($cx - $dx, $cy - $dy)}]
  set t 0.5
  while {$t < 1.0} {
    set x [expr {$dx + $t * ($cx - $dx)}]
    set y [expr {$dy + $t * ($cy - $dy)}]
    if {![split_over_box $x $y $boxes]} {
      return [list $x $y]
    }
    set t [expr {$t + $step / max($length, $step)}]
  }
  return [list $cx $cy]
}
