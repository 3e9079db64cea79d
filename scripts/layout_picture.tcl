# Layout picture boxes
# Writes the outline, SRAMs, pins, cells with their nets and the planned clock tree of a
# routed database as text, for scripts/layout_picture.py, which sorts the cells into units
# and draws them.
read_db $::env(QRD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(QRD_BOXES) w]

proc um { value } {
  global dbu
  return [format %.3f [expr { $value / double($dbu) }]]
}

proc box_of { box } {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

proc centre_of { box } {
  return "[um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]"
}

# Outline
puts $out "die [box_of [$block getDieArea]]"
puts $out "core [box_of [$block getCoreArea]]"

# Pins
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$bterm getName] [box_of $box]"
    }
  }
}

# SRAMs and cells with the nets on their outputs and inputs
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  if { [$master isBlock] } {
    puts $out "macro $name [box_of [$inst getBBox]]"
    continue
  }
  if { [string match CORE_WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]
       || [string match CORE_SPACER* [$master getType]] } {
    incr skipped
    continue
  }
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      lappend outputs [$net getId]
    } else {
      lappend inputs [$net getId]
    }
  }
  puts $out "cell $name [$master getName] [box_of [$inst getBBox]] [join [concat $outputs -] ,] [join [concat $inputs -] ,]"
}

# Planned clock tree, from the pin to the clock gates and SRAMs
# The nets named core_clk* up to the gates are the planned ones; the tree builder's own
# nets behind each gate are left out.
foreach net [$block getNets] {
  set name [$net getName]
  if { ![string match core_clk* $name] || [string match core_clk_gated_* $name] } {
    continue
  }
  set driver ""
  foreach bterm [$net getBTerms] {
    set driver [centre_of [[lindex [$bterm getBPins] 0] getBBox]]
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [centre_of [[$iterm getInst] getBBox]]
    }
  }
  if { $driver eq "" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      set sink [$iterm getInst]
      puts $out "clock $name [[$sink getMaster] getName] $driver [centre_of [$sink getBBox]]"
    }
  }
}
close $out
puts "layout_picture: wrote $::env(QRD_BOXES), $skipped taps, end caps and fillers left out"
