# ==============================================================================
# closure_route.tcl: detailed routing of the closure stage's touched nets
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set start_time  [clock seconds]

read_db $results_dir/6_0_closure_placed.odb
set block [ord::get_db_block]

# Every instance pin's preferred access points are cleared, and the router
# chooses them again. Left as the flow's router wrote them, some refer to
# access points that the router replaces, and writing its result crashed
# (signal 11 in odb::dbITerm::setAccessPoint, run closure2); pin_access
# alone on the placed database crashed the same way, and ran through with
# the points cleared.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}

# The flow's signal and clock layers, as for global routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set route_args [list -output_drc $reports_dir/closure_route_drc.rpt -output_maze $results_dir/closure_maze.log \
                  -droute_end_iter 64 -verbose 1]
set route_log $::env(LOG_DIR)/closure_route.log

# A round that changed nothing leaves no net to route, and the router stops
# on a block without guides (DRT-0626, run clean3's last ECO round)
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set guided 1
    break
  }
}

file delete -force $reports_dir/closure_route_drc.rpt $results_dir/closure_route_none.txt
if {!$guided} {
  puts "closure: no net to route, the placed database is the routed one"
  close [open $results_dir/closure_route_none.txt w]
} elseif {[file exists $results_dir/closure_held.txt]} {
  # Held wires (closure.tcl): only the touched nets are regular and unrouted
  tee -file $route_log [list detailed_route {*}$route_args]
} else {
  # Detailed routing of a routed block can stop with DRT-1231 on a pin
  # beside a new cell whose own net was not touched. Those nets lose their
  # wires too and the routing runs once more.
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set failed [catch {tee -file $route_log [list detailed_route {*}$route_args]} message]
    if {!$failed} {
      break
    }
    set source [open $route_log]
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} [read $source]]
    close $source
    if {$attempt == 2 || ![llength $blocked]} {
      error "closure: detailed routing failed: $message"
    }
    foreach {line pin_name} $blocked {
      set iterm [$block findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        puts "closure: $pin_name had no access point, its net is routed again"
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
  }
}

write_db $results_dir/6_0_closure_routed.odb
puts [format "closure: routing session %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]
