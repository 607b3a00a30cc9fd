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
# Routing checks
# ==============================================================================

set source [open $reports_dir/closure_route_drc.rpt]
set violations [regexp -all {violation type} [read $source]]
close $source
puts "closure: $violations violations after detailed routing"
if {$violations} {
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

estimate_parasitics -placement
extract_corners $results_dir/closure.spef
set ::clock_tree_built 1
read_sdc $::env(CLOSURE_SDC)
report_figures after
report_checks -path_delay max -scenes slow -fields {slew cap} -digits 1 > $reports_dir/closure_after_setup.rpt
report_checks -path_delay min -scenes fast -fields {slew cap} -digits 1 > $reports_dir/closure_after_hold.rpt

write_db  $results_dir/6_1_fill.odb
write_sdc -no_timestamp $results_dir/6_1_fill.sdc
file copy -force $results_dir/6_1_fill.sdc $results_dir/6_final.sdc

puts [format "closure: result session %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]
puts "closure: stage time, see the three sessions' lines"
