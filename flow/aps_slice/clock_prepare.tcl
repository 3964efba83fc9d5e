# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree's trunks run on
# M5, which has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well
# before the registers. Their pins leave the clock net here and clock.tcl
# hangs them on the register tree once it is built.
# The timer's own disconnect_pin is used, since the tree builder reads the
# timer's netlist and does not see a pin taken off in the database alone.
set clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::sram_clock_pins [$iterm getName]
  }
}
foreach pin $::sram_clock_pins {
  disconnect_pin [$clock_net getName] $pin
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off [$clock_net getName]"
