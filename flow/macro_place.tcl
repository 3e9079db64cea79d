# SRAM placement
# The Gram buffer is a 2x2 block in the northwest, the R buffer a stack in the
# northeast. fakeram7 has every pin on its west edge, so MY faces them east, and
# every bank is mirrored so that no two columns face their pins into one channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]

# Find the banks by master and instance name
set gram {}
set rbuf {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] ne "fakeram7_64x256" } {
    continue
  }
  set name [$inst getName]
  if { [regexp {u_gram_buf\.[^\[\\]*\\?\[(\d+)} $name -> bank] } {
    dict set gram $bank $name
  } elseif { [regexp {u_r_buf\.[^\[\\]*\\?\[(\d+)} $name -> bank] } {
    dict set rbuf $bank $name
  } else {
    error "macro_place: SRAM $name is in neither buffer"
  }
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
}
if { [lsort [dict keys $gram]] ne {0 1 2 3} || [lsort [dict keys $rbuf]] ne {0 1} } {
  error "macro_place: expected Gram banks 0-3 and R banks 0-1, found [dict keys $gram] and [dict keys $rbuf]"
}

# Snap down to the placement sites
# In y the SRAMs go on a 2.16 um grid, where the rows (0.27 um) meet the M4
# tracks (0.048 um) that the SRAM pins must lie on.
set site [[lindex [$block getRows] 0] getSite]
set site_x [expr { [$site getWidth] / double($dbu) }]
set macro_y_step 2.16
proc snap_down { value origin step } {
  return [expr { $origin + floor(($value - $origin) / $step + 1e-6) * $step }]
}

# Rows of the two stacks, flush with the north edge
set upper_y [snap_down [expr { $core_uy - $height }] 0 $macro_y_step]
set lower_y [snap_down [expr { $upper_y - $height }] 0 $macro_y_step]

# Gram buffer, banks 0 and 1 flush west and banks 2 and 3 east of their 20 um channel
set gram_channel 20.0
set gram_east_x [expr { [snap_down [expr { $core_lx + $width + $gram_channel }] $core_lx $site_x] + $site_x }]
set places [list \
  [dict get $gram 0] $core_lx $upper_y MY \
  [dict get $gram 1] $core_lx $lower_y MY \
  [dict get $gram 2] $gram_east_x $upper_y MY \
  [dict get $gram 3] $gram_east_x $lower_y MY]

# R buffer, 15 um from the east edge for its output registers
set r_channel 15.0
set r_x [snap_down [expr { $core_ux - $r_channel - $width }] $core_lx $site_x]
lappend places \
  [dict get $rbuf 0] $r_x $upper_y MY \
  [dict get $rbuf 1] $r_x $lower_y MY

# Place and fix
foreach {name x y orient} $places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro_place: %-40s %s at (%.3f, %.3f)" $name $orient \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}

# Release the tie cells that the floorplan step put beside the unplaced SRAMs
# Their places are meaningless now, and the grid check would take them for
# cells off the rails. Global placement places them again.
set released 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus UNPLACED
    incr released
  }
}
puts "macro_place: released $released cells placed before the SRAMs"
