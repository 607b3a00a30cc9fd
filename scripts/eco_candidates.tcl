# ==============================================================================
# eco_candidates.tcl: slew and hold repairs left for the ECO
# ==============================================================================

# Run as: ODB=... [SPEF=...] OUT=... openroad -exit scripts/eco_candidates.tcl
# Without SPEF the parasitics are estimated from global routing.

set slew_limit     90.0     ;# ps at SS, the ECO revision's max transition
set hold_limit     10.0     ;# ps of hold slack at FF
set total_limit    1000     ;# candidates, both kinds together
set instance_share 0.04     ;# of standard-cell instances, the ECO's allowance

set out $::env(OUT)
file mkdir $out

# ==============================================================================
# Sessions
# ==============================================================================

# Each corner and mode needs a session of its own, so without CORNER the
# script runs itself four times, two at a time, and then sums their lists.
if {![info exists ::env(CORNER)]} {
  foreach corner {slow fast} {
    set sessions {}
    foreach mode {func shift} {
      set ::env(CORNER)       $corner
      set ::env(SIGNOFF_MODE) $mode
      lappend sessions [open "|[info nameofexecutable] -no_splash -exit [info script] >& $out/${corner}_$mode.log" w]
    }
    foreach session $sessions {
      if {[catch {close $session}]} {
        error "eco_candidates: a $corner session failed, see $out"
      }
    }
  }
  unset ::env(CORNER)

  # Lists of each session
  array set values {data {} clock {} hold {}}
  array set names  {data,func {} data,shift {} clock,func {} clock,shift {} hold,func {} hold,shift {}}
  foreach corner {slow fast} {
    foreach mode {func shift} {
      set list [open $out/${corner}_$mode.txt]
      foreach line [split [string trim [read $list]] "\n"] {
        lassign $line kind name value
        if {$kind eq "cells"} {
          set cells $name
          continue
        }
        dict lappend values($kind) $name $value
        dict set names($kind,$mode) $name 1
      }
      close $list
    }
  }

  # Worst figure of each net and endpoint over both modes, worst first
  proc worst {table order} {
    set result {}
    dict for {name figures} $table {
      lappend result $name [lindex [lsort -real $order $figures] 0]
    }
    return [lsort -stride 2 -index 1 -real $order $result]
  }
  set data  [worst $values(data)  -decreasing]
  set clock [worst $values(clock) -decreasing]
  set hold  [worst $values(hold)  -increasing]

  # Endpoints under 5 ps at the base uncertainty fail at the ECO's 10 ps
  set failing 0
  foreach {name slack} $hold {
    if {$slack < 5.0} {
      incr failing
    }
  }

  # Report
  set total     [expr {[dict size $data] + [dict size $hold]}]
  set allowance [expr {int($instance_share * $cells)}]
  puts "FIGURE eco_slew_nets_func [dict size $names(data,func)]"
  puts "FIGURE eco_slew_nets_shift [dict size $names(data,shift)]"
  puts "FIGURE eco_slew_nets [dict size $data]"
  puts "FIGURE eco_clock_slew_nets [dict size $clock]"
  puts "FIGURE eco_hold_endpoints_func [dict size $names(hold,func)]"
  puts "FIGURE eco_hold_endpoints_shift [dict size $names(hold,shift)]"
  puts "FIGURE eco_hold_endpoints [dict size $hold]"
  puts "FIGURE eco_hold_endpoints_under_5ps $failing"
  puts "FIGURE eco_candidates $total"
  puts "FIGURE standard_cells $cells"
  puts "FIGURE eco_allowance $allowance"

  foreach {title list} [list "data nets over $slew_limit ps at SS"      $data \
                             "clock nets over $slew_limit ps at SS"     $clock \
                             "hold endpoints under $hold_limit ps at FF" $hold] {
    puts "worst $title:"
    foreach {name value} [lrange $list 0 19] {
      puts [format "  %8.1f  %s" $value $name]
    }
  }

  set passed [expr {$total < $total_limit}]
  set fits   [expr {$total <= $allowance}]
  puts "[expr {$passed ? "PASS" : "FAIL"}] eco_candidates: $total nets and endpoints, under $total_limit required"
  puts "[expr {$fits ? "PASS" : "FAIL"}] eco_allowance: $total nets and endpoints, at most $allowance\
        ([expr {100 * $instance_share}]% of $cells standard cells) allowed"
  exit [expr {$passed && $fits ? 0 : 1}]
}

# ==============================================================================
# Libraries
# ==============================================================================

set corner $::env(CORNER)
set mode   $::env(SIGNOFF_MODE)
set suffix [dict get {slow SS fast FF} $corner]

# The clock gate's falling arc carries a condition that is true whenever the
# gate is held open, and OpenSTA then drops the gate's rising arc. A copy
# without that condition keeps the registers behind open gates timed in shift.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${family}_${flavour}_${suffix}_nldm_$date.lib.gz
  }
  set source [open $library_dir/asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_220123.lib]
  set text   [read $source]
  close $source
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set mended $out/${corner}_${mode}_SEQ_$flavour.lib
  set copy   [open $mended w]
  puts -nonewline $copy $text
  close $copy
  read_liberty $mended
  file delete $mended
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_256x32} {
  read_liberty $library_dir/$macro.lib
}

# ==============================================================================
# Design
# ==============================================================================

read_db $::env(ODB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc flow/ucm_slice.sdc

# A register that sees no rising clock edge has no hold check to count
set registers [all_registers -edge_triggered -clock_pins]
set unclocked 0
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr unclocked
  }
}
if {$unclocked} {
  error "eco_candidates: $unclocked of [llength $registers] registers see no rising clock edge in $mode"
}

set list [open $out/${corner}_$mode.txt w]

# ==============================================================================
# Slew at SS
# ==============================================================================

if {$corner eq "slow"} {
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit && [$pin net] ne "NULL"} {
      set kind [expr {[llength [get_property $pin clocks]] ? "clock" : "data"}]
      puts $list [list $kind [get_full_name [$pin net]] $slew]
    }
  }

  # An output port's net carries the port's name, and its far end can be
  # slower than any pin on it
  foreach port [all_outputs] {
    set slew [get_property $port slew_max]
    if {$slew > $slew_limit} {
      puts $list [list data [get_full_name $port] $slew]
    }
  }

  # Standard cells, without taps, fillers, decaps and end caps
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
      incr cells
    }
  }
  puts $list [list cells $cells]
}

# ==============================================================================
# Hold at FF
# ==============================================================================

if {$corner eq "fast"} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $hold_limit]
  foreach end $ends {
    puts $list [list hold [get_full_name [$end pin]] [expr {1e12 * [$end slack]}]]
  }
}

close $list
