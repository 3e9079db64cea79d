# Clock tree stage figures
# Run in openroad with QRD_ODB set to a placed database, usually 4_cts.odb. Prints the
# buffers that the tree stage added and the densest 10 um squares of standard cells.

proc finish { verdict {text ""} } {
  if { $text ne "" } {
    puts "tree_figures: $text"
  }
  puts "TREE FIGURES $verdict"
  exit [expr { $verdict eq "DONE" ? 0 : 1 }]
}

if { ![info exists ::env(QRD_ODB)] || ![file isfile $::env(QRD_ODB)] } {
  finish FAIL "set QRD_ODB to an existing database"
}
if { [catch { read_db $::env(QRD_ODB) } message] } {
  finish FAIL "cannot read $::env(QRD_ODB): $message"
}
puts "tree_figures: $::env(QRD_ODB)"
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# Count cells by role
set counts [dict create cells 0 delay 0 hold 0 gates 0 tree 0]
set macros {}
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros [$inst getBBox]
    continue
  }
  set name [$inst getName]
  set cell [$master getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $cell] } {
    continue
  }
  dict incr counts cells
  if { [string match clock_delay_* $name] } {
    dict incr counts delay
  } elseif { [regexp {^hold[0-9]+$} $name] } {
    dict incr counts hold
  } elseif { [string match ICG* $cell] } {
    dict incr counts gates
  } elseif { [regexp {^(clkbuf|clkload|core_clk_|ring_clk_)} $name] } {
    dict incr counts tree
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if { [llength $macros] != 6 } {
  finish FAIL "expected 6 SRAMs, found [llength $macros]"
}
puts [format "  standard cells %d (taps, fill and decap left out)" [dict get $counts cells]]
puts [format "  clock gates %d, tree buffers %d, delay buffers %d, hold buffers %d" \
  [dict get $counts gates] [dict get $counts tree] [dict get $counts delay] [dict get $counts hold]]

# Sum cell area in 10 um squares
set step [expr { int(10 * $dbu) }]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
array set area {}
foreach box $boxes {
  lassign $box ax ay bx by
  for { set i [expr { ($ax - $x0) / $step }] } { $i <= ($bx - 1 - $x0) / $step } { incr i } {
    for { set j [expr { ($ay - $y0) / $step }] } { $j <= ($by - 1 - $y0) / $step } { incr j } {
      set left [expr { $x0 + $i * $step }]
      set bottom [expr { $y0 + $j * $step }]
      set width [expr { min($bx, $left + $step) - max($ax, $left) }]
      set height [expr { min($by, $bottom + $step) - max($ay, $bottom) }]
      if { $width > 0 && $height > 0 } {
        set key $i,$j
        if { ![info exists area($key)] } {
          set area($key) 0.0
        }
        set area($key) [expr { $area($key) + double($width) * $height }]
      }
    }
  }
}

# Rank the squares clear of the SRAMs
set squares {}
for { set i 0 } { $i < [$core dx] / $step } { incr i } {
  for { set j 0 } { $j < [$core dy] / $step } { incr j } {
    set left [expr { $x0 + $i * $step }]
    set bottom [expr { $y0 + $j * $step }]
    set covered 0
    foreach box $macros {
      if { $left < [$box xMax] && $left + $step > [$box xMin] &&
           $bottom < [$box yMax] && $bottom + $step > [$box yMin] } {
        set covered 1
      }
    }
    if { $covered } {
      continue
    }
    set used [expr { [info exists area($i,$j)] ? $area($i,$j) : 0.0 }]
    lappend squares [list [expr { 100.0 * $used / $step / $step }] [expr { $left / $dbu }] [expr { $bottom / $dbu }]]
  }
}
if { [llength $squares] == 0 } {
  finish FAIL "no 10 um square clear of the SRAMs"
}
set squares [lsort -real -decreasing -index 0 $squares]
puts "  densest of [llength $squares] 10 um squares clear of the SRAMs"
foreach square [lrange $squares 0 4] {
  lassign $square percent x y
  puts [format "    %5.1f%%  x %.1f to %.1f, y %.1f to %.1f um" $percent $x [expr { $x + 10 }] $y [expr { $y + 10 }]]
}
finish DONE
