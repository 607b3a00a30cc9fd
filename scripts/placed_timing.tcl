# ==============================================================================
# placed_timing.tcl: slow-corner timing of a placed database
# ==============================================================================

# Run as: SIGNOFF_MODE=func ODB=... openroad -exit scripts/placed_timing.tcl
# Ideal clocks and placement parasitics, so the figures are estimates.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach file [lsort [glob $library_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_256x32} {
  read_liberty $library_dir/$macro.lib
}

read_db $::env(ODB)
read_sdc flow/ucm_slice.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Report
puts "mode $::env(SIGNOFF_MODE)"
report_wns
report_tns
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -violators -format end
