# Timing ECO on the routed database

# Find the inputs
set base [file join [file dirname $::env(RESULTS_DIR)] base]
if { [info exists ::env(QRD_ECO_BASE)] && $::env(QRD_ECO_BASE) ne "" } {
  set base $::env(QRD_ECO_BASE)
}
set eco_odb $base/6_final.odb
set input_sdc $base/6_final.sdc
foreach path [list $eco_odb $input_sdc] {
  if { ![file isfile $path] } {
    error "eco: no file $path"
  }
}
set output $::env(RESULTS_DIR)/6_0_eco.odb
file delete -force $output $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc
set start_time [clock seconds]
puts "eco: $eco_odb"

# Report the violations before
set eco_stage before
source $::env(QRD_FLOW_DIR)/eco_timing.tcl
set block [ord::get_db_block]
set summary [open $eco_summary w]
puts $summary "eco: $eco_odb"
close $summary
set worst [report_modes]

# Find the nets over the slew limit on extracted parasitics
# Repair below sees the nets on global-route estimates, which read far less slew
# than extraction on long nets: it found one pin of run 009 over the limit where
# sign-off found 67 on two scan-enable nets (0.393 ns). They are split below.
set slew_report $::env(REPORTS_DIR)/6_eco_slew.rpt
sta::redirect_file_begin $slew_report
report_check_types -max_slew -violators
sta::redirect_file_end
set slew_nets {}
set stream [open $slew_report]
foreach line [split [read $stream] \n] {
  if { [regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] } {
    set pin [get_pins -quiet $pin_name]
    if { $pin ne "" } {
      set net [get_nets -quiet -of_objects $pin]
      if { $net ne "" } {
        dict incr slew_nets [get_full_name $net]
      }
    }
  }
}
close $stream
puts "eco: [dict size $slew_nets] nets over the slew limit: [dict keys $slew_nets]"
set summary [open $eco_summary a]
puts $summary "eco: [dict size $slew_nets] nets over the slew limit on extracted parasitics"
close $summary

# Pass an unchanged database on
# The variant is written even when nothing fails, so that its report and GDS
# targets always have their inputs. The route step then has nothing to do.
if { $worst >= 0 && [dict size $slew_nets] == 0 } {
  puts "eco: no violations, so the eco variant is the input unchanged"
  file copy -force $eco_odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $input_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  set summary [open $eco_summary a]
  puts $summary "eco: no violations, input passed on unchanged"
  close $summary
  exit
}

# Remove the fill
remove_fillers

# Start the incremental global route
# The routes that the router takes from a routed database miss pins, and repair
# stops on them with RSZ-0074. They are cleared, and the router loads them again
# from the stored guides when asked whether it has routes. Repair then estimates
# the nets that it changes from global routes and keeps the extracted parasitics
# of every other net.
source_step_tcl PRE GLOBAL_ROUTE
log_cmd global_route -start_incremental
grt::clear_route_guides
grt::have_routes
est::set_parasitics_src global_routing

# Record cells and connections
proc cell_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set connections {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set connections [$net getName] [net_pins $net]
  }
}

# Outline of a master's pins and obstructions on the routing and cut layers
proc routing_outline { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getType] in {ROUTING CUT} } {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

# Keep repair to masters with stored access points
# A master that no placed cell uses, nor another master of the same outline, has
# no access points in the database, and the router would then find pin access for
# every cell again (70 CPU minutes). Repair may not pick such a master.
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$inst getPinAccessIdx] >= 0 && ![dict exists $placed [$master getName]] } {
    dict set placed [$master getName] [routing_outline $master]
  }
}
set placed_outlines {}
dict for {name outline} $placed {
  dict set placed_outlines $outline 1
}
set barred {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] eq "CORE" && ![dict exists $placed [$master getName]] &&
         ![dict exists $placed_outlines [routing_outline $master]] } {
      lappend barred [$master getName]
    }
  }
}
if { [llength $barred] > 0 } {
  set_dont_use $barred
}
puts "eco: repair may not pick [llength $barred] masters without stored access points"

# Repair func setup and hold
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set hold_margin [expr { [env_var_exists_and_non_empty QRD_ECO_HOLD_MARGIN] ? $::env(QRD_ECO_HOLD_MARGIN) : 5 }]
set setup_margin [expr { [env_var_exists_and_non_empty QRD_ECO_SETUP_MARGIN] ? $::env(QRD_ECO_SETUP_MARGIN) : 0 }]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Split each net over the slew limit
# The loads beyond the median distance from the driver move to a copy of the
# driver, placed at their centroid and fed from the driver's net.
set slew_buffers 0
foreach net_name [dict keys $slew_nets] {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    puts "eco: no net $net_name in the database, not split"
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] < 4 || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    puts "eco: net $net_name is not a buffer's net of four loads or more, not split"
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set ranked {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend ranked [list [expr { abs($x - $driver_x) + abs($y - $driver_y) }] $iterm $x $y]
  }
  set far [lrange [lsort -integer -index 0 $ranked] [expr { [llength $ranked] / 2 }] end]
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    incr sum_x [lindex $entry 2]
    incr sum_y [lindex $entry 3]
  }
  set name eco_slew_buffer_$slew_buffers
  set inst [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $branch
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $branch
  }
  $inst setLocation [expr { $sum_x / [llength $far] }] [expr { $sum_y / [llength $far] }]
  $inst setPlacementStatus PLACED
  puts "eco: split $net_name, [llength $far] of [llength $loads] loads behind $name"
  incr slew_buffers
}

# Buffer a register's clock far from its leaf driver
# The placer left one register of run 009 88 um from the leaf buffer that the tree
# builder gave it, and sign-off read 89 ps of clock slew there at TT against 60. A
# tree buffer halfway takes half the wire, and repair below meets the latency change.
set clock_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set far_clock_um 70
set dbu [$block getDbUnitsPerMicron]
set clock_buffers 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) <= $far_clock_um } {
      continue
    }
    set name eco_clock_buffer_$clock_buffers
    set inst [odb::dbInst_create $block $clock_master $name]
    set clock_net [odb::dbNet_create $block ${name}_net]
    $clock_net setSigType CLOCK
    $iterm disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $clock_net
    $iterm connect $clock_net
    $inst setLocation [expr { int(($x + $driver_x) / 2) }] [expr { int(($y + $driver_y) / 2) }]
    $inst setPlacementStatus PLACED
    puts [format "eco: clock buffer %s for %s, %.1f um from %s" $name [[$iterm getInst] getName] \
      [expr { (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) }] [[$driver getInst] getName]]
    incr clock_buffers
  }
}
puts "eco: $clock_buffers clock buffers for registers over $far_clock_um um from their leaf driver"

# Move a leaf buffer of the tree towards its registers
# Run 020's tree left the leaf buffers of the clock gate core_clk_gated_88 beside
# their gate's first buffer and their registers (u_factor.r_word) 40 to 53 um east of
# them, on nets of M2 and M3, and sign-off read up to 71.7 ps of clock slew at TT on
# the 12 registers of one leaf against 60 (57.7 ps on the next leaf, whose registers
# lie 52.6 um away, and 41.2 ps at 42.8 um). A leaf buffer of the tree whose loads are
# all scan flip-flops, but for the tree builder's dummy loads (clkload*), with their
# centroid more than far_leaf_um from it, moves halfway towards that centroid. Its own
# net is then about half as long, and the other half goes ahead of it, where it loads
# one buffer input instead of the registers. Repair below meets the latency change.
# On run 020 this moved the five leaf buffers of that gate, 45 to 59 um from their
# registers.
set far_leaf_um 45
set moved_leaves 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] == 0 || ![string match clkbuf_* [[$driver getInst] getName]] } {
    continue
  }
  set registers 0
  set others 0
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    if { [string match clkload* [[$iterm getInst] getName]] } {
      continue
    }
    if { ![string match SDF* [[[$iterm getInst] getMaster] getName]] } {
      incr others
      break
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr registers
  }
  if { $others > 0 || $registers == 0 } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set centre_x [expr { $sum_x / $registers }]
  set centre_y [expr { $sum_y / $registers }]
  set distance [expr { (abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu) }]
  if { $distance <= $far_leaf_um } {
    continue
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  $inst setLocation [expr { $x + ($centre_x - $driver_x) / 2 }] [expr { $y + ($centre_y - $driver_y) / 2 }]
  $inst setPlacementStatus PLACED
  puts [format "eco: leaf buffer %s moved %.1f um towards its %d registers, %.1f um away" \
    [$inst getName] [expr { $distance / 2 }] $registers $distance]
  incr moved_leaves
}
puts "eco: $moved_leaves leaf buffers moved towards registers over $far_leaf_um um away"
set summary [open $eco_summary a]
puts $summary "eco: $moved_leaves leaf buffers of the tree moved towards registers over $far_leaf_um um away"
close $summary

# Repair slew and capacitance first
# Run 009's routed database had 67 pins over the slew limit at SS, up to 0.39 ns on
# a BUFx10 that drove 81 scan enables over 51 um: cells moved after the placement's
# repair, which had aimed 10% low on estimated wires.
log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
log_cmd repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose

# Repair shift hold
hold_scan_enable shift
if { [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin } {
  log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
}
hold_scan_enable func

# Find the cells that repair added or changed
proc changed_cells { block cells } {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst] } {
      lappend changed $inst
    }
  }
  return $changed
}
set repaired [changed_cells $block $cells]
puts "eco: repair added or changed [llength $repaired] cells"

# Legalise the new and resized cells alone
# Every other placed cell is LOCKED for the legaliser and PLACED again after it.
set moving {}
foreach inst $repaired {
  dict set moving [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Record the changes
proc is_buffer { master } {
  return [regexp {^(BUF|HB[0-9])} $master]
}

set changed [changed_cells $block $cells]
set present {}
set sized {}
set added {}
set moved 0
foreach inst $changed {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $cells $name] } {
    lappend added "$name $master"
  } elseif { [lindex [dict get $cells $name] 0] ne $master } {
    lappend sized "$name [lindex [dict get $cells $name] 0] $master"
  } else {
    incr moved
  }
}
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
}
set removed {}
dict for {name state} $cells {
  if { ![dict exists $present $name] && ![string match FILLER* [lindex $state 0]] } {
    lappend removed "$name [lindex $state 0]"
  }
}
set added_buffers 0
foreach entry $added {
  incr added_buffers [is_buffer [lindex $entry 1]]
}
set removed_buffers 0
foreach entry $removed {
  incr removed_buffers [is_buffer [lindex $entry 1]]
}
set summary [open $eco_summary a]
puts $summary [format "eco: %d cells sized, %d added (%d buffers), %d removed (%d buffers), %d moved by the legaliser" \
  [llength $sized] [llength $added] $added_buffers [llength $removed] $removed_buffers $moved]
foreach entry $sized {
  puts $summary "sized   $entry"
}
foreach entry $added {
  puts $summary "added   $entry"
}
foreach entry $removed {
  puts $summary "removed $entry"
}
close $summary
puts "eco: [llength $sized] cells sized, [llength $added] added, [llength $removed] removed, $moved moved"

# Destroy the wires of the changed nets
# A net is routed again when its pins changed or one of its cells was added,
# resized or moved. The detailed router keeps every other wire as it is.
set reroute {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] ni {POWER GROUND} &&
       (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]) } {
    dict set reroute $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set reroute [$net getName] $net
    }
  }
}
dict for {name net} $reroute {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
# A net can also lose its wire in repair with its pins and cells as before: in run
# 010's ECO, scan_in_4_buffered, whose load was the one hold endpoint, came out of
# repair with the same two pins, no changed cell and no wire, so its guides were
# cleared below and the router left it open. Every signal net of two pins or more
# without a wire is routed again.
set lost_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" &&
       [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 &&
       ![dict exists $reroute [$net getName]] } {
    dict set reroute [$net getName] $net
    puts "eco: net [$net getName] lost its wire in repair, routed again"
    incr lost_wires
  }
}
puts "eco: $lost_wires nets lost their wires in repair with their pins unchanged"

# Route again the nets that run across a changed cell
# The router keeps a net without guides as it is. In run 018's ECO, five passes left
# 11 shorts on M2 and M3, each between a net of a cell that the ECO added or sized and
# an unchanged net routed across that cell or beside it. An unchanged net with a wire
# or via on M1 to M3 within 50 nm of a changed cell is therefore routed again on its
# own guides from the flow's global route (1,133 nets on run 018's ECO, found in
# half a minute).
proc nets_across_cells { block cells skip } {
  set bin [expr { 5 * [$block getDbUnitsPerMicron] }]
  set margin [expr { [$block getDbUnitsPerMicron] / 20 }]
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    set cell [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
    for { set x [expr { [lindex $cell 0] / $bin }] } { $x <= [lindex $cell 2] / $bin } { incr x } {
      for { set y [expr { [lindex $cell 1] / $bin }] } { $y <= [lindex $cell 3] / $bin } { incr y } {
        dict lappend boxes "$x $y" $cell
      }
    }
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]] } {
      continue
    }
    $decoder begin $wire
    set previous {}
    while { 1 } {
      set opcode [$decoder next]
      if { $opcode == $::odb::dbWireDecoder_END_DECODE } {
        break
      }
      if { $opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE] } {
        set previous {}
        continue
      }
      if { $opcode ni [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] } {
        continue
      }
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      if { $previous eq {} || $layer ni {M1 M2 M3} } {
        set segment [list $x $y $x $y]
      } else {
        lassign $previous px py
        set segment [list [expr { min($x, $px) }] [expr { min($y, $py) }] [expr { max($x, $px) }] [expr { max($y, $py) }]]
      }
      set previous [list $x $y]
      if { $layer ni {M1 M2 M3} && $opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT] } {
        continue
      }
      lassign $segment lx ly ux uy
      set hit 0
      for { set bx [expr { $lx / $bin }] } { $bx <= $ux / $bin && !$hit } { incr bx } {
        for { set by [expr { $ly / $bin }] } { $by <= $uy / $bin && !$hit } { incr by } {
          if { ![dict exists $boxes "$bx $by"] } {
            continue
          }
          foreach cell [dict get $boxes "$bx $by"] {
            lassign $cell cx0 cy0 cx1 cy1
            if { $lx <= $cx1 && $ux >= $cx0 && $ly <= $cy1 && $uy >= $cy0 } {
              set hit 1
              break
            }
          }
        }
      }
      if { $hit } {
        lappend found $net
        break
      }
    }
  }
  return $found
}
set crossing [nets_across_cells $block $changed $reroute]
foreach net $crossing {
  odb::dbWire_destroy [$net getWire]
  dict set reroute [$net getName] $net
}
puts "eco: [llength $crossing] unchanged nets across changed cells to route again"

# Route again every net of a cell that the router found without access
# Run 020's ECO route stopped three times in its third pass on DRT-1231, "Pin
# u_gram_array.assembly_word[245]$_DFF_P_/SI does not have access point": an
# unchanged flip-flop whose clock and scan-enable nets were routed again beside two
# added buffers, while its scan-input net kept its wire and had no guides. The stage
# (flow/flow.mk) then adds each such pin to 6_0_eco_access_pins.txt in this variant's
# results and repairs again, and every net of that pin's cell is routed again on its
# own guides from the flow's global route. The file is emptied at each start of the
# stage, so the list is found again from the same repair on a rebuild.
set access_file $::env(RESULTS_DIR)/6_0_eco_access_pins.txt
set access_nets 0
if { [file isfile $access_file] } {
  set stream [open $access_file]
  set access_lines [split [string trim [read $stream]] \n]
  close $stream
  foreach line $access_lines {
    set line [string trim $line]
    if { $line eq "" } {
      continue
    }
    set inst_name [string range $line 0 [expr { [string last / $line] - 1 }]]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      error "eco: no cell $inst_name for the pin $line in $access_file"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $reroute [$net getName]] } {
        continue
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      dict set reroute [$net getName] $net
      incr access_nets
    }
  }
  puts "eco: $access_nets nets of [llength $access_lines] cells without access in an earlier route to route again"
  set summary [open $eco_summary a]
  puts $summary "eco: $access_nets nets of cells without access in an earlier route ([join $access_lines {, }]) to route again"
  close $summary
}

# Route every net again, when asked
# With QRD_ECO_ROUTE_ALL at 1 every signal net loses its wire and is routed again on
# its guides: the changed nets on those of the incremental global route, the others on
# the flow's own. Run 020's route of the changed nets alone stopped in its third pass on
# DRT-1231 on the scan inputs of two unchanged flip-flops, one after the other (the
# second after the first one's nets were routed again), both within 2.3 um of added
# buffers, while the nets of those pins kept their wires without guides. A net without
# guides can't be routed again by the router, and the stop came where a pass had to.
# The full route costs about as long as the flow's own detailed route, and since it
# changes every net's parasitics, the repair above can be given a setup margin
# (QRD_ECO_SETUP_MARGIN, ps) as well as its hold margin.
if { [env_var_equals QRD_ECO_ROUTE_ALL 1] } {
  set all_nets 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $reroute [$net getName]] ||
         [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set reroute [$net getName] $net
    incr all_nets
  }
  puts "eco: every net is routed again, $all_nets of them unchanged"
  set summary [open $eco_summary a]
  puts $summary "eco: every net is routed again ($all_nets unchanged nets on the flow's guides)"
  close $summary
}

# Route the clock trunk again at the layers' own width
# Twice the minimum width on M6 and M7 is an even multiple of it, which M6.W.3 and
# M7.W.3 forbid (32 markers in run 009's sampled windows). The rule keeps its double
# spacing. Reconnecting a pin of each trunk net makes the global router take it again.
# This step is off unless QRD_ECO_REROUTE_TRUNK is 1. It is needed only on a database
# routed with the older double-width rule, and was tried on run 009's only before the
# guides of unchanged nets were cleared (below), when every ECO route failed.
set trunk_rule [$block findNonDefaultRule clock_trunk]
if { $trunk_rule ne "NULL" && [env_var_equals QRD_ECO_REROUTE_TRUNK 1] } {
  foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set layer_rule [$trunk_rule getLayerRule $layer]
    if { $layer_rule ne "NULL" && [$layer_rule getWidth] != [$layer getWidth] } {
      $layer_rule setWidth [$layer getWidth]
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
  set trunk_nets 0
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] ne $trunk_rule } {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set reroute [$net getName] $net
    incr trunk_nets
  }
  puts "eco: $trunk_nets clock trunk nets to route again at the layers' own width"
}
puts "eco: [dict size $reroute] nets to route again"

# Give the changed cells stored access points
# The database keeps the detailed router's access points of every placed cell, by
# master, orientation and offset to the M1 to M3 tracks. A changed cell takes those
# of an unchanged cell in the same place on the track pattern, so the router needs
# no pin access pass, which takes 70 CPU minutes on this block.
proc track_period { block direction } {
  set period 1
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 3 } {
      continue
    }
    set grid [$block findTrackGrid $layer]
    if { $grid eq "NULL" } {
      continue
    }
    if { $direction eq "x" } {
      set patterns [$grid getNumGridPatternsX]
    } else {
      set patterns [$grid getNumGridPatternsY]
    }
    for { set index 0 } { $index < $patterns } { incr index } {
      if { $direction eq "x" } {
        set step [lindex [$grid getGridPatternX $index] 2]
      } else {
        set step [lindex [$grid getGridPatternY $index] 2]
      }
      set a $period
      set b $step
      while { $b != 0 } {
        set t [expr { $a % $b }]
        set a $b
        set b $t
      }
      set period [expr { $period / $a * $step }]
    }
  }
  return $period
}

set period_x [track_period $block x]
set period_y [track_period $block y]
proc place_class { inst } {
  global period_x period_y
  lassign [$inst getLocation] x y
  return "[$inst getOrient] [expr { $x % $period_x }] [expr { $y % $period_y }]"
}

# Index the unchanged cells by class
set twins {}
foreach inst [$block getInsts] {
  if { [dict exists $moving [$inst getName]] || [$inst getPinAccessIdx] < 0 } {
    continue
  }
  set class "[[$inst getMaster] getName] [place_class $inst]"
  if { ![dict exists $twins $class] } {
    dict set twins $class $inst
  }
}

# Find an unchanged cell of the same class or the same outline
proc find_twin { inst } {
  global twins outlines
  set master [$inst getMaster]
  set place [place_class $inst]
  if { [dict exists $twins "[$master getName] $place"] } {
    return [dict get $twins "[$master getName] $place"]
  }
  if { ![dict exists $outlines [$master getName]] } {
    dict set outlines [$master getName] [routing_outline $master]
  }
  dict for {class twin} $twins {
    if { [lrange $class 1 end] ne $place } {
      continue
    }
    set other [lindex $class 0]
    if { ![dict exists $outlines $other] } {
      dict set outlines $other [routing_outline [$twin getMaster]]
    }
    if { [dict get $outlines $other] eq [dict get $outlines [$master getName]] } {
      return $twin
    }
  }
  return ""
}

# Move a cell to the nearest free place with a twin
# A master placed only at other offsets to the M1 and M3 tracks, or only in rows
# of the other orientation, moves to the nearest free place within two rows and
# ten sites where a twin exists.
proc move_to_twin { inst } {
  global block row_cells row_spans
  if { ![info exists row_cells] } {
    set row_cells {}
    foreach other [$block getInsts] {
      set box [$other getBBox]
      dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $other]
    }
    set row_spans {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend row_spans [$box yMin] \
        [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$box dy] [$row getOrient]]
    }
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set width [$box getDX]
  set places {}
  foreach span [dict get $row_spans $y] {
    lassign $span row_low row_high site height
    for { set row -2 } { $row <= 2 } { incr row } {
      for { set step -10 } { $step <= 10 } { incr step } {
        lappend places [list [expr { abs($step) * $site + abs($row) * $height }] \
          [expr { $x + $step * $site }] [expr { $y + $row * $height }]]
      }
    }
  }
  foreach place [lsort -integer -index 0 $places] {
    lassign $place distance low place_y
    set high [expr { $low + $width }]
    if { $distance == 0 || ![dict exists $row_spans $place_y] } {
      continue
    }
    set place_orient ""
    foreach span [dict get $row_spans $place_y] {
      lassign $span row_low row_high site height row_orient
      if { $row_low <= $low && $high <= $row_high } {
        set place_orient $row_orient
      }
    }
    if { $place_orient eq "" } {
      continue
    }
    set free 1
    foreach cell [dict get $row_cells $place_y] {
      lassign $cell cell_low cell_high other
      if { $other ne $inst && $cell_low < $high && $cell_high > $low } {
        set free 0
        break
      }
    }
    if { !$free } {
      continue
    }
    $inst setOrient $place_orient
    $inst setLocation $low $place_y
    set twin [find_twin $inst]
    if { $twin ne "" } {
      dict lappend row_cells $place_y [list $low $high $inst]
      return $twin
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  return ""
}

# Copy the access points of every changed cell's twin
# A cell whose twin has another master of the same outline, mostly the other
# threshold voltage of an SLVT size, is routed as that master. The route step
# swaps its own master back, from the block's property qrd_eco_stand_ins.
set outlines {}
set stand_ins {}
set orphans {}
set relocated 0
set reverted {}
foreach inst $changed {
  set twin [find_twin $inst]
  if { $twin eq "" } {
    set twin [move_to_twin $inst]
    if { $twin ne "" } {
      incr relocated
    }
  }
  # A sized cell with no twin for its new master keeps its old one, so that the route
  # needs no pin access, which on run 020's ECO took its own path (see below). The slew
  # stage after the route swaps such a cell to SLVT if its net is still over the limit.
  set name [$inst getName]
  if { $twin eq "" && [dict exists $cells $name] } {
    set old_master [[ord::get_db] findMaster [lindex [dict get $cells $name] 0]]
    if { $old_master ne [$inst getMaster] } {
      lappend reverted "$name [[$inst getMaster] getName] [$old_master getName]"
      $inst swapMaster $old_master
      set twin [find_twin $inst]
    }
  }
  # An added buffer with no twin takes the strongest buffer of no greater width that
  # has one (nine BUFx12 of run 020's ECO had none).
  if { $twin eq "" && ![dict exists $cells $name] && [regexp {^BUF} [[$inst getMaster] getName]] } {
    set original [$inst getMaster]
    set candidates {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set master_name [$master getName]
        if { [regexp {^BUFx[0-9]+f?_ASAP7_75t_L$} $master_name] && $master ne $original &&
             [$master getWidth] <= [$original getWidth] } {
          lappend candidates [list [$master getWidth] [regsub {^BUFx([0-9]+).*} $master_name {\1}] $master]
        }
      }
    }
    foreach candidate [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 0 $candidates]] {
      $inst swapMaster [lindex $candidate 2]
      set twin [find_twin $inst]
      if { $twin ne "" } {
        lappend reverted "$name [$original getName] [[lindex $candidate 2] getName]"
        break
      }
    }
    if { $twin eq "" } {
      $inst swapMaster $original
    }
  }
  if { $twin eq "" } {
    lappend orphans "[$inst getName] ([[$inst getMaster] getName] [place_class $inst])"
    continue
  }
  if { [$twin getMaster] ne [$inst getMaster] } {
    lappend stand_ins [$inst getName] [[$inst getMaster] getName]
    $inst swapMaster [$twin getMaster]
  }
  $inst setPinAccessIdx [$twin getPinAccessIdx]
  foreach iterm [$inst getITerms] {
    set twin_iterm [$twin findITerm [[$iterm getMTerm] getName]]
    foreach pin [[$iterm getMTerm] getMPins] point [$twin_iterm getPrefAccessPoints] {
      if { $pin ne "" && $point ne "" } {
        $iterm setAccessPoint $pin $point
      }
    }
  }
}
if { [llength $stand_ins] > 0 } {
  odb::dbStringProperty_create $block qrd_eco_stand_ins $stand_ins
}

# Ask the route for pin access of every cell when one has neither twin nor stand-in
if { [llength $orphans] > 0 } {
  puts "eco: [llength $orphans] cells have no twin, so the route finds pin access for every cell again: [lrange $orphans 0 9]"
  odb::dbStringProperty_create $block qrd_eco_pin_access 1
}
set summary [open $eco_summary a]
puts $summary "eco: [llength $reverted] cells without a twin for their master take another (sized cells their old one)"
foreach entry $reverted {
  puts $summary "kept    $entry"
}
puts $summary [format "eco: %d changed cells took stored access points, %d through a stand-in master, %d after a move, %d had none" \
  [llength $changed] [expr { [llength $stand_ins] / 2 }] $relocated [llength $orphans]]
close $summary
puts "eco: [expr { [llength $stand_ins] / 2 }] cells stand in another master, $relocated moved, [llength $orphans] have no twin"

# Route the changed nets globally
# Congestion is allowed, because the incremental global route of run 008's database
# ended with GRT-0116, and the detailed router routes only the nets that keep guides.
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Pin access for cells that still have no twin is left to the detailed router
# (flow/eco_route.tcl), as in run 019's trial. Found here, inside the incremental global
# route, it marked every net as changed, and the end of that route removed every net's
# detailed wire (all 85,425 in run 020).

# Keep guides only on the nets to route
# The database keeps every net's guides from the flow's global route, and the
# detailed router routes each net that has guides. With them, track assignment on
# run 009's ECO database took every net of the block; with the guides of unchanged
# nets cleared, it took 952 wires. (That ECO route still reached 942,920 violations
# by 30% of its first pass, as before; the unchanged base database, with one net
# to route, had 228 there.)
set cleared 0
foreach net [$block getNets] {
  if { ![dict exists $reroute [$net getName]] && [llength [$net getGuides]] > 0 } {
    $net clearGuides
    incr cleared
  }
}
puts "eco: guides cleared on $cleared unchanged nets"

# Every net to route needs guides
# The router leaves a net without guides open, and the stage learns it only after
# the route (an hour and a half on run 010's database).
set unguided {}
dict for {name net} $reroute {
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0 } {
    lappend unguided $name
  }
}
if { [llength $unguided] > 0 } {
  error "eco: [llength $unguided] nets to route have no guides: [lrange $unguided 0 9]"
}

# Write the repaired database
log_cmd write_db $output
file copy -force $input_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts [format "eco: wrote %s in %.1f minutes" $output [expr { ([clock seconds] - $start_time) / 60.0 }]]
