# Before the clock tree

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. They join the register tree after it is built, ahead of
# the bank-side registers that drive them.
set block [ord::get_db_block]
set ::detached_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 930 "[$inst getName] has no clock net"
  }
  lappend ::detached_macro_clocks [$inst getName]
  $clock_pin disconnect
}
puts "Detached [llength $::detached_macro_clocks] macro clock pins from the clock tree"

# Estimate clock wires on M5
# The platform's default of 51 ohm/um overstates the clock wires, which run on M5 at
# about 19, and the tree then spreads its gated branches by about 150 ps.
set_wire_rc -clock -layer M5
