# Global-route layer adjustments
# Run 007 routed globally with the platform's flat 0.25 on M2 to M7 and no overflow,
# but detailed routing then left 25,001 violations after its first pass, two thirds
# of them on M2 around cell pins, while M4 to M7 carried 6 to 17% of the wiring.
# Less M2 and M3 capacity in the global router moves wires up and leaves the pins'
# tracks to the detailed router. They are set here and not in the floorplan's
# FASTROUTE_TCL, because global placement reads those and would inflate cells by them.
# QRD_GRT_ADJUST overrides the list for trials: "M2 0.5 M3 0.35 ...".
set qrd_adjust {M2 0.45 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
if {[info exists ::env(QRD_GRT_ADJUST)] && $::env(QRD_GRT_ADJUST) ne ""} {
  set qrd_adjust $::env(QRD_GRT_ADJUST)
}
foreach {layer adjust} $qrd_adjust {
  set_global_routing_layer_adjustment $layer $adjust
  puts "qrd: global-route adjustment $layer $adjust"
}

# Route the clock trunk on M6 and M7 with double spacing
# The global router puts every net of type CLOCK in the clock layer range, leaves
# included, and the leaves must stay low to reach the flops. The other clock nets
# are therefore typed as signals for global routing alone, and
# flow/post_global_route.tcl types them as clocks again.
# The ECO stage routes only what it changed, which leaves the clock nets alone, so
# it keeps the types and the rule as the routed database has them.
if { [info exists ::env(QRD_ECO_BASE)] } {
  return
}
set qrd_trunk_patterns {core_clk core_clk_trunk_* core_clk_gates_* core_clk_srams core_clk_srams_*}
# Twice the minimum width would be an even multiple of it, which M6.W.3 and M7.W.3
# forbid, so the rule doubles the spacing alone.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
set ::qrd_retyped_nets {}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set trunk 0
  foreach pattern $qrd_trunk_patterns {
    if { [string match $pattern [$net getName]] } {
      set trunk 1
    }
  }
  if { $trunk } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  } else {
    $net setSigType SIGNAL
    lappend ::qrd_retyped_nets [$net getName]
  }
}
if { $trunk_nets == 0 } {
  error "pre_global_route: no clock trunk net found"
}
puts "qrd: $trunk_nets clock trunk nets on M6 and M7, [llength $::qrd_retyped_nets] other clock nets routed as signals"
