# ==============================================================================
# closure_finish.tcl: the closure stage's routed result
# ==============================================================================

source [file dirname [info script]]/closure_common.tcl

set start_time [clock seconds]

read_db $results_dir/6_0_closure_routed.odb
set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/setRC.tcl

# ==============================================================================
# Held wires
# ==============================================================================

# Each held net gets its own wires back and loses the special copies that
# the router read as fixed shapes (closure.tcl)
if {[file exists $results_dir/closure_held.txt]} {
  set listing [open $results_dir/closure_held.txt]
  set held 0
  set lost 0
  while {[gets $listing line] >= 0} {
    lassign $line name id
    set net  [$block findNet $name]
    set wire [odb::dbWire_getWire $block $id]
    if {$net eq "NULL" || $wire eq "NULL" || [$wire getNet] ne "NULL"} {
      error "closure: held net $name or its wire $id is missing"
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      incr lost
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    incr held
  }
  close $listing
  if {$lost} {
    error "closure: the router wrote wires on $lost held nets"
  }
  puts "closure: $held held nets have their own wires again"
}

# ==============================================================================
# Wire ends for the GDS
# ==============================================================================

# The router sometimes ends a path with a short stub of extension 0 that
# turns back inside the previous segment's end extension. The database
# reads the two segments as drawn, but the GDS writer draws the path with
# the stub's extension at its end and loses up to 9 nm of the segment (run
# closure3: 11 such wire ends missing from the GDS in the sign-off's lvs
# check). Each such segment is drawn again as a path of its own with its
# full extension, which adds no new shape to the database.
set tech   [$block getTech]
set path   [odb::new_dbWirePath]
set pshape [odb::new_dbWirePathShape]
set redrawn {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set itr [odb::new_dbWirePathItr]
  odb::dbWirePathItr_begin $itr $wire
  while {[odb::dbWirePathItr_getNextPath $itr $path]} {
    set previous ""
    while {[odb::dbWirePathItr_getNextShape $itr $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      if {[$shape isVia]} {
        set previous ""
        continue
      }
      set box [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$previous ne "" && [lindex $previous 0] eq [lindex $box 0]} {
        lassign $previous layer px0 py0 px1 py1
        lassign $box layer x0 y0 x1 y1
        if {$x0 >= $px0 && $x1 <= $px1 && $y0 >= $py0 && $y1 <= $py1} {
          lappend redrawn [list $net $previous]
        }
      }
      set previous $box
    }
  }
  odb::delete_dbWirePathItr $itr
}
odb::delete_dbWirePath $path
odb::delete_dbWirePathShape $pshape

set encoder [odb::dbWireEncoder]
foreach item $redrawn {
  lassign $item net box
  lassign $box layer x0 y0 x1 y1
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer $layer] ROUTED
  if {$x1 - $x0 > $y1 - $y0} {
    set half [expr {($y1 - $y0) / 2}]
    set y [expr {$y0 + $half}]
    $encoder addPoint [expr {$x0 + $half}] $y $half
    $encoder addPoint [expr {$x1 - $half}] $y $half
  } elseif {$y1 - $y0 > $x1 - $x0} {
    set half [expr {($x1 - $x0) / 2}]
    set x [expr {$x0 + $half}]
    $encoder addPoint $x [expr {$y0 + $half}] $half
    $encoder addPoint $x [expr {$y1 - $half}] $half
  } else {
    error "closure: square wire segment on [$net getName] cannot be drawn again"
  }
  $encoder end
}
puts "closure: [llength $redrawn] wire segments drawn again for the GDS"

# ==============================================================================
# Routing checks
# ==============================================================================

# A round with nothing to route leaves no router report
if {[file exists $results_dir/closure_route_none.txt]} {
  puts "closure: no net was routed in this round"
  set violations 0
} else {
  set source [open $reports_dir/closure_route_drc.rpt]
  set violations [regexp -all {violation type} [read $source]]
  close $source
}
puts "closure: $violations violations after detailed routing"
# The stage's retry looks for this line at the start of a line, which an
# error's own message does not give ("Error: closure_finish.tcl, 134 ...";
# run clean5's first round stopped so instead of running once more)
if {$violations} {
  puts "closure: detailed routing left $violations violations"
  error "closure: detailed routing left $violations violations"
}
if {![design_is_routed]} {
  error "closure: nets are left unrouted"
}
if {[check_antennas -report_file $reports_dir/closure_antennas.log]} {
  error "closure: antenna violations after detailed routing, see closure_antennas.log"
}

# ==============================================================================
# Fill and results
# ==============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Written ahead of extraction, which drops the router's patches
write_db $results_dir/6_1_fill.odb

estimate_parasitics -placement
extract_corners $results_dir/closure.spef
set ::clock_tree_built 1
read_sdc $::env(CLOSURE_SDC)
report_figures after
report_checks -path_delay max -scenes slow -fields {slew cap} -digits 1 > $reports_dir/closure_after_setup.rpt
report_checks -path_delay min -scenes fast -fields {slew cap} -digits 1 > $reports_dir/closure_after_hold.rpt

write_sdc -no_timestamp $results_dir/6_1_fill.sdc
file copy -force $results_dir/6_1_fill.sdc $results_dir/6_final.sdc

puts [format "closure: result session %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]
puts "closure: stage time, see the three sessions' lines"
