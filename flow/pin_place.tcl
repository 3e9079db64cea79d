# Pin edges
# The pins are placed by the flow's place_pins after this, within these regions:
# the channel stream west below the Gram buffer, the R stream east, and the
# ring, scan, clocks and resets south, with core_clk at the southwest end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr { [$die xMax] / double($dbu) }]
set die_uy [expr { [$die yMax] / double($dbu) }]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

proc ports_like { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if { ![llength $names] } {
    error "pin_place: no port matches $patterns"
  }
  return $names
}

# Bottom of the Gram buffer, found by query
set gram_bottom $core_uy
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_64x256" && [string match *u_gram_buf* [$inst getName]] } {
    set gram_bottom [expr { min($gram_bottom, [[$inst getBBox] yMin] / double($dbu)) }]
  }
}
set halo $::env(QRD_MACRO_HALO)

# Channel stream, west below the Gram buffer
set west_top [expr { $gram_bottom - 2 * $halo }]
set_io_pin_constraint -pin_names [ports_like $block {s_axis_*}] \
  -region left:[expr { $core_ly + 2 }]-$west_top

# R stream, east
set_io_pin_constraint -pin_names [ports_like $block {m_axis_*}] \
  -region right:[expr { $core_ly + 2 }]-[expr { $core_uy - 2 }]

# Clock and reset at the southwest corner
set_io_pin_constraint -pin_names core_clk -region bottom:$core_lx-[expr { $core_lx + 4 }]
set_io_pin_constraint -pin_names core_rst_n -region bottom:[expr { $core_lx + 4 }]-[expr { $core_lx + 12 }]

# Register ring in the south centre
set third [expr { ($core_ux - $core_lx) / 3 }]
set_io_pin_constraint -pin_names [ports_like $block {ring_*}] \
  -region bottom:[expr { $core_lx + $third }]-[expr { $core_lx + 2 * $third }]

# Scan, south
set_io_pin_constraint -pin_names [ports_like $block {scan_*}] \
  -region bottom:[expr { $core_lx + 12 }]-[expr { $core_ux - 2 }]
