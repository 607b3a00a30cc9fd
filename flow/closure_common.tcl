# ==============================================================================
# closure_common.tcl: settings and figures shared by the closure sessions
# ==============================================================================

# The closure stage runs in three sessions: repair and placement
# (closure.tcl), detailed routing of the touched nets (closure_route.tcl) and
# the routed result (closure_finish.tcl). The router runs in a session of
# its own, since in the repair session it crashed while writing its result
# (signal 11 in odb::dbITerm::setAccessPoint, run closure2).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)

# Standard cells as in the README's count: taps, fill, decaps and end caps
# left out
proc is_standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]}]
}

# ==============================================================================
# Extraction
# ==============================================================================

# The sign-off also sets via resistances on the technology before it
# extracts. Without -lef_res the extraction takes its resistances from the
# rules file, and full1's SPEF came out the same byte for byte without them,
# so they are not set here.

source [file dirname [info script]]/spef_estimates.tcl

# Signal nets of two or more pins without a wire: the clock nets that a
# session has edited, before they are routed again
proc wireless_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names [$net getName]
    }
  }
  return $names
}

# One extraction serves the slow and the fast corner, as in the sign-off.
# The nets without a wire take their placement estimates into each
# corner's copy of the SPEF (spef_estimates.tcl), since a net that the
# file lacks would be timed with no wire.
proc extract_corners {spef} {
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set wireless [wireless_nets]
  if {![llength $wireless]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    return
  }
  set root [file rootname $spef]
  estimate_parasitics -placement -spef_file ${root}_estimate.spef
  foreach corner {slow fast} {
    set added [spef_add_estimates $spef ${root}_estimate_${corner}.spef $wireless ${root}_${corner}.spef]
    read_spef -corner $corner ${root}_${corner}.spef
  }
  puts "closure: [llength $wireless] nets without wires timed from their placement estimates ($added added to the SPEF)"
}


# ==============================================================================
# Figures
# ==============================================================================

# Timing at the slow corner for setup and slew and at the fast corner for
# hold. ECO candidates are data nets over 90 ps and hold endpoints under 5 ps,
# which fail at the ECO revision's uncertainty. Review R9's own count takes
# the endpoints under 10 ps, so that count is printed beside it.
proc report_figures {stage} {
  set setup_wns [sta::worst_slack -corner slow -max]
  set setup_tns [sta::total_negative_slack -corner slow -max]
  set hold_slow [sta::worst_slack -corner slow -min]
  set hold_fast [sta::worst_slack -corner fast -min]
  set setup_misses [sta::endpoint_violation_count max]
  set hold_misses  [sta::endpoint_violation_count min]
  set slew_misses  [sta::max_slew_violation_count]

  set slow_nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin slew_max] > 90.0 && ![llength [get_property $pin clocks]]} {
      set net [$pin net]
      if {$net ne "NULL"} {
        dict set slow_nets [get_full_name $net] 1
      }
    }
  }
  foreach port [all_outputs] {
    if {[get_property $port slew_max] > 90.0} {
      dict set slow_nets [get_full_name $port] 1
    }
  }

  set hold_under_5  0
  set hold_under_10 0
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 10.0] {
    incr hold_under_10
    if {[$end slack] < 5e-12} {
      incr hold_under_5
    }
  }

  puts [format "closure: %-6s setup WNS %7.1f ps, TNS %9.1f ps, %d endpoints at SS" \
          $stage $setup_wns $setup_tns $setup_misses]
  puts [format "closure: %-6s hold WNS %7.1f ps at SS, %7.1f ps at FF, %d endpoints" \
          $stage $hold_slow $hold_fast $hold_misses]
  puts [format "closure: %-6s %d slew misses, %d data nets over 90 ps at SS" \
          $stage $slew_misses [dict size $slow_nets]]
  puts [format "closure: %-6s hold endpoints at FF, %d under 5 ps, %d under 10 ps" \
          $stage $hold_under_5 $hold_under_10]
  puts [format "closure: %-6s ECO candidates %d (data nets over 90 ps and hold under 5 ps)" \
          $stage [expr {[dict size $slow_nets] + $hold_under_5}]]
  report_check_types -max_slew -violators > $::env(REPORTS_DIR)/closure_${stage}_slew.rpt
}

