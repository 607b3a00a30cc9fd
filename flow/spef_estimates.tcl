# ==============================================================================
# spef_estimates.tcl: placement estimates of wireless nets added to a SPEF
# ==============================================================================

# The extraction writes a net only if it has a wire, and the timer reads a
# SPEF as the whole of a corner's parasitics: a net that the file lacks is
# timed with no wire at all, whatever estimate it had before, and a second
# SPEF read for the same corner replaces the first. So the clock nets that
# a closure session edits, whose wires it destroys, were timed with pin
# loads only (run clean4's first round: a split net of 22.3 fF of routed
# wire read 0.0 fF, and the split's leaf came 72 ps later routed than the
# session had timed it). spef_add_estimates writes a copy of the extracted
# SPEF with the placement estimates of the named nets appended, in the
# extracted file's units, so that one SPEF holds every net.
#
# Plain Tcl, so that tests/spef_estimates_test.sh runs it without a design.

# Units of a SPEF header: seconds, farads and ohms per unit, and the three
# delimiters, as a dict
proc spef_header {path} {
  set scales {S 1.0 MS 1e-3 US 1e-6 NS 1e-9 PS 1e-12 FS 1e-15
              F 1.0 MF 1e-3 UF 1e-6 NF 1e-9 PF 1e-12 FF 1e-15
              OHM 1.0 KOHM 1e3 MOHM 1e6}
  set header [dict create]
  set source [open $path]
  while {[gets $source line] >= 0} {
    if {[regexp {^\*(T_UNIT|C_UNIT|R_UNIT)\s+(\S+)\s+(\S+)\s*$} $line -> key value unit]} {
      set unit [string toupper $unit]
      if {![dict exists $scales $unit] || ![string is double -strict $value]} {
        close $source
        error "spef: $path: unit line not understood: $line"
      }
      dict set header $key [expr {$value * [dict get $scales $unit]}]
    } elseif {[regexp {^\*(DIVIDER|DELIMITER|BUS_DELIMITER)\s+(.*?)\s*$} $line -> key value]} {
      dict set header $key $value
    } elseif {[regexp {^\*(NAME_MAP|PORTS|D_NET|POWER_NETS|GROUND_NETS)} $line]} {
      break
    }
  }
  close $source
  foreach key {T_UNIT C_UNIT R_UNIT DIVIDER DELIMITER BUS_DELIMITER} {
    if {![dict exists $header $key]} {
      error "spef: $path: header has no *$key line"
    }
  }
  return $header
}

# Names of the nets that a SPEF holds, its name map resolved
proc spef_net_names {path} {
  set map [dict create]
  set names [dict create]
  set source [open $path]
  set in_map 0
  while {[gets $source line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
      continue
    }
    if {$in_map && [regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
      dict set map $index $name
      continue
    }
    if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      set in_map 0
      if {[regexp {^\*(\d+)$} $name -> index]} {
        if {![dict exists $map $index]} {
          close $source
          error "spef: $path: net *$index is not in the name map"
        }
        set name [dict get $map $index]
      }
      dict set names $name 1
    } elseif {$in_map && [string match {\**} $line]} {
      set in_map 0
    }
  }
  close $source
  return $names
}

# Writes merged: the extracted SPEF, then the estimate's nets named in
# names (a list), none of which the extracted SPEF may hold. The estimate
# must write names in full (no name map), as the placement estimate does.
# Returns the number of nets appended.
proc spef_add_estimates {extracted estimate names merged} {
  set ext [spef_header $extracted]
  set est [spef_header $estimate]
  foreach key {DIVIDER DELIMITER BUS_DELIMITER} {
    if {[dict get $ext $key] ne [dict get $est $key]} {
      error "spef: *$key differs: [dict get $ext $key] in $extracted, [dict get $est $key] in $estimate"
    }
  }
  set cap_scale [expr {[dict get $est C_UNIT] / [dict get $ext C_UNIT]}]
  set res_scale [expr {[dict get $est R_UNIT] / [dict get $ext R_UNIT]}]

  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set held [spef_net_names $extracted]
  foreach name $names {
    if {[dict exists $held $name]} {
      error "spef: $name has a wire in $extracted and cannot take an estimate"
    }
  }

  file copy -force $extracted $merged
  set out [open $merged a]
  set source [open $estimate]
  set found [dict create]
  set copying 0
  set section ""
  set number 0
  while {[gets $source line] >= 0} {
    incr number
    if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)\s*$} $line -> name total]} {
      if {$copying} {
        break
      }
      if {[regexp {^\*\d+$} $name]} {
        close $source
        close $out
        error "spef: $estimate: line $number: a name map is not supported in the estimate"
      }
      if {[dict exists $wanted $name]} {
        if {![string is double -strict $total]} {
          break
        }
        puts $out ""
        puts $out "*D_NET $name [format %.6g [expr {$total * $cap_scale}]]"
        set copying 1
        set section ""
        dict set found $name 1
      }
      continue
    }
    if {!$copying} {
      continue
    }
    if {[regexp {^\*(CONN|CAP|RES|INDUC)\s*$} $line -> section]} {
      puts $out $line
      continue
    }
    if {[regexp {^\*END\s*$} $line]} {
      puts $out $line
      set copying 0
      continue
    }
    if {$section in {CAP RES}} {
      set fields [regexp -all -inline {\S+} $line]
      set value [lindex $fields end]
      if {[llength $fields] < 3 || ![string is double -strict $value]} {
        break
      }
      set scale [expr {$section eq "CAP" ? $cap_scale : $res_scale}]
      puts $out "[join [lrange $fields 0 end-1]] [format %.6g [expr {$value * $scale}]]"
      continue
    }
    if {$section eq "CONN" && [regexp {^\*[IP]\s} $line]} {
      puts $out $line
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
    break
  }
  close $source
  close $out
  if {$copying} {
    error "spef: $estimate: line $number: net [lindex [dict keys $found] end] not understood or cut short: $line"
  }
  set missing [lmap name $names {expr {[dict exists $found $name] ? [continue] : $name}}]
  if {[llength $missing]} {
    error "spef: $estimate lacks [llength $missing] of the nets to add, first [lindex $missing 0]"
  }
  return [dict size $found]
}
