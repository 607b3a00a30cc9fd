# ==============================================================================
# pdn.tcl: power grid of the matcher slice
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Standard-cell grid
# ==============================================================================

# The M7 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps stand only between the reserved bands, which are a twelfth of the
# core width each, centred at 1/8, 3/8, 5/8 and 7/8 of it. The free stretches
# run from 0 to 1/12, 1/6 to 1/3, 5/12 to 7/12, 2/3 to 5/6 and 11/12 to 1 of
# the width, and each gets its own straps, 1 um clear of the bands. The pitch
# is a whole number of M7 tracks.
set block      [ord::get_db_block]
set core_width [expr {double([[$block getCoreArea] dx]) / [$block getDbUnitsPerMicron]}]

set m7_width   0.544
set m7_spacing 1.088
set m7_pitch   10.816
set m7_clear   1.0
set m7_pair    [expr {2 * $m7_width + $m7_spacing}]

foreach {start end} {0 1 2 4 5 7 8 10 11 12} {
  set left  [expr {$core_width * $start / 12 + $m7_clear}]
  set right [expr {$core_width * $end / 12 - $m7_clear}]
  set pairs [expr {int(($right - $left - $m7_pair) / $m7_pitch) + 1}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset [expr {$left + $m7_width / 2}] -number_of_straps $pairs -snap_to_grid -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces V6 cuts 34 nm apart, under the 45 nm that the DRC deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ==============================================================================
# Macro grid
# ==============================================================================

# M5 straps cross each macro's M4 supply rails and meet the M6 straps above
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram7_256x256 fakeram_256x128 fakeram7_256x32} -halo {1.08 1.08 1.08 1.08}

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
