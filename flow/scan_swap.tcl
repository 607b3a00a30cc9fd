# ==============================================================================
# scan_swap.tcl: plain flip-flops to scan flip-flops
# ==============================================================================

# Every DFFHQNx1 becomes an SDFHx1 of the same flavour, except the reset
# synchronizer stages. SE goes to scan_en and SI to logic 0 until the chains
# are stitched. SDFHx1 has QN only, as DFFHQNx1 does, so D and QN keep their nets.

set block [ord::get_db_block]
set db    [ord::get_db]

# ==============================================================================
# Reset synchronizers
# ==============================================================================

# Flip-flops whose D a net reaches through buffers and inverters only
proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set cell   [lindex [get_lib_cells -quiet [$master getName]] 0]
    if {[$iterm getMTerm] eq [$master findMTerm D] && [string match DFF* [$master getName]]} {
      lappend found $inst
    } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_behind [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Each reset port feeds exactly one first stage, and that stage exactly one
# second stage. RESET_PORTS comes from design.json by way of the Makefile.
set synchronizers {}
foreach port $::env(RESET_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_swap: reset port $port is missing or unconnected"
  }
  set first [registers_behind [$bterm getNet]]
  if {[llength $first] != 1} {
    error "scan_swap: $port reaches [llength $first] flip-flops, not one synchronizer stage"
  }
  set second [registers_behind [[[lindex $first 0] findITerm QN] getNet]]
  if {[llength $second] != 1} {
    error "scan_swap: the first stage behind $port feeds [llength $second] flip-flops, not one"
  }
  lappend synchronizers {*}$first {*}$second
}

# ==============================================================================
# Swap
# ==============================================================================

set scan_enable [[$block findBTerm scan_en] getNet]

# Logic 0 for every SI, one tie cell for each pin after repair_tie_fanout
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_net  [odb::dbNet_create $block scan_tie_low]
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_low]
[$tie_inst findITerm $tie_pin] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![string match DFFHQNx1_* $plain] || $inst in $synchronizers} {
    continue
  }
  set name      [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster [string map {DFFHQNx1 SDFHx1} $plain]] $name.scan]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net

  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

puts "scan_swap: $swapped flip-flops swapped, [llength $synchronizers] synchronizer stages kept"

set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_library/$tie_cell/$tie_pin
