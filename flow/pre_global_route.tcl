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
