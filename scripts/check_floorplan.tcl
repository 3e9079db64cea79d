# Floorplan and scan check
# Run in openroad with QRD_ODB set to the placed database. QRD_EXPECT may
# replace an expected pin edge, for example "s_axis_*=east", to see a miss.

set targets {
  aspect          1.3
  aspect_tol      0.02
  util_pct        54.0
  util_tol        1.0
  halo_um         2.0
  edge_gap_um     14.0
  gram_channel_um 20.0
  r_channel_um    15.0
  clock_corner_um 5.0
  top_layer       M7
}
set edges {
  s_axis_*   west
  m_axis_*   east
  ring_*     south
  scan_*     south
  core_clk   south
  core_rst_n south
  ring_clk   south
  ring_rst_n south
}
set edge_layers {west {M4 M6} east {M4 M6} south {M5 M7} north {M5 M7}}
# Flops that may stay without scan, by instance name
set scan_exceptions {}

set misses 0
proc passed { text } {
  puts "  ok    $text"
}
proc missed { text } {
  global misses
  puts "  MISS  $text"
  incr misses
}
proc verify { condition text } {
  if { [uplevel 1 [list expr $condition]] } {
    passed $text
  } else {
    missed $text
  }
}

# Overrides for a deliberate miss
if { [info exists ::env(QRD_EXPECT)] } {
  foreach item [split $::env(QRD_EXPECT) ","] {
    lassign [split $item "="] pattern edge
    dict set edges $pattern $edge
    puts "note: expecting $pattern on the $edge edge"
  }
}

# Read the flow settings
set project [file normalize [file join [file dirname [info script]] ..]]
set settings {}
set config [open [file join $project flow config.mk]]
while { [gets $config line] >= 0 } {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    error "check_floorplan: flow/config.mk sets no $name"
  }
  return [dict get $settings $name]
}

puts "Flow settings (flow/config.mk)"
verify {[setting MAX_ROUTING_LAYER] eq [dict get $targets top_layer]} \
  "signal routing stops at [setting MAX_ROUTING_LAYER] (target [dict get $targets top_layer])"
verify {[setting MIN_ROUTING_LAYER] in {M1 M2}} "lowest routing layer [setting MIN_ROUTING_LAYER]"
verify {[setting IO_PLACER_H] in [dict get $edge_layers west]} "west and east pins on [setting IO_PLACER_H]"
verify {[setting IO_PLACER_V] in [dict get $edge_layers south]} "south pins on [setting IO_PLACER_V]"
verify {[setting QRD_MACRO_HALO] == [dict get $targets halo_um]} "SRAM halo [setting QRD_MACRO_HALO] um"

# Load the placed design
if { ![info exists ::env(QRD_ODB)] || ![file exists $::env(QRD_ODB)] } {
  error "check_floorplan: set QRD_ODB to the placed database"
}
read_db $::env(QRD_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
proc um { value } {
  global dbu
  return [expr { $value / $dbu }]
}
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_w [expr { $core_ux - $core_lx }]
set core_h [expr { $core_uy - $core_ly }]
set core_area [expr { $core_w * $core_h }]
puts "Design $::env(QRD_ODB)"
puts [format "  core %.2f x %.2f um (%.0f um2)" $core_w $core_h $core_area]

# Outline
puts "Outline"
set aspect [expr { $core_w / $core_h }]
verify {abs($aspect - [dict get $targets aspect]) <= [dict get $targets aspect_tol]} \
  [format "core aspect %.3f:1 (target %.1f:1)" $aspect [dict get $targets aspect]]

# Utilization of the scan netlist, as the floorplan counts it
set floorplan_odb [file join [file dirname $::env(QRD_ODB)] 2_1_floorplan.odb]
if { ![file exists $floorplan_odb] } {
  error "check_floorplan: no $floorplan_odb for the scan netlist's area"
}
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $floorplan_odb
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set util [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "  scan netlist: %.0f um2 of cells, %.0f um2 of SRAM" $cell_area $macro_area]
puts "Utilization"
verify {abs($util - [dict get $targets util_pct]) <= [dict get $targets util_tol]} \
  [format "flow utilization %.1f%% (target %.0f%% within %.0f)" $util \
    [dict get $targets util_pct] [dict get $targets util_tol]]

# Placed utilization, for the record
set placed_area 0.0
set placed_macro 0.0
set flops {}
set gates {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set placed_macro [expr { $placed_macro + $area }]
  } else {
    set placed_area [expr { $placed_area + $area }]
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set name [$master getName]
  if { [regexp {^(DFF|SDF|DHL|DLL)} $name] } {
    lappend flops $inst
  } elseif { [string match ICG* $name] } {
    lappend gates $inst
  }
}
puts [format "  placed utilization %.1f%% (cells, taps and buffers %.0f um2)" \
  [expr { 100.0 * ($placed_area + $placed_macro) / $core_area }] $placed_area]
verify {$unplaced == 0} "every instance placed ($unplaced not)"

# SRAMs
puts "SRAMs"
set halo [dict get $targets halo_um]
set site [[lindex [$block getRows] 0] getSite]
set site_x [um [$site getWidth]]
set site_y [um [$site getHeight]]
set flush_gap [expr { $halo + $site_y }]
set m4_pitch [um [[[ord::get_db_tech] findLayer M4] getPitchY]]
proc on_grid { value origin step } {
  set steps [expr { ($value - $origin) / $step }]
  return [expr { abs($steps - round($steps)) < 1e-3 }]
}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
verify {[llength $macros] == 6} "[llength $macros] SRAMs"
set boxes {}
set gram_boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  dict set boxes $name [list $lx $ly $ux $uy]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  puts [format "  %s %s %s at (%.3f, %.3f)" $name $orient $status $lx $ly]
  verify {$status in {FIRM LOCKED COVER}} "$name is fixed"
  verify {[$box xMin] == round([$box xMin]) && [$box yMin] == round([$box yMin])} \
    "$name on the manufacturing grid"
  verify {[on_grid $lx $core_lx $site_x] && [on_grid $ly $core_ly $site_y]} "$name on the site grid"
  verify {[on_grid $ly 0 $m4_pitch]} "$name pins on the M4 tracks"
  verify {$lx >= $core_lx - 1e-6 && $ly >= $core_ly - 1e-6 && $ux <= $core_ux + 1e-6 && $uy <= $core_uy + 1e-6} \
    "$name inside the core"

  # Flush with each core edge, or at least 14 um from it
  # Flush means that no row fits between, so no cell stands there without a tap.
  foreach {edge gap} [list west [expr { $lx - $core_lx }] east [expr { $core_ux - $ux }] \
      south [expr { $ly - $core_ly }] north [expr { $core_uy - $uy }]] {
    verify {$gap < $flush_gap || $gap >= [dict get $targets edge_gap_um]} \
      [format "$name %.3f um from the $edge edge (under %.2f or at least %.0f)" $gap $flush_gap [dict get $targets edge_gap_um]]
  }

  # Expected bank, place and orientation
  if { [regexp {u_gram_buf\.[^\[\\]*\\?\[(\d+)} $name -> bank] } {
    dict set gram_boxes $bank [list $lx $ly $ux $uy]
    verify {$orient eq "MY"} "Gram bank $bank is $orient (target MY)"
    verify {$ux <= $core_lx + $core_w / 2 && ($ly + $uy) / 2 >= $core_ly + $core_h / 2} "Gram bank $bank in the northwest"
    if { $bank % 2 == 0 } {
      verify {$core_uy - $uy < $flush_gap} "Gram bank $bank flush with the north edge"
    }
    if { $bank < 2 } {
      verify {$lx - $core_lx < $site_x} "Gram bank $bank flush with the west edge"
    }
  } elseif { [regexp {u_r_buf\.[^\[\\]*\\?\[(\d+)} $name -> bank] } {
    verify {$orient eq "MY"} "R bank $bank is $orient (target MY)"
    verify {$lx >= $core_lx + $core_w / 2 && ($ly + $uy) / 2 >= $core_ly + $core_h / 2} "R bank $bank in the northeast"
    if { $bank == 0 } {
      verify {$core_uy - $uy < $flush_gap} "R bank $bank flush with the north edge"
    }
    verify {$core_ux - $ux >= [dict get $targets r_channel_um] - 1e-6 && $core_ux - $ux < [dict get $targets r_channel_um] + $site_x} \
      [format "R bank $bank leaves a %.2f um channel at the east edge" [expr { $core_ux - $ux }]]
  } else {
    missed "$name belongs to neither buffer"
  }
}

# Gram channel
if { ![dict exists $gram_boxes 0] || ![dict exists $gram_boxes 2] } {
  error "check_floorplan: Gram banks 0 and 2 not found"
}
set gram_west [lindex [dict get $gram_boxes 0] 2]
set gram_east [lindex [dict get $gram_boxes 2] 0]
set channel [expr { $gram_east - $gram_west }]
verify {$channel >= [dict get $targets gram_channel_um] - 1e-6 && $channel < [dict get $targets gram_channel_um] + $site_x} \
  [format "Gram channel %.2f um (target %.0f)" $channel [dict get $targets gram_channel_um]]

# Overlaps between SRAMs
set names [dict keys $boxes]
set overlaps 0
for { set i 0 } { $i < [llength $names] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $names] } { incr j } {
    lassign [dict get $boxes [lindex $names $i]] ax0 ay0 ax1 ay1
    lassign [dict get $boxes [lindex $names $j]] bx0 by0 bx1 by1
    if { $ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6 } {
      incr overlaps
    }
  }
}
verify {$overlaps == 0} "no SRAMs overlap ($overlaps pairs do)"

# Halo: no row and no cell within it
set row_hits 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {name macro_box} $boxes {
    lassign $macro_box lx ly ux uy
    if { [um [$box xMin]] < $ux + $halo - 1e-6 && [um [$box xMax]] > $lx - $halo + 1e-6 &&
         [um [$box yMin]] < $uy + $halo - 1e-6 && [um [$box yMax]] > $ly - $halo + 1e-6 } {
      incr row_hits
    }
  }
}
verify {$row_hits == 0} "no placement row within the ${halo} um halo ($row_hits rows)"
# Cells in the halo, once the placement is legal
if { [catch { check_placement } message] } {
  puts "  note  placement not legal yet (global placement), so the rows alone keep the halo"
} else {
  set cell_hits 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    foreach {name macro_box} $boxes {
      lassign $macro_box lx ly ux uy
      if { [um [$box xMin]] < $ux + $halo - 1e-6 && [um [$box xMax]] > $lx - $halo + 1e-6 &&
           [um [$box yMin]] < $uy + $halo - 1e-6 && [um [$box yMax]] > $ly - $halo + 1e-6 } {
        incr cell_hits
        if { $cell_hits <= 5 } {
          puts "        [$inst getName] lies within the halo of $name"
        }
      }
    }
  }
  verify {$cell_hits == 0} "no cell within the ${halo} um halo ($cell_hits cells)"
}

# Pins
puts "Pins"
set die [$block getDieArea]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set signal_pins 0
set placed_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  set layers {}
  set pin_edges {}
  set xs {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      lappend xs $x0
      if { abs($x0 - $die_lx) < 1e-3 } {
        lappend pin_edges west
      } elseif { abs($x1 - $die_ux) < 1e-3 } {
        lappend pin_edges east
      } elseif { abs($y0 - $die_ly) < 1e-3 } {
        lappend pin_edges south
      } elseif { abs($y1 - $die_uy) < 1e-3 } {
        lappend pin_edges north
      } else {
        lappend pin_edges inside
      }
    }
  }
  set layers [lsort -unique $layers]
  set pin_edges [lsort -unique $pin_edges]
  if { ![llength $pin_edges] } {
    missed "$name has no pin shape"
    continue
  }
  if { $type eq "POWER" || $type eq "GROUND" } {
    verify {$layers eq "M9"} "supply $name pins on $layers (target M9)"
    continue
  }
  incr signal_pins
  set want ""
  foreach {pattern edge} $edges {
    if { [string match $pattern $name] } {
      set want $edge
    }
  }
  if { $want eq "" } {
    missed "$name has no expected edge"
    continue
  }
  if { [llength $pin_edges] != 1 || $pin_edges ne $want } {
    missed "$name on the [join $pin_edges {, }] edge (target $want)"
  } elseif { [llength $layers] != 1 || $layers ni [dict get $edge_layers $want] } {
    missed "$name on $layers (target [join [dict get $edge_layers $want] { or }])"
  } else {
    dict incr placed_pins "$want [join $layers]"
  }
  if { $name eq "core_clk" && [llength $xs] } {
    set offset [expr { [lindex $xs 0] - $die_lx }]
    verify {$offset <= [dict get $targets clock_corner_um]} \
      [format "core_clk %.2f um from the southwest corner (at most %.0f)" $offset [dict get $targets clock_corner_um]]
  }
}
dict for {place count} $placed_pins {
  passed "$count pins on the $place"
}
puts "  $signal_pins signal pins"

# Scan
# A pin counts as on scan_en when buffers alone lie between it and the port.
puts "Scan"
proc from_port { net } {
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set plain {}
set scan 0
set se_off 0
foreach inst $flops {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr scan
    if { [from_port [[$inst findITerm SE] getNet]] ne "scan_en" } {
      incr se_off
    }
  } elseif { [$inst getName] ni $scan_exceptions } {
    lappend plain [$inst getName]
  }
}
verify {[llength $plain] == 0} "$scan of [llength $flops] flops are scan flops, [llength $scan_exceptions] listed exceptions"
foreach name [lrange $plain 0 9] {
  puts "        plain flop $name"
}
verify {$se_off == 0} "every scan flop's SE on scan_en ($se_off not)"
set gate_off 0
foreach gate $gates {
  if { [from_port [[$gate findITerm SE] getNet]] ne "scan_en" } {
    incr gate_off
    if { $gate_off <= 5 } {
      puts "        clock gate [$gate getName] has SE off scan_en"
    }
  }
}
verify {$gate_off == 0} "every clock gate's SE on scan_en ([llength $gates] gates, $gate_off not)"

# Verdict
if { $misses } {
  puts "check_floorplan: FAIL, $misses misses"
  exit 1
}
puts "check_floorplan: PASS"
