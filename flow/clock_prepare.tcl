# Clock tree preparation

# Price clock wires as M5: the platform's clock estimate is nearly three times its resistance
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off clk while the tree is built. The tree builder would put them on a
# macro tree of their own, clocked well before the flops beside them; they are hung on the
# register tree afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
puts "clock: [llength $::macro_clock_pins] SRAM clock pins taken off clk for the tree"
