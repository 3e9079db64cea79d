# Slew after the ECO route
# The ECO's route also takes the unchanged nets across its changed cells, and a longer
# route can take one of them over the slew limit (run 019: 0.328 ns at SS on a Gram
# buffer read net, limit 0.32). Each driver of a net over the limit swaps to its SLVT
# flavour, which has the same outline and pins, so no wire changes. A flip-flop or a
# clock gate keeps its flavour, and any pin still over the limit fails the stage.
set eco_stage after
set eco_odb $::env(RESULTS_DIR)/6_1_fill.odb
set eco_spef $::env(OBJECTS_DIR)/6_eco_routed.spef
if { ![file isfile $eco_spef] } {
  error "eco_slew: no parasitics $eco_spef; flow/eco_extract.tcl writes them"
}
source $::env(QRD_FLOW_DIR)/eco_timing.tcl
set block [ord::get_db_block]

# List the pins over the limit
proc slew_violations { report } {
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set pins {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] } {
      set pin [get_pins -quiet $pin_name]
      if { $pin eq "" } {
        error "eco_slew: unknown pin $pin_name in $report"
      }
      lappend pins $pin
    } elseif { [string match "*VIOLATED*" $line] } {
      error "eco_slew: unparsed line in $report: $line"
    }
  }
  close $stream
  return $pins
}
set violations [slew_violations $::env(REPORTS_DIR)/6_eco_slew_routed.rpt]
puts "eco_slew: [llength $violations] pins over the slew limit"

# Swap each driver to SLVT
set swapped {}
foreach pin $violations {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if { [dict exists $swapped [$inst getName]] || [regexp {^(SDF|DFF|ICG)} $master] ||
         ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] } {
      continue
    }
    set twin [[ord::get_db] findMaster ${stem}SL]
    if { $twin eq "NULL" } {
      continue
    }
    $inst swapMaster $twin
    dict set swapped [$inst getName] "$master ${stem}SL"
  }
}

# Check the limit again
set remaining [slew_violations $::env(REPORTS_DIR)/6_eco_slew_swapped.rpt]
set summary [open $eco_summary a]
puts $summary "eco: [llength $violations] pins over the slew limit after the route, [dict size $swapped] drivers swapped to SLVT, [llength $remaining] pins over after"
dict for {name change} $swapped {
  puts $summary "swapped $name $change"
}
close $summary
puts "eco_slew: [dict size $swapped] drivers swapped to SLVT, [llength $remaining] pins still over the limit"
if { [llength $remaining] > 0 } {
  error "eco_slew: [llength $remaining] pins over the slew limit, listed in $::env(REPORTS_DIR)/6_eco_slew_swapped.rpt"
}
if { [dict size $swapped] > 0 } {
  log_cmd write_db $eco_odb
}
