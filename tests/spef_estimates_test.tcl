# ==============================================================================
# spef_estimates_test.tcl: flow/spef_estimates.tcl on the cases in
# tests/cases/spef_estimates and on bad inputs derived from them
# ==============================================================================
# Run by tests/spef_estimates_test.sh, which names the case folder and a
# scratch folder in SPEF_CASES and SPEF_SCRATCH.

set cases   $::env(SPEF_CASES)
set scratch $::env(SPEF_SCRATCH)
source [file dirname [info script]]/../flow/spef_estimates.tcl

set failures 0
proc result {ok text} {
  if {$ok} {
    puts "ok   $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}
proc slurp {path} {
  set source [open $path]
  set text [read $source]
  close $source
  return $text
}
proc derive {name from to} {
  set text [slurp $::cases/estimate.spef]
  set count [regsub -line -- $from $text $to text]
  if {$count != 1} {
    error "test: $name: pattern $from found $count times"
  }
  set path $::scratch/$name.spef
  set out [open $path w]
  puts -nonewline $out $text
  close $out
  return $path
}

set split {g\[2\].split_net}

# The split net's estimate goes into the copy, in the extracted file's units
set merged $scratch/merged.spef
set added [spef_add_estimates $cases/extracted.spef $cases/estimate.spef [list $split] $merged]
result [expr {$added == 1}] "one net added ($added)"
set want [string cat [slurp $cases/extracted.spef] \
  "\n*D_NET $split 0.0185\n*CONN\n*I u_c:Y O *D BUFx16f_ASAP7_75t_L\n*I u_b:B I *D BUFx2_ASAP7_75t_R\n" \
  "*CAP\n1 $split:0 0.0005\n2 $split:1 0.018\n" \
  "*RES\n1 u_c:Y $split:0 32.3\n2 $split:0 $split:1 1500\n3 $split:1 u_b:B 32.3\n*END\n"]
result [expr {[slurp $merged] eq $want}] "merged file holds the extraction and the converted estimate"

# Bad inputs: each must raise an error
proc refused {text args} {
  if {[catch {spef_add_estimates {*}$args $::scratch/bad.spef} message]} {
    result 1 "$text refused: $message"
  } else {
    result 0 "$text accepted"
  }
}
refused "a net that the extraction routed" $cases/extracted.spef $cases/estimate.spef [list routed_net]
refused "a net that the estimate lacks" $cases/extracted.spef $cases/estimate.spef [list $split no_such_net]
refused "an unknown capacitance unit" $cases/extracted.spef \
  [derive units {^\*C_UNIT 1 FF$} {*C_UNIT 1 QF}] [list $split]
refused "a different hierarchy divider" $cases/extracted.spef \
  [derive divider {^\*DIVIDER /$} {*DIVIDER .}] [list $split]
refused "a value that is not a number" $cases/extracted.spef \
  [derive value {^2 g\\\[2\\\]\.split_net:1 18$} {2 g\\[2\\].split_net:1 eighteen}] [list $split]
refused "a net cut short" $cases/extracted.spef \
  [derive cut {^3 g\\\[2\\\]\.split_net:1 u_b:B 0\.0323\n\*END\n} {}] [list $split]
refused "an extraction without units" [derive no_units {^\*T_UNIT 1 PS\n} {}] \
  $cases/estimate.spef [list $split]

if {$failures} {
  puts "spef estimates test: $failures failures"
  exit 1
}
puts "spef estimates test: passed"
