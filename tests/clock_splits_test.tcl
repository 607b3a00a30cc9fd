# ==============================================================================
# clock_splits_test.tcl: flow/clock_splits.tcl on a clock gate's net whose
# leaf buffers lie on both sides of an SRAM
# ==============================================================================
# Run by tests/clock_splits_test.sh. With CLOCK_SPLITS_MUTANT set to 1 the
# procedures are replaced by the rules that they replaced (every slow load
# split, the buffer halfway whatever lies there), and the test must fail.

source [file dirname [info script]]/../flow/clock_splits.tcl
if {[info exists ::env(CLOCK_SPLITS_MUTANT)] && $::env(CLOCK_SPLITS_MUTANT)} {
  proc split_far_loads {loads dx dy distance} {
    return $loads
  }
  proc split_point {dx dy cx cy boxes step} {
    return [list [expr {($dx + $cx) / 2.0}] [expr {($dy + $cy) / 2.0}]]
  }
}

set failures 0
proc result {ok text} {
  if {$ok} {
    puts "ok   $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# Database units of 1 nm. The case is the clock gate of the slot table's
# record 19 and its six leaf buffers around walk bank 5 in run clean8's
# routed flow database (positions of the cells' centres): the gate stands in
# the channel west of the bank, two leaves east of it.
set dbu 1000
set driver {124794 70875}
set loads {
  {leaf_1 122337 58725} {leaf_2 117855 62505} {leaf_3 129087 92205}
  {leaf_4 164133 57375} {leaf_5 134757 92475} {leaf_6 163917 60885}
}
set halo 1500
set bank [list [expr {127300 - $halo}] [expr {3200 - $halo}] [expr {160500 + $halo}] [expr {87200 + $halo}]]

# Loads within 25 um of the gate stay on its net
set far [split_far_loads $loads {*}$driver [expr {25.0 * $dbu}]]
set names [lsort [lmap load $far {lindex $load 0}]]
result [expr {$names eq {leaf_4 leaf_6}}] "the far loads are leaf_4 and leaf_6 ($names)"

# The two far leaves' buffer goes beyond the bank's east edge, within one
# step of it, on the line from the gate to them
set cx [expr {(164133 + 163917) / 2.0}]
set cy [expr {(57375 + 60885) / 2.0}]
set step [expr {0.25 * $dbu}]
lassign [split_point {*}$driver $cx $cy [list $bank] $step] x y
result [expr {![split_over_box $x $y [list $bank]]}] [format "the buffer (%.0f, %.0f) is off the bank" $x $y]
result [expr {$x >= [lindex $bank 2] && $x <= [lindex $bank 2] + $step}] \
  [format "the buffer stands at the bank's east edge %d, within %.0f (x %.0f)" [lindex $bank 2] $step $x]
set t [expr {($x - [lindex $driver 0]) / ($cx - [lindex $driver 0])}]
set line_y [expr {[lindex $driver 1] + $t * ($cy - [lindex $driver 1])}]
result [expr {abs($y - $line_y) < 1.0}] [format "the buffer lies on the line to its group (y %.1f against %.1f)" $y $line_y]

# With no macro in the way the buffer goes halfway
lassign [split_point 0 0 40000 20000 {} $step] x y
result [expr {$x == 20000 && $y == 10000}] [format "halfway with no macro (%.0f, %.0f)" $x $y]

# A macro between the driver and the halfway point leaves the halfway point
lassign [split_point 0 0 40000 0 [list {5000 -5000 15000 5000}] $step] x y
result [expr {$x == 20000 && $y == 0}] [format "halfway beyond a macro nearer the driver (%.0f, %.0f)" $x $y]

# A group whose centre is itself inside a box keeps the centre
lassign [split_point 0 0 40000 0 [list {15000 -5000 45000 5000}] $step] x y
result [expr {$x == 40000 && $y == 0}] [format "the group's centre where the way ends over a macro (%.0f, %.0f)" $x $y]

# Edges and boxes
result [expr {![split_over_box 15000 0 [list {15000 -5000 45000 5000}]]}] "a point on a box's edge is off it"
result [expr {[split_over_box 15001 0 [list {0 0 1 1} {15000 -5000 45000 5000}]]}] "a point inside the second box is over it"

if {$failures} {
  puts "clock splits test: $failures failed"
  exit 1
}
puts "clock splits test: passed"
