# ==============================================================================
# post_global_place.tcl: every endpoint and port constrained
# ==============================================================================

# check_setup only prints its findings, so the stage fails on any line of them
set report [file join $::env(REPORTS_DIR) 3_3_check_setup.rpt]
check_setup -verbose > $report

set file     [open $report]
set findings [string trim [read $file]]
close $file

if {$findings ne ""} {
  puts $findings
  error "check_setup: constraints leave paths or ports unchecked, see $report"
}
