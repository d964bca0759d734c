# SRAM CLOCK PINS
# Left on the clock net, the SRAMs would share a macro tree with the tiles and be clocked well ahead
# of the registers. Their clock pins are taken off here and hung on the register tree after it is
# built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins $pin
  $pin disconnect
}
utl::info FLW 330 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net."

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and M5, so it is built
# with M5's resistance.
set_wire_rc -clock -layer M5
