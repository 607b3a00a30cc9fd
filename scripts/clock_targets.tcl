# ==============================================================================
# clock_targets.tcl: clock skew and insertion delay at SS
# ==============================================================================

# Run as: ODB=... [SPEF=...] OUT=... openroad -exit scripts/clock_targets.tcl
# Without SPEF the parasitics are estimated from global routing.

set skew_limit      40.0    ;# ps among the clk flip-flops
set insertion_limit 330.0   ;# ps, the specification's "about 300 ps" plus 10%

set out $::env(OUT)
file mkdir $out

# ==============================================================================
# Libraries
# ==============================================================================

# The clock gate's falling arc carries a condition that is true whenever the
# gate is held open, and OpenSTA then drops the gate's rising arc. A copy
# without that condition keeps the registers behind such a gate clocked.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_$date.lib.gz
  }
  set source [open $library_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
  set text   [read $source]
  close $source
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set mended $out/clock_SEQ_$flavour.lib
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
set ::clock_tree_built  1
set ::env(SIGNOFF_MODE) func
read_sdc flow/ucm_slice.sdc

# Every register must see a rising clock edge
set registers [all_registers -edge_triggered -clock_pins]
set unclocked 0
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr unclocked
  }
}
if {$unclocked} {
  error "clock_targets: $unclocked of [llength $registers] registers see no rising clock edge"
}

# ==============================================================================
# Arrivals
# ==============================================================================

# Late rising arrival at each clock pin, with the SDC's derates, split into
# flip-flops and macros
proc arrivals {clock} {
  set flops  {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set inst    [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      dict set macros [get_full_name $pin] $arrival
    } else {
      lappend flops $arrival
    }
  }
  if {$flops eq ""} {
    error "clock_targets: no flip-flop on $clock"
  }
  return [list $flops $macros]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc figure {name value} {
  puts [format "FIGURE %s %.1f" $name $value]
}

set failed 0
proc judge {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failed
  }
}

# ==============================================================================
# Core clock
# ==============================================================================

lassign [arrivals clk] flops macros
set core_mean [mean $flops]
set skew      [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
set insertion [tcl::mathfunc::max {*}$flops]
puts "FIGURE clock_flops_clk [llength $flops]"
figure clock_mean_clk_ps      $core_mean
figure clock_insertion_clk_ps $insertion
figure clock_skew_clk_ps      $skew
judge clock_skew_clk      [expr {$skew < $skew_limit}] \
  [format "%.1f ps among flip-flops, under %.0f ps required" $skew $skew_limit]
judge clock_insertion_clk [expr {$insertion <= $insertion_limit}] \
  [format "latest flip-flop at %.1f ps, at most %.0f ps allowed" $insertion $insertion_limit]

# The macros hang on the flip-flop tree, so they share its skew budget
set worst 0.0
dict for {pin arrival} $macros {
  set offset [expr {$arrival - $core_mean}]
  puts [format "  %8.1f ps from the flip-flop mean  %s" $offset $pin]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
}
set sinks [concat $flops [dict values $macros]]
set spread [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}]
puts "FIGURE clock_macros_clk [dict size $macros]"
figure clock_macro_offset_ps          $worst
figure clock_skew_clk_with_macros_ps $spread
judge clock_macro_balance [expr {[dict size $macros] > 0 && $spread < $skew_limit}] \
  [format "%.1f ps among flip-flops and %d macro clock pins, under %.0f ps required" \
     $spread [dict size $macros] $skew_limit]

# ==============================================================================
# AXI4-Lite clock
# ==============================================================================

lassign [arrivals lite_clk] flops macros
set lite_mean [mean $flops]
puts "FIGURE clock_flops_lite_clk [llength $flops]"
figure clock_mean_lite_clk_ps      $lite_mean
figure clock_insertion_lite_clk_ps [tcl::mathfunc::max {*}$flops]
figure clock_skew_lite_clk_ps      [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
figure clock_lite_offset_ps        [expr {$lite_mean - $core_mean}]

exit [expr {$failed ? 1 : 0}]
