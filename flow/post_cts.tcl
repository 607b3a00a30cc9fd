# ==============================================================================
# post_cts.tcl: branch balance, SRAM clocks, scan order, repair
# ==============================================================================

set block [ord::get_db_block]

# ==============================================================================
# SRAM clock pins
# ==============================================================================

# Arrivals below are late rising arrivals at the slow corner, in ps, with
# propagated clocks. The arrival procedures come from the sign-off command's
# SDC file, which the slice SDC also sources.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival at the flip-flops of each clock, from one pass over every
# register, since each pass takes about a minute
proc flop_means {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times [lmap {pin corners} $pins {dict get $corners slow}]
    dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
  }
  return $means
}

proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set found  [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $found clk slow] * 1e12}]
}

set dbu               [$block getDbUnitsPerMicron]
set ::clock_buffers   0
set ::buffer_delay_ps 30

# A clock buffer at (x, y) driving a new net from the given one
proc clock_buffer {input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  incr ::clock_buffers
  set inst [odb::dbInst_create $block $master slice_clkbuf_$::clock_buffers]
  set net  [odb::dbNet_create $block slice_clknet_$::clock_buffers]
  $net setSigType CLOCK
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# ==============================================================================
# Branch balance
# ==============================================================================

# The tree builder balances its trunk to the clock gates and group buffers,
# not to what hangs below them, and a gate whose leaves lie far apart comes
# late. A branch whose flip-flops come early gets BUFx4 delay buffers ahead of
# its gate or group buffer, about 28 ps each, until its mean arrival is within
# half a buffer of the 99th percentile of its clock's branch means. The
# target is fixed in the first of two rounds, since a padded branch can
# overshoot and would raise the percentile in the second. The clk branches
# left above it are the result unit's, at the east end.
set ::pad_delay_ps   28.0
set ::pad_percentile 0.99
set ::pad_buffers    0

# Late arrivals (ps) of the flip-flops below a net, through leaf buffers and
# the buffers that the tree builder's wire repair put on long leaf nets
proc flop_arrivals {net} {
  set times {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm Y] ne "NULL"} {
      lappend times {*}[flop_arrivals [[$inst findITerm Y] getNet]]
    } else {
      lappend times [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  return $times
}

proc branch_mean {inst} {
  set output [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
  set times  [flop_arrivals [[$inst findITerm $output] getNet]]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc pad_branch {inst count} {
  set block [ord::get_db_block]
  set input [$inst findITerm [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL" ? "CLK" : "A"}]]
  set net   [$input getNet]
  set box   [$inst getBBox]
  for {set pad 0} {$pad < $count} {incr pad} {
    incr ::pad_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] slice_padbuf_$::pad_buffers]
    set next   [odb::dbNet_create $block slice_padnet_$::pad_buffers]
    $next setSigType CLOCK
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    set net $next
  }
  $input disconnect
  $input connect $net
}

# Branches of each clock, balanced among themselves. The lite_clk root is
# padded to the core tree below. The reset synchronizers' groups are left
# as they come: their second stages launch the resets, which reach the
# enables of the clock gates, and a gate's enable is captured at the gate,
# at the top of its branch. Padded to the percentile, the core reset
# synchronizer came 32.9 ps later through one pad buffer, and its paths to
# three walk and skid gates kept 3.2 to 21.8 ps of setup at SS in run
# clean4's routed database; each closure round that clocked it later again
# made them its worst paths (runs clean4 and its trial with the edited
# clock nets estimated: -69.4 and -51.0 ps). Its stages are on one leaf,
# and its outgoing paths run through the reset's buffers, so the earlier
# launch should not cost hold (reasoned, not yet measured).
set branches {clk {} lite_clk {}}
foreach inst [$block getInsts] {
  set gate [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
  if {!$gate && ![string match *_group_* [$inst getName]]} {
    continue
  }
  if {[string match *_synchronizer_group_* [$inst getName]]} {
    continue
  }
  set input  [get_pins [$inst getName]/[expr {$gate ? "CLK" : "A"}]]
  set clocks [lmap clock [get_property $input clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || ![dict exists $branches $clocks]} {
    error "post_cts: [$inst getName] is clocked by '$clocks', not clk or lite_clk alone"
  }
  dict lappend branches $clocks $inst
}

set targets {}
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set padded 0
  dict for {clock insts} $branches {
    set means  [lmap inst $insts {branch_mean $inst}]
    set sorted [lsort -real $means]
    if {$round == 0} {
      dict set targets $clock \
        [lindex $sorted [expr {min([llength $sorted] - 1, int($::pad_percentile * [llength $sorted]))}]]
    }
    set target [dict get $targets $clock]
    set count  0
    foreach inst $insts mean $means {
      set pads [expr {int(($target - $mean) / $::pad_delay_ps + 0.5)}]
      if {$pads > 0} {
        pad_branch $inst $pads
        incr count
      }
    }
    puts [format "post_cts: %s branch means %.1f to %.1f ps, target %.1f ps, %d branches padded" \
            $clock [lindex $sorted 0] [lindex $sorted end] $target $count]
    incr padded $count
  }
  if {!$padded} {
    break
  }
}
puts "post_cts: $::pad_buffers delay buffers ahead of\
      [llength [concat {*}[dict values $branches]]] gates and group buffers"
global_connect

# ==============================================================================
# SRAM clock branches
# ==============================================================================

# The tree builder would have given the SRAMs a macro tree of their own and
# delayed the register tree to match. Instead each group of SRAM clock pins
# within 30 um of each other gets its own branch from the clk port: a buffer
# every 60 um on the way, then buffers beside the pins until the arrival
# reaches the flip-flops' mean.
set target [dict get [flop_means] clk]
set groups {}
foreach name $::sram_clock_pins {
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_x group_y members
    if {abs($group_x - $x) + abs($group_y - $y) < 30 * $dbu} {
      lset groups $index [list $group_x $group_y [concat $members [list $name]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $x $y [list $name]]
  }
}

set port     [$block findBTerm clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set root_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y   [expr {[$port_box yMax] + 2 * $dbu}]
set root_net [clock_buffer $port_net $root_x $root_y]

set branches {}
foreach group $groups {
  lassign $group x y members
  set steps [expr {max(1, int(ceil((abs($x - $root_x) + abs($y - $root_y)) / (60.0 * $dbu))))}]
  set net   $root_net
  for {set step 1} {$step <= $steps} {incr step} {
    set net [clock_buffer $net [expr {$root_x + ($x - $root_x) * $step / $steps}] \
                               [expr {$root_y + ($y - $root_y) * $step / $steps}]]
  }
  foreach name $members {
    [[$block findInst $name] findITerm clk] connect $net
  }
  lappend branches [list $net $x $y $members $steps 0 0.0]
}

# ==============================================================================
# Padding of the SRAM branches and the lite_clk root
# ==============================================================================

# The lite_clk tree is shorter than the core tree, and crossing paths would
# see the difference as skew. Buffers at its root bring its mean arrival to
# within 10 ps of the core tree's. Padding runs in rounds over every branch
# and the lite_clk root, since each parasitic estimate covers the whole design.
set lite_port  [$block findBTerm lite_clk]
set lite_net   [$lite_port getNet]
set lite_box   [$lite_port getBBox]
set lite_added 0

for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set padded {}
  foreach branch $branches {
    lassign $branch net x y members steps pads
    set arrival [pin_arrival [lindex $members 0]/clk]
    if {$arrival < $target - 10 && $pads < 30} {
      set count [expr {max(1, int(($target - $arrival) / $::buffer_delay_ps))}]
      for {set pad 0} {$pad < $count} {incr pad} {
        set net [clock_buffer $net $x $y]
        incr pads
      }
      foreach name $members {
        set iterm [[$block findInst $name] findITerm clk]
        $iterm disconnect
        $iterm connect $net
      }
      lappend padded $members
    }
    lappend padded_branches [list $net $x $y $members $steps $pads $arrival]
  }
  set branches $padded_branches
  unset padded_branches

  set means     [flop_means]
  set core_mean [dict get $means clk]
  set lite_mean [dict get $means lite_clk]
  if {$lite_mean < $core_mean - 10 && $lite_added < 30} {
    set loads {}
    foreach iterm [$lite_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set count [expr {max(1, int(($core_mean - $lite_mean) / $::buffer_delay_ps))}]
    for {set pad 0} {$pad < $count} {incr pad} {
      set lite_net [clock_buffer $lite_net [$lite_box xMin] [expr {[$lite_box yMax] + 2 * $dbu}]]
      incr lite_added
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $lite_net
    }
    lappend padded lite_clk
  }
  if {![llength $padded]} {
    break
  }
}

foreach branch $branches {
  lassign $branch net x y members steps pads arrival
  puts [format "post_cts: %s on a branch of %d and %d buffers, clock at %.1f ps, flip-flop mean %.1f ps" \
          [join $members ", "] $steps $pads $arrival $core_mean]
}
puts [format "post_cts: %d buffers ahead of the lite_clk tree, mean %.1f ps against clk %.1f ps" \
        $lite_added $lite_mean $core_mean]
global_connect

# ==============================================================================
# Port budgets and repair
# ==============================================================================

# The SDC's port budgets count from the mean clock arrival at the registers,
# which exists only once the tree is built. The flow's own repair after the
# tree is skipped, and runs here on the budgets read again.
read_sdc $::env(SLICE_SDC_FILE)
estimate_parasitics -placement

# ==============================================================================
# Scan chains by clock leaf
# ==============================================================================

# The chains from detailed placement ignore the tree. Stitched again leaf by
# leaf, ahead of hold repair, their hops cross fewer leaves.
set ::scan_order clock
source [file join [file dirname [info script]] scan_stitch.tcl]
estimate_parasitics -placement

# ==============================================================================
# Repair
# ==============================================================================

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew

# Hold buffers are named hold<N> by the repair
set hold_count 0
set hold_area  0.0
foreach inst [$block getInsts] {
  if {[regexp {hold\d+$} [$inst getName]]} {
    incr hold_count
    set master    [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
puts [format "post_cts: %d hold buffers, %.1f um2" $hold_count $hold_area]
