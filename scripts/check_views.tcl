# Abstract and netlist check
# Run in openroad with QRD_VIEWS set to the views folder and QRD_ODB to the database they
# came from. Reads the abstract, the netlist with supply pins and both modes' constraints
# back, and compares them with the database and with the pin edges and layers of the
# floorplan.

proc finish { verdict {text ""} } {
  if { $text ne "" } {
    puts "check_views: $text"
  }
  puts "VIEWS ABSTRACT, NETLIST AND CONSTRAINTS $verdict"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

foreach name {QRD_VIEWS QRD_ODB FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    finish FAIL "set $name"
  }
}
set views $::env(QRD_VIEWS)
foreach file [list $views/orinoco_qrd.lef $views/orinoco_qrd_pwr.v $::env(QRD_ODB)] {
  if { ![file isfile $file] } {
    finish FAIL "no file $file"
  }
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set failed {}

# Read the database the views came from
set source_db [odb::dbDatabase_create]
odb::read_db $source_db $::env(QRD_ODB)
set source [[$source_db getChip] getBlock]
set dbu [$source getDbUnitsPerMicron]
set die [$source getDieArea]

# Read the abstract back
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $views/orinoco_qrd.lef
set db [ord::get_db]
set master [$db findMaster orinoco_qrd]
if { $master eq "NULL" } {
  finish FAIL "the abstract has no macro orinoco_qrd"
}
if { [$master getType] ne "BLOCK" } {
  lappend failed "class [$master getType], not BLOCK"
}
set width [$master getWidth]
set height [$master getHeight]
puts [format "check_views: abstract %.3f x %.3f um, %d pins" \
  [expr { $width / double($dbu) }] [expr { $height / double($dbu) }] [llength [$master getMTerms]]]
if { $width != [$die dx] || $height != [$die dy] } {
  lappend failed "size differs from the die [expr { [$die dx] / double($dbu) }] x [expr { [$die dy] / double($dbu) }]"
}

# Compare the pins with the database
# Stream pins lie on M4 on the west (channel) and east (R) edges, the others on M5 on the
# south edge, and the supplies on M8 and M9.
proc edge_of { box } {
  global width height
  if { [$box xMin] == 0 } { return west }
  if { [$box xMax] == $width } { return east }
  if { [$box yMin] == 0 } { return south }
  if { [$box yMax] == $height } { return north }
  return inside
}
set counts {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set bterm [$source findBTerm $name]
  if { $bterm eq "NULL" } {
    lappend failed "pin $name is not a port of the database"
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { [$mterm getSigType] in {POWER GROUND} } {
    if { [$mterm getSigType] ne [$bterm getSigType] } {
      lappend failed "$name is [$mterm getSigType] in the abstract, [$bterm getSigType] in the database"
    }
    set layers [lsort -unique [lmap box $boxes { lindex $box 0 }]]
    if { $layers ne {M8 M9} } {
      lappend failed "$name has shapes on $layers, not on M8 and M9"
    }
    dict incr counts "$name [join $layers { and }]"
    continue
  }
  if { [$mterm getIoType] ne [$bterm getIoType] } {
    lappend failed "$name is [$mterm getIoType] in the abstract, [$bterm getIoType] in the database"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { [lsort $boxes] ne [lsort $expected] } {
    lappend failed "$name: shapes $boxes in the abstract, $expected in the database"
  }
  if { [string match s_axis_* $name] } {
    set want "west M4"
  } elseif { [string match m_axis_* $name] } {
    set want "east M4"
  } else {
    set want "south M5"
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set found "[edge_of $box] [[$box getTechLayer] getName]"
      dict incr counts $found
      if { $found ne $want } {
        lappend failed "$name lies $found, not $want"
      }
    }
  }
}
set signal_ports 0
foreach bterm [$source getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    incr signal_ports
    if { [$master findMTerm [$bterm getName]] eq "NULL" } {
      lappend failed "port [$bterm getName] has no pin in the abstract"
    }
  }
}
dict for {place count} $counts {
  puts "check_views:   $count pins $place"
}

# Check the obstructions
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if { [$box xMin] > 0 || [$box yMin] > 0 || [$box xMax] < $width || [$box yMax] < $height } {
    lappend failed "obstruction on $layer does not cover the die"
  }
  lappend blocked $layer
}
set blocked [lsort -unique $blocked]
if { $blocked ne {M1 M2 M3 M4 M5 M6 M7} } {
  lappend failed "obstructions on $blocked, not on M1 to M7"
}
puts "check_views: obstructions over the die on [join $blocked {, }]"

# Read the netlist with supply pins back
foreach lef [concat [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] [list $lef_dir/fakeram7_64x256.lef]] {
  read_lef $lef
}
suppress_message ORD 2011
read_verilog $views/orinoco_qrd_pwr.v
link_design orinoco_qrd
set block [ord::get_db_block]
set insts [llength [$block getInsts]]
set source_insts [llength [$source getInsts]]
puts "check_views: netlist with supply pins, $insts instances, database $source_insts"
if { $insts != $source_insts } {
  lappend failed "the netlist with supply pins has $insts instances, the database $source_insts"
}
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set want [expr { $type eq "POWER" ? "VDD" : "VSS" }]
    if { $net eq "NULL" || [$net getName] ne $want } {
      incr unpowered
      if { $unpowered <= 5 } {
        puts "check_views:   [$inst getName]/[[$iterm getMTerm] getName] not on $want"
      }
    }
  }
}
if { $unpowered } {
  lappend failed "$unpowered supply pins of the netlist are not on VDD or VSS"
}
set ports [expr { [llength [$block getBTerms]] - 2 }]
if { $ports != $signal_ports } {
  lappend failed "the netlist with supply pins has $ports signal ports, the database $signal_ports"
}

# Read the constraints of both modes back at SS
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set used {}
foreach inst [$block getInsts] {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> suffix] } {
    dict set used [dict get {SL SLVT L LVT R RVT} $suffix] 1
  }
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt [dict keys $used] {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
foreach {mode period} {func 941 shift 10000} {
  set sdc $views/orinoco_qrd_$mode.sdc
  if { ![file isfile $sdc] } {
    lappend failed "no constraints $sdc"
    continue
  }
  if { [catch { read_sdc $sdc } message] } {
    lappend failed "cannot read $sdc: $message"
    continue
  }
  set found [get_property [get_clocks core_clk] period]
  if { abs($found - $period) > 0.01 } {
    lappend failed [format "%s gives core_clk a period of %.1f ps, not %d" $sdc $found $period]
  }
  set in [open $sdc]
  set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} [read $in]]]
  close $in
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin
    if { [get_pins -quiet $pin] eq "" } {
      lappend failed "$sdc: reference pin $pin not in the netlist"
    }
  }
  puts [format "check_views: %s constraints read, core_clk %.1f ps, %d reference pins" $mode $found [llength $references]]
}

if { [llength $failed] } {
  foreach text [lrange $failed 0 19] {
    puts "check_views: $text"
  }
  finish FAIL "[llength $failed] differences"
}
finish PASS "abstract matches the die and every port, netlist supplies every cell, both modes' constraints read"
