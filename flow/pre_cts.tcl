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

# Remove clock gates whose enable is tied high
# Synthesis can fold a gate's enable logic to 1 after the gate was inferred. Such a gate
# gates nothing, and the timer passes no rising edge through an ICG with ENA held high,
# so its registers would go untimed and the tree would not balance them. Their clock
# pins move to the gate's own clock net before the tree is built.
set block [ord::get_db_block]
set bypassed 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set enable [[$gate findITerm ENA] getNet]
  set tied_high 0
  if { $enable ne "NULL" && [llength [$enable getBTerms]] == 0 } {
    foreach iterm [$enable getITerms] {
      if { [$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]] } {
        set tied_high 1
      }
    }
  }
  if { !$tied_high } {
    continue
  }
  set clock [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [[$iterm getInst] getName] ne [$gate getName] } {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $clock
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated
  incr bypassed
}
puts "pre_cts: removed $bypassed clock gates whose enable is tied high"
