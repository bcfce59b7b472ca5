# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 to M6. Estimating them on M5 (19 ohm/um) keeps the builder from adding
# buffers for resistance that the routed tree will not have.
set_wire_rc -clock -layer M5

# RAM CLOCK PINS
# The tree builder would give the RAMs a macro tree of their own and clock them
# well ahead of the flops. Their clock pins leave the clock net here and join a
# leaf of the register tree after it is built.
set ::ram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend ::ram_clock_pins [$inst getName]
}
utl::info FLW 940 "Took [llength $::ram_clock_pins] RAM clock pins off the clock net."
