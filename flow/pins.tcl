# ==============================================================================
# pins.tcl: pin edges by interface
# ==============================================================================

# Requests enter on the west edge and results leave on the east edge, on M4.
# AXI4-Lite, scan, clocks and resets use M5 on the south edge, in the gap
# between the south bank pairs, with the clocks and resets at its centre.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The south gap lies between the second and third node banks of the south row
set core     [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set south    {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [$box yMax] < $middle_y} {
    lappend south [list [$box xMin] [$box xMax]]
  }
}
set south [lsort -integer -index 0 $south]
if {[llength $south] != 4} {
  error "pins: expected four node banks in the south row, found [llength $south]"
}

# Regions in um, 2 um clear of the banks
set gap_left   [expr {[lindex $south 1 1] / double($dbu) + 2}]
set gap_right  [expr {[lindex $south 2 0] / double($dbu) - 2}]
set gap_centre [expr {($gap_left + $gap_right) / 2}]

set_io_pin_constraint -region left:*  -pin_names [get_ports s_axis_req_*]
set_io_pin_constraint -region right:* -pin_names [get_ports m_axis_res_*]

set_io_pin_constraint -pin_names [get_ports {clk lite_clk rst_n lite_rst_n}] \
  -region bottom:[expr {$gap_centre - 2}]-[expr {$gap_centre + 2}]
set_io_pin_constraint -pin_names [get_ports s_axil_*] \
  -region bottom:$gap_left-[expr {$gap_centre - 3}]
set_io_pin_constraint -pin_names [get_ports scan_*] \
  -region bottom:[expr {$gap_centre + 3}]-$gap_right
