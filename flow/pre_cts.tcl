# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while the tree is routed on M4 and
# above, where M5 has 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree builder
# Left on, they get a macro tree of their own that arrives far from the
# registers' tree. post_cts.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_64x256" } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    error "pre_cts: [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "pre_cts: took [llength $::sram_clock_pins] SRAM clock pins off the clock net"
