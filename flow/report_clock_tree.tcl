# Clock tree insertion and skew
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Read one corner's views and the design
set corner $::env(QRD_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $lib_dir/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib*] \
    [glob $lib_dir/asap7sc7p5t_*_SLVT_${corner}_nldm_2*.lib*] [list $lib_dir/fakeram7_64x256.lib]] {
  read_liberty $lib
}
read_db $::env(QRD_ODB)
set mode func
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints orinoco_qrd.sdc]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if { [info exists ::env(QRD_SPEF)] } {
  read_spef $::env(QRD_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Arrival at every register and SRAM clock pin, by clock
set out [file join $::env(QRD_REPORTS) clock_tree_$corner.rpt]
set report [open $out w]
foreach clock {core_clk ring_clk} {
  set arrivals {}
  set untimed 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      lappend arrivals $arrival
    } else {
      incr untimed
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr { $sum + $arrival }]
  }
  set line [format "%s %s: %d clock pins (%d without a clock edge), insertion min %.1f p1 %.1f mean %.1f p99 %.1f max %.1f ps, skew %.1f ps (p1 to p99 %.1f ps)" \
    $corner $clock $count $untimed [lindex $arrivals 0] [lindex $arrivals [expr { $count / 100 }]] \
    [expr { $sum / $count }] [lindex $arrivals [expr { $count * 99 / 100 }]] [lindex $arrivals end] \
    [expr { [lindex $arrivals end] - [lindex $arrivals 0] }] \
    [expr { [lindex $arrivals [expr { $count * 99 / 100 }]] - [lindex $arrivals [expr { $count / 100 }]] }]]
  puts $line
  puts $report $line
}

# SRAM clock pins
foreach pin [get_pins -hierarchical */clk -filter "is_clock"] {
  set line [format "%s %s: %.1f ps" $corner [get_full_name $pin] [get_property $pin arrival_max_rise]]
  puts $line
  puts $report $line
}
close $report
report_clock_skew -digits 1 > [file join $::env(QRD_REPORTS) clock_skew_$corner.rpt]
puts "report_clock_tree: wrote $out"
