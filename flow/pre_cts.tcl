# ==============================================================================
# pre_cts.tcl: clock wire estimate and SRAM clock pins
# ==============================================================================

# The platform estimates clock wires at about 51 ohm/um, and the trunks run
# on M5 at 19, so the tree is sized with M5 parasitics
set_wire_rc -clock -layer M5

# The tree builder would put the SRAM clock pins on a macro tree of their own
# and delay the register tree to match it. The pins leave the clock net here,
# and post_cts.tcl connects each one to a leaf net of the register tree.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net   [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    error "pre_cts: [$inst getName] clk is not on the clk net"
  }
  $iterm disconnect
  lappend ::sram_clock_pins [$inst getName]
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clk net"
