# Placement picture
# Writes the die, core, SRAM, cell and pin boxes of a database as text, for
# scripts/placement_picture.py, which draws them.
read_db $::env(QRD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(QRD_BOXES) w]

proc um { value } {
  global dbu
  return [format %.3f [expr { $value / double($dbu) }]]
}

# Outline
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set core [$block getCoreArea]
puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

# Instances
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    set kind macro
  } elseif { [[$inst getMaster] getType] eq "CORE_WELLTAP" || [[$inst getMaster] getType] eq "ENDCAP_PRE" } {
    continue
  } else {
    set kind cell
  }
  puts $out "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Pins
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}
close $out
