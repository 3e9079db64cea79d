# Supply check after the grid
# Stop the build on any instance whose supply pin has no net, or on a supply net
# that does not reach every instance.
set block [ord::get_db_block]

# Give M8 and M9 a resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Look for supply pins without a net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      puts "check_supply: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr floating
    }
  }
}
if { $floating } {
  error "check_supply: $floating supply pins without a net"
}

# Trace each supply net through the grid
foreach net {VDD VSS} {
  puts "check_supply: tracing $net"
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/supply_$net.rpt
}
puts "check_supply: every supply pin is connected"
