# ==============================================================================
# closure.tcl: slew, setup and hold repair on the routed slice
# ==============================================================================

source [file dirname [info script]]/closure_common.tcl
source [file dirname [info script]]/clock_splits.tcl

set start_time  [clock seconds]
set base_odb    $::env(CLOSURE_BASE)
set slew_margin $::env(CLOSURE_SLEW_MARGIN)
set hold_margin $::env(CLOSURE_HOLD_MARGIN)
set change_cap  $::env(CLOSURE_CHANGE_CAP)
set clock_splits_on $::env(CLOSURE_CLOCK_SPLITS)
set port_moves_on   $::env(CLOSURE_PORT_MOVES)
set setup_margin    $::env(CLOSURE_SETUP_MARGIN)
set hold_setup_margin $::env(CLOSURE_HOLD_SETUP_MARGIN)
set slew_guard  $::env(CLOSURE_SLEW_GUARD)
set slew_splits_on $::env(CLOSURE_SLEW_SPLITS)
set slew_split_buffer BUFx4f_ASAP7_75t_R
set hold_splits_on $::env(CLOSURE_HOLD_SPLITS)
set hold_split_buffer BUFx2_ASAP7_75t_R
set hold_wires  $::env(CLOSURE_HOLD_WIRES)
set capture_delays_on $::env(CLOSURE_CAPTURE_DELAYS)

read_db $base_odb
set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Nets that repair changes lose their extracted parasitics and are timed
# from placement estimates, which fell short in the band: over 1,031 routed
# nets longer than 20 um, extracted wire capacitance was 1.12 times the
# estimate at the median and 1.36 times at the 90th percentile (run
# closure3). The estimate's resistance and capacitance per micron are
# scaled by CLOSURE_WIRE_SCALE.
set wire_scale $::env(CLOSURE_WIRE_SCALE)
set scene [sta::find_scene slow]
set_wire_rc -signal -resistance [expr {[est::wire_signal_resistance $scene] * 1e-9 * $wire_scale}] \
  -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e9 * $wire_scale}]
puts [format "closure: signal wires estimated at %.1f ohm/um and %.3f fF/um" \
        [expr {[est::wire_signal_resistance $scene] * 1e-6}] [expr {[est::wire_signal_capacitance $scene] * 1e9}]]

# ==============================================================================
# Base cells
# ==============================================================================

remove_fillers

set base_cells 0
foreach inst [$block getInsts] {
  if {![is_standard_cell $inst]} {
    continue
  }
  incr base_cells
  set base([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "closure: $base_cells standard cells in the base database"

# ==============================================================================
# Extraction
# ==============================================================================

# Patches of the base's wires by net, from its DEF. The router's patches
# (min-area and end-cap rectangles) are not among a wire's path shapes, and
# the decoder's rectangle is not reachable from Tcl, so a held net's
# patches are read here. Without them the router placed new wires too close
# to the held nets' patches (run closure6: 493 corner, end-of-line and
# spacing misses in the sign-off's routing check).
proc def_patches {def_file} {
  set patches [dict create]
  set source [open $def_file]
  set in_nets 0
  set net ""
  while {[gets $source line] >= 0} {
    if {!$in_nets} {
      if {[string match "NETS *" $line]} {
        set in_nets 1
      }
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    }
    if {[regexp {(M\d+)(?: TAPER)? \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
           -> layer x y dx0 dy0 dx1 dy1]} {
      dict lappend patches $net [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  close $source
  return $patches
}

write_def $results_dir/closure_base.def
set base_patches [def_patches $results_dir/closure_base.def]
puts "closure: [tcl::mathop::+ 0 {*}[lmap item [dict values $base_patches] {llength $item}]] router patches on [dict size $base_patches] nets of the base"

# Extraction drops the router's patches (min-area rectangles) from every
# wire, and a database written after it failed the sign-off's routing check
# (run closure3: 29,771 M2 min-area misses, no patch left). Each routed
# net's own wire is therefore detached and kept, and the session extracts a
# copy. Kept wires go back to their nets, or are held or destroyed with
# them, before the database is written.
set kept [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set copy [odb::dbWire_create $block 0]
  $copy append $wire
  $wire detach
  $copy attach $net
  dict set kept [$net getName] $wire
}
puts "closure: [dict size $kept] routed nets keep their own wires through extraction"

# Nets that repair changes are estimated from placement, every other net
# keeps its extracted parasitics
estimate_parasitics -placement
extract_corners $results_dir/closure_base.spef

# Port budgets count from the mean clock arrival, so the SDC is read once the
# clock nets carry their extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(CLOSURE_SDC)

report_figures before
report_checks -path_delay max -scenes slow -fields {slew cap} -digits 1 > $reports_dir/closure_before_setup.rpt
report_checks -path_delay min -scenes fast -fields {slew cap} -digits 1 > $reports_dir/closure_before_hold.rpt

# ==============================================================================
# Clock edits (base revision only)
# ==============================================================================

# The base revision may change its clock tree; the ECO revision keeps it.
# Three kinds of edit, each found from the extracted timing:
# - a clock net whose far loads see more than the split slew at SS gets a
#   buffer for each group of such loads, halfway between the driver and the
#   group, so that each of the two wires is about half as long (a load
#   within the split distance of its driver is slow only through the net's
#   other loads and stays on the net; a halfway point over a macro moves
#   towards the group to the macro's edge);
# - a clock net slow at its driver with every slow load near it gets its
#   driver sized one step up;
# - a port register clocked more than 80% of the port-skew limit after the
#   mean of its clock's port registers moves to the input of its leaf buffer,
#   one buffer earlier, if that net's pins span it and its loads are fast.
# Every net that an edit changes loses its wires and is routed again. The
# split slew of 85 ps sits under the ECO revision's 90 ps: that revision
# keeps this tree, and its SDC's limit on data paths also binds the clock
# tree's pins once clocks are propagated.
set clock_split_slew 85.0
set clock_split_reach 50.0
set clock_split_distance 25.0
set clock_buffer BUFx16f_ASAP7_75t_L
set clock_touched [dict create]
set clock_split_count 0

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups loads (name x y) so that every two loads of a group lie within the
# reach, in dbu: a load joins the first group whose every member is within
# the reach of it, else starts a group. Single linkage had chained loads
# that were each near the next: run clean4's first round split eight leaf
# buffers over 89 um onto one buffer, whose far leaf, 64 um from it and
# the core reset synchronizer's, routed at 91.1 ps of input slew.
proc group_loads {loads reach} {
  set groups {}
  foreach load $loads {
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      set near 1
      foreach other $group {
        if {hypot([lindex $load 1] - [lindex $other 1], [lindex $load 2] - [lindex $other 2]) > $reach} {
          set near 0
          break
        }
      }
      if {$near} {
        lset groups $index [concat $group [list $load]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $load]
    }
  }
  return $groups
}

# Macro boxes widened by the split halo, in dbu
set clock_split_halo 1.5
proc macro_boxes {} {
  set block [ord::get_db_block]
  set halo [expr {int($::clock_split_halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

proc clock_splits {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [macro_boxes]
  set splits {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set slow {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin slew_max] <= $::clock_split_slew} {
        continue
      }
      lappend slow [list $pin_name {*}[inst_centre [$iterm getInst]]]
    }
    if {$driver eq "" || ![llength $slow]} {
      continue
    }
    lassign [inst_centre $driver] dx dy
    set slow [split_far_loads $slow $dx $dy [expr {$::clock_split_distance * $dbu}]]
    foreach group [group_loads $slow [expr {$::clock_split_reach * $dbu}]] {
      set cx 0.0
      set cy 0.0
      foreach load $group {
        set cx [expr {$cx + [lindex $load 1]}]
        set cy [expr {$cy + [lindex $load 2]}]
      }
      set cx [expr {$cx / [llength $group]}]
      set cy [expr {$cy / [llength $group]}]
      # A group near its driver is slow only through the net's other loads,
      # which the splits of the far groups take away
      if {hypot($cx - $dx, $cy - $dy) < $::clock_split_distance * $dbu} {
        continue
      }
      lassign [split_point $dx $dy $cx $cy $boxes [expr {0.25 * $dbu}]] sx sy
      lappend splits [list [$net getName] [lmap load $group {lindex $load 0}] \
                        [expr {$sx / $dbu}] [expr {$sy / $dbu}]]
    }
  }
  return $splits
}

# A clock net that is slow at its driver, with every slow load near it, has
# too weak a driver, and no split helps (run clean3: an ICGx2 driving four
# leaf buffers over 60 um of wire at 93 ps at SS, 96 ps once routed again,
# over the ECO revision's 90 ps on its frozen tree). Its driver is sized one
# step up instead, among the tree's own gate and buffer sizes.
set clock_driver_steps {
  ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}

proc clock_driver_resizes {splits} {
  set block [ord::get_db_block]
  set split_nets [lmap split $splits {lindex $split 0}]
  set resizes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $split_nets} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || [get_property $pin slew_max] <= $::clock_split_slew} {
        continue
      }
      set master [[$inst getMaster] getName]
      set step   [lsearch -exact $::clock_driver_steps $master]
      set next   [lindex $::clock_driver_steps [expr {$step + 1}]]
      if {$step < 0 || [string range $next 0 2] ne [string range $master 0 2]} {
        puts [format "closure: clock driver %s (%s) at %.1f ps is not resized" \
                [$inst getName] $master [get_property $pin slew_max]]
        continue
      }
      puts [format "closure: clock driver %s at %.1f ps goes from %s to %s" \
              [$inst getName] [get_property $pin slew_max] $master $next]
      lappend resizes [list $inst $next]
    }
  }
  return $resizes
}

# A moved register takes the slew of the net above its leaf, and its branch
# slows that net's other loads. Run clean3 moved u_result_unit.beat_truncated
# onto a net that met 45 ps at its leaf buffers at SS, 16 um beyond the net's
# pins. Routed, the leaf buffers came to 59 to 64 ps and the register's clock
# pin to 68.0 ps at SS and 62.5 ps at TT, over the sign-off's 60 ps at TT.
# The session read 15.4 ps at the register: the SPEF that it read back
# after the edit lacked the edited net, and a net that the SPEF lacks is
# timed with no wire at all (shown on run clean4's first round;
# extract_corners now adds such nets' placement estimates). A move also
# slows the net's other loads, which the session does not weigh. So a
# register moves only onto a net whose pins already span it and whose
# loads meet the move slew at SS.
set port_move_reach 5.0
set port_move_slew  50.0

proc port_move_refusal {iterm net} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  set slew 0.0
  foreach other [$net getITerms] {
    lassign [inst_centre [$other getInst]] x y
    lappend xs $x
    lappend ys $y
    if {[$other isInputSignal]} {
      set pin  [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  lassign [inst_centre [$iterm getInst]] x y
  set outside [expr {(max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs]) + \
                      max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])) / double($micron)}]
  if {$outside > $::port_move_reach} {
    return [format "%.1f um beyond the pins of %s (at most %.1f um)" $outside [$net getName] $::port_move_reach]
  }
  if {$slew > $::port_move_slew} {
    return [format "%s at %.1f ps at its loads (at most %.1f ps)" [$net getName] $slew $::port_move_slew]
  }
  return ""
}

# Port registers as in the sign-off's port-skew check: registers that an
# input reaches or that reach an output, scan_en left out, each against the
# mean arrival of its clock's flip-flops
proc port_register_moves {{report_only 0}} {
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
  set pins [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
              [get_fanin -to [all_outputs] -startpoints_only -flat]]
  set flops [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    dict set flops [$inst getName] $inst
  }
  set moves {}
  foreach clock {clk lite_clk} {
    set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
    set all {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend all [get_property $pin arrival_max_rise]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set arrivals [dict create]
    dict for {name inst} $flops {
      set pin [get_pins $name/CLK]
      if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
        continue
      }
      dict set arrivals $name [get_property $pin arrival_max_rise]
    }
    set worst 0.0
    dict for {name arrival} $arrivals {
      set worst [expr {max($worst, abs($arrival - $mean))}]
    }
    dict set ::port_worst $clock $worst
    puts [format "closure: %d port registers on %s, at most %.1f ps from the mean of its %d flip-flops (limit %.1f ps)" \
            [dict size $arrivals] $clock $worst [llength $all] $limit]
    dict for {name arrival} $arrivals {
      if {$arrival - $mean <= 0.8 * $limit} {
        continue
      }
      if {$report_only} {
        puts [format "closure: port register %s stays %.1f ps after the mean of %s" $name [expr {$arrival - $mean}] $clock]
        continue
      }
      set iterm [[dict get $flops $name] findITerm CLK]
      set leaf [[$iterm getNet] getFirstOutput]
      if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
        puts [format "closure: port register %s at %.1f ps from its mean has no leaf buffer to skip" $name [expr {$arrival - $mean}]]
        continue
      }
      set upstream [[[$leaf getInst] findITerm A] getNet]
      set refusal [port_move_refusal $iterm $upstream]
      if {$refusal ne ""} {
        puts [format "closure: port register %s at %.1f ps from the mean of %s stays on its leaf: %s" \
                $name [expr {$arrival - $mean}] $clock $refusal]
        continue
      }
      puts [format "closure: port register %s at %.1f ps from the mean of %s (limit %.1f ps) moves to %s" \
              $name [expr {$arrival - $mean}] $clock $limit [$upstream getName]]
      lappend moves [list $iterm [$iterm getNet] $upstream]
    }
  }
  return $moves
}

# Capture delays: a flip-flop that misses setup, or keeps less than the
# setup margin, gets its clock through one more buffer, placed among such
# flip-flops of its clock net, which clocks it later by the buffer's delay.
# Only a flip-flop whose own outgoing paths keep the delay and the margin
# over again at SS is taken, none clocked more than 20 ps after its
# launching flip-flop, and a port register only if it stays within 80% of
# the port-skew limit of its clock's mean. The end unit's end_pointer
# registers were the case before the context groups held their own request
# flags (run flags1): their launching end_context registers shared only the
# tree's first levels with them, so at SS the launch was timed late and the
# capture early over about 330 ps of separate tree (48 ps apart, 10.7 ps of
# it given back as reconvergence pessimism, run closure7's third round),
# and the long wires between the two, which each round buffered again,
# came out 7 to 35 ps slower routed than estimated.
set capture_delay_skew 20.0
set capture_delay_room 150.0
set capture_delay_buffer BUFx4_ASAP7_75t_L
# The most that the buffer and its net add at SS, for the port-skew bound
set capture_delay_most 40.0

proc port_register_names {} {
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
  set names [dict create]
  foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![get_property $pin is_port]} {
      dict set names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
  return $names
}

proc capture_delays {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ports [port_register_names]
  set means [dict create]
  foreach clock {clk lite_clk} {
    set all {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend all [get_property $pin arrival_max_rise]
      }
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  }
  set taken [dict create]
  set groups [dict create]
  # The path ends are read before any other search, which frees them
  set ends {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [list [get_property $end endpoint] [get_property $end startpoint] [get_property $end slack]]
  }
  foreach end $ends {
    lassign $end end_pin start_pin slack
    if {[get_property $end_pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
    set inst_name [$inst getName]
    if {[dict exists $taken $inst_name]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    if {[get_property $start_pin is_port]} {
      continue
    }
    set start_inst [sta::sta_to_db_inst [get_cells -of_objects $start_pin]]
    if {[[$start_inst getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    set start_clock_pin [get_pins [$start_inst getName]/CLK]
    set capture_pin [get_pins $inst_name/CLK]
    set skew [expr {[get_property $start_clock_pin arrival_max_rise] - [get_property $capture_pin arrival_max_rise]}]
    if {$skew < -$::capture_delay_skew} {
      continue
    }
    # A port register stays within 80% of the port-skew limit of its
    # clock's mean arrival with the delay added
    if {[dict exists $ports $inst_name]} {
      set clock [lindex [get_full_name [get_property $capture_pin clocks]] 0]
      set late [expr {[get_property $capture_pin arrival_max_rise] + $::capture_delay_most - [dict get $means $clock]}]
      if {$late > 0.8 * 0.05 * [get_property [get_clocks $clock] period]} {
        puts [format "closure: port register %s would be %.1f ps after the mean of %s, no capture delay" $inst_name $late $clock]
        continue
      }
    }
    set outgoing [find_timing_paths -path_delay max -scenes slow -from $capture_pin -group_path_count 1]
    set room [expr {[llength $outgoing] ? [get_property [lindex $outgoing 0] slack] : 1e9}]
    if {$room < $::capture_delay_room} {
      puts [format "closure: %s keeps %.1f ps on its own paths, no capture delay" $inst_name $room]
      continue
    }
    dict set taken $inst_name 1
    set iterm [$inst findITerm CLK]
    puts [format "closure: %s at %.1f ps, clocked %.1f ps before its launch (latest arrivals), %.1f ps on its own paths" \
            $inst_name $slack $skew $room]
    dict lappend groups [[$iterm getNet] getName] [list $inst_name/CLK {*}[inst_centre $inst]]
  }
  set splits {}
  dict for {net_name loads} $groups {
    set cx 0.0
    set cy 0.0
    foreach load $loads {
      set cx [expr {$cx + [lindex $load 1]}]
      set cy [expr {$cy + [lindex $load 2]}]
    }
    lappend splits [list $net_name [lmap load $loads {lindex $load 0}] \
                      [expr {$cx / [llength $loads] / $dbu}] [expr {$cy / [llength $loads] / $dbu}]]
  }
  return $splits
}

proc apply_clock_edits {splits moves {buffer_cell ""} {prefix clock_split}} {
  set block [ord::get_db_block]
  if {$buffer_cell eq ""} {
    set buffer_cell $::clock_buffer
  }
  foreach split $splits {
    lassign $split net_name loads x y
    set net [$block findNet $net_name]
    set name ${prefix}_[incr ::clock_split_count]
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      set name ${prefix}_[incr ::clock_split_count]
    }
    puts [format "closure: %s drives %d loads of %s from (%.1f, %.1f)" $name [llength $loads] $net_name $x $y]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] \
      -load_pins [lmap pin $loads {get_pins $pin}] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set new_net [[$block findITerm [lindex $loads 0]] getNet]
    $new_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $new_net setNonDefaultRule [$net getNonDefaultRule]
    }
    dict set ::clock_touched [$net getName] $net
    dict set ::clock_touched [$new_net getName] $new_net
  }
  foreach move $moves {
    lassign $move iterm old_net new_net
    $iterm disconnect
    $iterm connect $new_net
    dict set ::clock_touched [$old_net getName] $old_net
    dict set ::clock_touched [$new_net getName] $new_net
  }
  dict for {name net} $::clock_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}


# Incremental global routing follows every edit from here on: the clock
# edits and the repair below
source $::env(FASTROUTE_TCL)
# The platform derates every layer's capacity by 25% for the flow's global
# route of unrouted nets. Here the routed wires already take their tracks
# as obstructions, and with the derating on top the incremental route put
# an edited clock trunk net on M3: in a trial on run clean7's routed
# database, clknet_3_1_0_clk, routed again after three of its loads moved,
# took 32 M3 guide boxes against the 11 of its pin stacks; with no derating,
# or with every routed wire detached, it kept to M4 and M5 with M3 at its
# pin stacks, as on the flow's unrouted database (run clean6's first round
# had routed it with 30.2 um of M3 against 4.2 um in the flow).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
global_route -start_incremental

# After each kind of edit every net is estimated again and the routed ones
# extracted again, so that no net keeps parasitics from before the edit;
# the edited clock nets, whose wires are gone, take their placement
# estimates into the SPEF that is read back (extract_corners). Before that
# was so, they were timed with no wire (run clean4's first round). The
# port registers are judged with the splits in place, since a split moves
# the arrivals below it. The base revision's first two rounds make both
# kinds of edit; the second, on the first round's routed result, splits only
# a clock net that routed over the split slew and judges port registers on
# the routed clock nets (run closure2 had judged them on placement
# estimates of the split nets and left one at 65.9 ps).
set splits {}
set moves  {}
set resizes {}
if {$clock_splits_on} {
  set splits [clock_splits]
  set resizes [clock_driver_resizes $splits]
  apply_clock_edits $splits {}
  # The sizes change after the splits, whose insertion stops on parasitics
  # that a changed master leaves stale (EST-0104)
  foreach resize $resizes {
    lassign $resize inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set clock_touched [$net getName] $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  estimate_parasitics -placement
  extract_corners $results_dir/closure_clock.spef
}
# A move set is kept only if no clock's worst port register comes out
# further from its mean than before. A register that moves up to the net
# above its leaf loads that net, which slows the leaf and the registers
# left on it: in a trial of run clean4's first round with the edited clock
# nets estimated, seven of the key input buffer's registers at 45 to 48 ps
# moved and the twelve that could not move went from 46 ps to 59 ps, over
# the 53.3 ps limit. Such a set is undone, and the nets that only the moves
# had touched get their routed wires back: timed from placement instead,
# the restored leaf nets of that trial read 60.3 ps where they had read
# 49.9 ps routed.
set port_worst [dict create]
if {$port_moves_on} {
  set moves [port_register_moves]
  if {[llength $moves]} {
    set worst_before $port_worst
    set touched_before $clock_touched
    apply_clock_edits {} $moves
    estimate_parasitics -placement
    extract_corners $results_dir/closure_clock.spef
    port_register_moves 1
    set worse {}
    dict for {clock worst} $port_worst {
      if {$worst > [dict get $worst_before $clock] + 0.05} {
        lappend worse [format "%s %.1f ps against %.1f ps" $clock $worst [dict get $worst_before $clock]]
      }
    }
    if {[llength $worse]} {
      puts "closure: the [llength $moves] port register moves are undone, since they leave [join $worse {, }]"
      set clock_touched $touched_before
      foreach move $moves {
        lassign $move iterm old_net new_net
        $iterm disconnect
        $iterm connect $old_net
        foreach net [list $old_net $new_net] {
          set name [$net getName]
          if {[dict exists $clock_touched $name] || ![dict exists $kept $name] || [$net getWire] ne "NULL"} {
            continue
          }
          set copy [odb::dbWire_create $block 0]
          $copy append [dict get $kept $name]
          $copy attach $net
        }
      }
      set moves {}
      estimate_parasitics -placement
      extract_corners $results_dir/closure_clock.spef
      port_register_moves 1
    }
  }
}
set delays {}
if {$capture_delays_on} {
  set delays [capture_delays $setup_margin]
  if {[llength $delays]} {
    apply_clock_edits $delays {} $capture_delay_buffer capture_delay
    estimate_parasitics -placement
    extract_corners $results_dir/closure_clock.spef
  }
  puts "closure: [llength $delays] capture delay buffers inserted"
}
if {$clock_splits_on || $port_moves_on || $capture_delays_on} {
  puts "closure: [llength $splits] clock buffers inserted, [llength $resizes] clock drivers resized, [llength $moves] port registers moved, [llength $delays] capture delays, [dict size $clock_touched] clock nets to route again"
  report_figures clock
}

# ==============================================================================
# Frozen clock tree
# ==============================================================================

# Clock nets and the buffers that drive them stay exactly as the tree left
# them. A clock gate cannot be dont_touch, since repair then stops at the
# first buffer it needs ahead of the gate's enable (RSZ-3006), so the gates
# are kept by barring every other clock-gate cell instead.
set frozen_nets  {}
set frozen_insts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend frozen_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend frozen_insts [$iterm getInst]
    }
  }
}
set_dont_use [get_lib_cells */ICG*]
foreach object [concat $frozen_nets $frozen_insts] {
  $object setDoNotTouch 1
}
puts "closure: [llength $frozen_nets] clock nets and [llength $frozen_insts] clock cells frozen"


# ==============================================================================
# Repair
# ==============================================================================

# Slew repair aims below the limit and buffers nets that meet it. On a
# path with little setup slack, such a net is kept out of slew repair, since
# its buffers route slower than estimated (run eco4: the end unit's paths
# went from +8.3 to -20.8 ps at the estimate).
set guarded {}
if {$slew_guard > 0} {
  set guard_nets [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $slew_guard] {
    foreach point [get_property $path points] {
      set net [[get_property $point pin] net]
      if {$net ne "NULL"} {
        dict set guard_nets $net 1
      }
    }
  }
  foreach sta_net [dict keys $guard_nets] {
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects $sta_net] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= 90.0} {
      $net setDoNotTouch 1
      lappend guarded $net
    }
  }
  puts "closure: [llength $guarded] nets under 90 ps on paths under $slew_guard ps of setup slack kept out of slew repair"
}

repair_design -slew_margin $slew_margin -cap_margin 10 -verbose

foreach net $guarded {
  $net setDoNotTouch 0
}

# repair_design finds a net over the limit from its extracted wire, but
# buffers it from a Steiner estimate. A routed net much worse than its
# estimate is left as it was (run eco5: 95 um of wire and 62 vias where
# the estimate saw 61 um, 97.5 ps at the load). Such a net gets a buffer
# halfway between its driver and the loads over 90 ps.
set splits 0
if {$slew_splits_on} {
  set slow_loads [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > 90.0
        && ![llength [get_property $pin clocks]]} {
      set net [get_nets -of_objects $pin]
      if {$net ne "" && ![[sta::sta_to_db_net $net] isDoNotTouch]} {
        dict lappend slow_loads $net $pin
      }
    }
  }
  dict for {net loads} $slow_loads {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach pin $loads {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x / [llength $loads]}]
      set y [expr {$y + $load_y / [llength $loads]}]
    }
    lassign [[[sta::sta_to_db_pin [lindex $drivers 0]] getInst] getLocation] driver_x driver_y
    set units [[$block getTech] getDbUnitsPerMicron]
    set location [list [expr {($x + $driver_x) / 2.0 / $units}] [expr {($y + $driver_y) / 2.0 / $units}]]
    # Without names the command crashes (signal 11 in makeNewInstName)
    set names [list -buffer_name slew_split -net_name slew_split_net]
    if {[llength $loads] == 1} {
      insert_buffer -load_pins $loads -buffer_cell $slew_split_buffer -location $location {*}$names
    } else {
      insert_buffer -net $net -load_pins $loads -buffer_cell $slew_split_buffer -location $location {*}$names
    }
    incr splits
  }
  puts "closure: $splits nets over 90 ps after slew repair split by a buffer"
}

# Hold repair may meet a hold endpoint by loading the path's driver with a
# buffer on another of its branches, whose estimated wire is longer than
# the route it gets (run clean1: the ECO's first three rounds each met
# bank 5's wd_in[12] from lite_clk at +0.2 to +2.0 ps by their estimate, and
# each routed it at -4.2 to -4.4 ps at FF with the path unchanged). An
# endpoint that misses hold by its extracted wires, and has setup slack to
# spare, gets a buffer of its own just ahead of the pin instead, whose
# short net routes much as it is estimated.
set hold_splits 0
if {$hold_splits_on} {
  set units [[$block getTech] getDbUnitsPerMicron]
  # The path ends are read before any other search, which frees them
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  foreach end $ends {
    lassign $end pin hold_slack
    if {[get_property $pin is_port]} {
      continue
    }
    set setup_slack [get_property $pin slack_max]
    if {![string is double -strict $setup_slack] || $setup_slack < 100.0} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$net eq "" || $db_pin eq "NULL" || [[sta::sta_to_db_net $net] isDoNotTouch]} {
      continue
    }
    lassign [$db_pin getAvgXY] found x y
    if {!$found} {
      lassign [[$db_pin getInst] getLocation] x y
    }
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    insert_buffer -net $net -load_pins [list $pin] -buffer_cell $hold_split_buffer -location $location \
      -buffer_name hold_split -net_name hold_split_net
    puts [format "closure: hold split ahead of %s (hold %.1f ps at FF, setup %.1f ps at SS)" \
            [get_full_name $pin] $hold_slack $setup_slack]
    incr hold_splits
  }
  puts "closure: $hold_splits hold endpoints given a buffer of their own ahead of the pin"
}

# Pin swapping and buffer removal are left out, since either would change a
# net that the routing step below cannot find from the changed cells
# The setup margin covers the change from the touched nets' placement
# estimates to their routed wires; hold repair keeps its own setup margin
# on the paths it buffers
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -skip_pin_swap -skip_buffer_removal -verbose

foreach object [concat $frozen_nets $frozen_insts] {
  $object setDoNotTouch 0
}

# ==============================================================================
# Placement of new and resized cells
# ==============================================================================

set inserted {}
set resized  {}
foreach inst [$block getInsts] {
  if {![is_standard_cell $inst]} {
    continue
  }
  set name [$inst getName]
  if {![info exists base($name)]} {
    lappend inserted $inst
  } elseif {[[$inst getMaster] getName] ne [lindex $base($name) 0]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

set moved   {}
set removed {}
foreach name [array names base] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  lassign $base($name) master location status
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location} {
    lappend moved $inst
  }
}

# ==============================================================================
# Changes
# ==============================================================================

set changed [dict create]
foreach inst [concat $inserted $resized $moved] {
  dict set changed [$inst getName] 1
}
set share [expr {100.0 * [dict size $changed] / $base_cells}]

puts "closure: [llength $inserted] cells inserted"
puts "closure: [llength $resized] cells resized"
puts "closure: [llength $moved] base cells moved"
puts "closure: [llength $removed] base cells removed"
puts [format "closure: %d cells inserted, resized or moved, %.2f%% of %d base standard cells" \
        [dict size $changed] $share $base_cells]

if {[llength $removed]} {
  error "closure: repair removed [llength $removed] base cells ([lrange $removed 0 4])"
}
if {$change_cap > 0 && $share > $change_cap} {
  error [format "closure: %.2f%% of the base cells changed, over the cap of %s%%" $share $change_cap]
}

# Changed nets carry placement estimates here, every other net its
# extracted parasitics
report_figures repair

# Detailed routing needs about 40 GB on this design. A trial can stop here,
# with the figures above and nothing written.
if {!$::env(CLOSURE_ROUTE)} {
  puts "closure: routing left out, nothing written"
  puts [format "closure: stage time %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]
  exit
}

# ==============================================================================
# Routing of the touched nets
# ==============================================================================

# A net that an earlier round held has no guides, and the router leaves a
# net without guides unrouted without a message (run closure3: 352 nets,
# then 94 on resized or moved cells that incremental global routing did not
# route again). Such a net gets guides from its own wires before they are
# destroyed, each shape's box widened to whole global-routing cells on its
# layer, and each via's cell on both of its layers.
proc wire_guides {block net wire} {
  set grid [$block getGCellGrid]
  set step_x [lindex [$grid getGridX] 1]
  set step_y [lindex [$grid getGridY] 1]
  set die [$block getDieArea]
  set path   [odb::new_dbWirePath]
  set pshape [odb::new_dbWirePathShape]
  set itr    [odb::new_dbWirePathItr]
  set boxes  [dict create]
  odb::dbWirePathItr_begin $itr $wire
  while {[odb::dbWirePathItr_getNextPath $itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $itr $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          dict set boxes [list $layer [$via getTopLayer] $x $y $x $y] 1
        }
      } else {
        set layer [$shape getTechLayer]
        dict set boxes [list $layer $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 1
      }
    }
  }
  odb::delete_dbWirePathItr $itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $pshape
  foreach key [dict keys $boxes] {
    lassign $key layer via_layer x0 y0 x1 y1
    set x0 [expr {$x0 / $step_x * $step_x}]
    set y0 [expr {$y0 / $step_y * $step_y}]
    set x1 [expr {min((($x1 + $step_x - 1) / $step_x) * $step_x, [$die xMax])}]
    set y1 [expr {min((($y1 + $step_y - 1) / $step_y) * $step_y, [$die yMax])}]
    if {$x1 <= $x0} {
      set x1 [expr {min($x0 + $step_x, [$die xMax])}]
    }
    if {$y1 <= $y0} {
      set y1 [expr {min($y0 + $step_y, [$die yMax])}]
    }
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net $layer $via_layer $rect 0
  }
}

# Every net on a new, resized or moved cell loses its wires and is routed
# again from the incremental global route
set touched [dict create]
foreach inst [concat $inserted $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $clock_touched {
  dict set touched $name $net
}

# Nets of the violations that the round's first attempt left are routed
# again from their guides instead of held (run clean4: a held M2 wire
# beside a changed cell kept one short through 64 router iterations)
set release_file $results_dir/closure_release.txt
if {[file exists $release_file]} {
  set source [open $release_file]
  set released 0
  set missing  0
  foreach name [split [string trim [read $source]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr missing
    } elseif {![dict exists $touched $name]} {
      dict set touched $name $net
      incr released
    }
  }
  close $source
  puts "closure: $released held nets of the last attempt's violations are routed again, $missing not found"
}
# The old wires of edited clock nets, whose wires went with the edit, are
# kept until the global route has run (see pin_guides)
set old_wires [dict create]
set guided 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {![llength [$net getGuides]]} {
      wire_guides $block $net $wire
      incr guided
    }
    odb::dbWire_destroy $wire
  }
  if {[dict exists $kept $name]} {
    if {$wire eq "NULL"} {
      dict set old_wires $name [dict get $kept $name]
    } else {
      odb::dbWire_destroy [dict get $kept $name]
    }
    dict unset kept $name
  }
}
puts "closure: [dict size $touched] nets to route again, $guided of them with guides from their old wires"

global_route -end_incremental

# Held wires: the router builds and checks every routing window of the die
# whatever is left to route, which took about 40 GB and over an hour here
# (run closure1). While the touched nets are routed, every other routed net
# is therefore turned into a special net whose wires are copied as special
# wires, so that the router reads them as fixed shapes and neither routes
# nor checks them against each other. Its own wires are detached first,
# since the router rewrites every net that owns one, and are attached again
# afterwards, in the result session, which then destroys the copies. The
# held nets' guides are cleared, as no held net is routed. The nets and
# their wires' ids go to closure_held.txt.
proc hold_wires {block touched changed} {
  # Changed cells' outlines, binned on a 5 um grid. A net with wires on M1
  # or M2 over a changed cell loses them and is routed again from its
  # guides, since a held wire there can cover every access to a new or
  # resized cell's pins (run closure2, first attempt: 64 shorts on M2 that
  # the router could not clear). Such a net is not left routed and
  # unheld: beside held wires, routed regular nets gave the router over a
  # million violations (second attempt).
  set bin 5000
  set margin 0
  set boxes [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend boxes $i,$j [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set low_layers {M1 M2}

  set held {}
  set neighbours 0
  set guided 0
  set shapes 0
  set path   [odb::new_dbWirePath]
  set pshape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set items {}
    set near 0
    set itr [odb::new_dbWirePathItr]
    odb::dbWirePathItr_begin $itr $wire
    while {!$near && [odb::dbWirePathItr_getNextPath $itr $path]} {
      while {[odb::dbWirePathItr_getNextShape $itr $pshape]} {
        set shape [odb::dbWirePathShape_shape_get $pshape]
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
          lappend items [list via $via {*}[$shape getViaXY]]
        } else {
          set layer [[$shape getTechLayer] getName]
          lappend items [list box [$shape getTechLayer] $x0 $y0 $x1 $y1]
        }
        if {$layer in $low_layers} {
          for {set i [expr {$x0 / $bin}]} {!$near && $i <= $x1 / $bin} {incr i} {
            for {set j [expr {$y0 / $bin}]} {!$near && $j <= $y1 / $bin} {incr j} {
              if {![dict exists $boxes $i,$j]} {
                continue
              }
              foreach box [dict get $boxes $i,$j] {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                  set near 1
                  break
                }
              }
            }
          }
          if {$near} {
            break
          }
        }
      }
    }
    odb::delete_dbWirePathItr $itr
    if {$near} {
      incr neighbours
      if {![llength [$net getGuides]]} {
        wire_guides $block $net $wire
        incr guided
      }
      odb::dbWire_destroy $wire
      if {[dict exists $::kept [$net getName]]} {
        odb::dbWire_destroy [dict get $::kept [$net getName]]
        dict unset ::kept [$net getName]
      }
      continue
    }
    if {[dict exists $::base_patches [$net getName]]} {
      foreach patch [dict get $::base_patches [$net getName]] {
        lassign $patch layer x0 y0 x1 y1
        lappend items [list box [[$block getTech] findLayer $layer] $x0 $y0 $x1 $y1]
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $items {
      if {[lindex $item 0] eq "via"} {
        lassign $item kind via x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        lassign $item kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
      }
    }
    incr shapes [llength $items]
    if {[dict exists $::kept [$net getName]]} {
      odb::dbWire_destroy $wire
      set wire [dict get $::kept [$net getName]]
      dict unset ::kept [$net getName]
    } else {
      $wire detach
    }
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $pshape
  puts "closure: [llength $held] routed nets held as special nets with $shapes shapes"
  puts "closure: $neighbours routed nets over changed cells routed again, $guided of them with guides from their old wires"
  return $held
}

if {$hold_wires} {
  set held [hold_wires $block $touched [concat $inserted $resized $moved]]
  set listing [open $results_dir/closure_held.txt w]
  foreach item $held {
    lassign $item net wire swire
    puts $listing [list [$net getName] [$wire getId]]
  }
  close $listing
} else {
  file delete -force $results_dir/closure_held.txt
}

# Every other routed net gets its own wire back
dict for {name wire} $kept {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
}

# A net left to route without guides after the incremental global route is
# given guides here. In the global router's source an edited net is routed
# again only when the global-routing cells of its pins change, and a capture
# delay placed on the flip-flop that it delays leaves them as they were:
# run clean6's fourth round stopped on a record gate's leaf net from which a
# capture delay had taken one load (that this was the cause there is read
# from the source, not seen in the run). Such a net's own old wire still
# joins the same cells, so it gives the guides, with each pin's cell on M1
# to M3 for access. A net with no old wire takes its pins' bounding box on
# M1 to M3 (and up to the layer of any port), as the global router gives a
# net whose pins share one cell.
proc box_guides {block net boxes top} {
  set grid [$block getGCellGrid]
  set step_x [lindex [$grid getGridX] 1]
  set step_y [lindex [$grid getGridY] 1]
  set die  [$block getDieArea]
  set tech [$block getTech]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max([$die xMin], $x0 / $step_x * $step_x)}]
    set y0 [expr {max([$die yMin], $y0 / $step_y * $step_y)}]
    set x1 [expr {min((($x1 + $step_x - 1) / $step_x) * $step_x, [$die xMax])}]
    set y1 [expr {min((($y1 + $step_y - 1) / $step_y) * $step_y, [$die yMax])}]
    if {$x1 <= $x0} {
      set x1 [expr {min($x0 + $step_x, [$die xMax])}]
    }
    if {$y1 <= $y0} {
      set y1 [expr {min($y0 + $step_y, [$die yMax])}]
    }
    for {set level 1} {$level <= $top} {incr level} {
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      odb::dbGuide_create $net [$tech findRoutingLayer $level] \
        [$tech findRoutingLayer [expr {min($level + 1, $top)}]] $rect 0
    }
  }
}

proc pin_guides {block net old_wire} {
  set top 3
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {![llength $boxes]} {
    return 0
  }
  if {$old_wire ne "NULL"} {
    wire_guides $block $net $old_wire
    box_guides $block $net $boxes $top
  } else {
    lassign [lindex $boxes 0] x0 y0 x1 y1
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      set x0 [expr {min($x0, $bx0)}]
      set y0 [expr {min($y0, $by0)}]
      set x1 [expr {max($x1, $bx1)}]
      set y1 [expr {max($y1, $by1)}]
    }
    box_guides $block $net [list [list $x0 $y0 $x1 $y1]] $top
  }
  return 1
}

proc unguided_nets {block} {
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      lappend unguided $net
    }
  }
  return $unguided
}

set pin_guided {}
set wire_guided 0
foreach net [unguided_nets $block] {
  set old_wire "NULL"
  if {[dict exists $old_wires [$net getName]]} {
    set old_wire [dict get $old_wires [$net getName]]
    incr wire_guided
  }
  if {[pin_guides $block $net $old_wire]} {
    lappend pin_guided [$net getName]
  }
}
dict for {name wire} $old_wires {
  odb::dbWire_destroy $wire
}
if {[llength $pin_guided]} {
  puts "closure: [llength $pin_guided] nets to route had no guides from global routing and take guides over their pins, $wire_guided of them also from their old wires ([lrange $pin_guided 0 4])"
}

# Every net left to route needs guides
set unguided [lmap net [unguided_nets $block] {$net getName}]
if {[llength $unguided]} {
  error "closure: [llength $unguided] nets to route have no guides ([lrange $unguided 0 4])"
}

write_db $results_dir/6_0_closure_placed.odb
puts [format "closure: repair session %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]
