# Via resistance for extraction
# The platform's LEF gives the cut layers no resistance, so extraction would count
# every via as a short, which hid up to 70 ps of slew on long nets in run 009. Take
# each via's resistance from the platform's RC settings (kilohms) onto its cut layer.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $stream] \n] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms] } {
    [[ord::get_db_tech] findLayer $via] setResistance [expr { $kilohms * 1000.0 }]
    incr vias
  }
}
close $stream
if { $vias == 0 } {
  error "via_resistance: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "via_resistance: $vias cut layers given the platform's via resistance"
