# Scan chain stitching
# Runs on the globally placed netlist, before repair_design, so that the chain
# wires are buffered with the rest. Chains 0 to 7 shift on core_clk and chain 8
# on ring_clk. SDFHx1 has QN only, so each chain inverts at every flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8
set ring_chain 8

# Trace a clock pin back through clock gates to its port
proc clock_root { net } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if { [string match ICG* $master] } {
          set next [[$driver findITerm CLK] getNet]
        } elseif { [string match BUF* $master] } {
          set next [[$driver findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Find the clock gate in front of a clock pin, if any
proc clock_gate { net } {
  for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
    set next NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if { [string match ICG* $master] } {
          return [$driver getName]
        } elseif { [string match BUF* $master] } {
          set next [[$driver findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Sort the scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list [$inst getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
    [clock_gate [[$inst findITerm CLK] getNet]]]
  switch -- $root {
    core_clk { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default { error "scan_stitch: [$inst getName] is clocked from '$root', neither core_clk nor ring_clk" }
  }
}
puts "scan_stitch: [llength $core_flops] flops on core_clk, [llength $ring_flops] on ring_clk"

# Order a set of flops as a snake of 8 um bands, north or south
proc snake { flops north } {
  set band_height 8.0
  set bands [dict create]
  foreach entry $flops {
    dict lappend bands [expr { int(floor([lindex $entry 2] / $band_height)) }] $entry
  }
  set keys [lsort -integer [dict keys $bands]]
  if { !$north } {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if { !$east } {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 0]
    }
    set east [expr { !$east }]
  }
  return $order
}

# Order a stripe north along its west half and back south along its east half
proc stripe_order { flops } {
  set flops [lsort -real -index 1 $flops]
  set half [expr { [llength $flops] / 2 }]
  return [concat [snake [lrange $flops 0 [expr { $half - 1 }]] 1] \
    [snake [lrange $flops $half end] 0]]
}

# Order a set of flops by clock gate
# A scan path between flops behind different clock gates shares only the trunk of
# the tree, and the skew and derates on the rest made most such paths miss hold at
# FF. Each gate's flops are therefore kept together, the gates are visited in
# stripe order of their centres and the flops of each gate in stripe order. The
# flops without a gate form one set.
proc gate_order { flops } {
  set sets [dict create]
  foreach entry $flops {
    dict lappend sets [lindex $entry 3] $entry
  }
  set centres {}
  dict for {gate members} $sets {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members {
      set sum_x [expr { $sum_x + [lindex $entry 1] }]
      set sum_y [expr { $sum_y + [lindex $entry 2] }]
    }
    lappend centres [list $gate [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
  }
  set order {}
  foreach gate [stripe_order $centres] {
    lappend order {*}[stripe_order [dict get $sets $gate]]
  }
  return $order
}

# Port x positions, to give each chain the stripe under its own scan_in pin
proc port_x { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "scan_stitch: no port $name"
  }
  set box [$bterm getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}
set by_x {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  lappend by_x [list $chain [port_x $block "scan_in\[$chain\]"]]
}
set stripe_of {}
set stripe 0
foreach entry [lsort -integer -index 1 $by_x] {
  dict set stripe_of [lindex $entry 0] $stripe
  incr stripe
}

# Cut the core flops into stripes of equal count, west to east
# A gated flop is sorted by the centre of its gate's flops, so that a gate is cut
# only at a stripe boundary.
set gate_x [dict create]
foreach entry $core_flops {
  dict lappend gate_x [lindex $entry 3] [lindex $entry 1]
}
dict for {gate xs} $gate_x {
  dict set gate_x $gate [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
}
set keyed {}
foreach entry $core_flops {
  set gate [lindex $entry 3]
  lappend keyed [list {*}$entry [expr { $gate eq "" ? [lindex $entry 1] : [dict get $gate_x $gate] }]]
}
set core_flops [lsort -real -index 4 [lsort -real -index 1 $keyed]]
set total [llength $core_flops]
set chains [dict create]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set stripe [dict get $stripe_of $chain]
  set first [expr { $stripe * $total / $core_chains }]
  set last [expr { ($stripe + 1) * $total / $core_chains - 1 }]
  dict set chains $chain [gate_order [lrange $core_flops $first $last]]
}
dict set chains $ring_chain [gate_order $ring_flops]

# Put each synchronizer's second stage right behind its first
# A first stage then feeds only its own second stage, and no chain ends on one.
set moved 0
dict for {chain order} $chains {
  foreach name $order {
    if { ![string match *stage1* $name] } {
      continue
    }
    set next ""
    foreach second [list [string map {stage1 stage2} $name] [string map {stage1 q} $name]] {
      if { $second ne $name && [$block findInst $second] ne "NULL" } {
        set next $second
        break
      }
    }
    if { $next eq "" } {
      error "scan_stitch: no second stage found for $name"
    }
    dict for {other other_order} $chains {
      set at [lsearch -exact $other_order $next]
      if { $at >= 0 } {
        dict set chains $other [lreplace $other_order $at $at]
      }
    }
    set order [dict get $chains $chain]
    set at [lsearch -exact $order $name]
    dict set chains $chain [linsert $order [expr { $at + 1 }] $next]
    incr moved
  }
}
puts "scan_stitch: $moved synchronizer first stages followed by their second stage"

# Put a buffer between a scan port and the chain
# The flow buffers the ports before the chains exist, so the scan ports would
# otherwise meet a flop directly. The buffer starts at the port, clamped into the
# core, and detailed placement legalizes it.
proc port_buffer { block port in_net name out_name {out_net NULL} } {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master $name]
  if { $out_net eq "NULL" } {
    set out_net [odb::dbNet_create $block $out_name]
  }
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  set core [$block getCoreArea]
  set box [$port getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $out_net
}

# Connect the chains
set old_nets [dict create]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "# Scan chain order, scan_in first. Every SDFHx1 passes QN on, so each flop inverts."
puts $report "# chain clock scan_in scan_out length"
dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
  set clock [expr { $chain == $ring_chain ? "ring_clk" : "core_clk" }]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set last_inst [$block findInst [lindex $order end]]
  if { [string match *stage1* [$last_inst getName]] } {
    error "scan_stitch: chain $chain ends on synchronizer first stage [$last_inst getName]"
  }

  # Scan input net, through a buffer at the port
  set port_net [$in_port getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $port_net
  }
  set net [port_buffer $block $in_port $port_net "scan_in_buffer_$chain" "scan_in_${chain}_buffered"]

  # Each SI from the previous stage
  foreach name $order {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    set old [$si getNet]
    if { $old ne "NULL" } {
      $si disconnect
      dict set old_nets [$old getName] $old
    }
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
      $qn connect $net
    }
  }

  # Scan output from the last QN, through a buffer at the port
  set old [$out_port getNet]
  if { $old ne "NULL" } {
    dict set old_nets [$old getName] $old
  }
  set out_net [odb::dbNet_create $block "scan_out_${chain}_buffered"]
  $out_port connect $out_net
  port_buffer $block $out_port $net "scan_out_buffer_$chain" "" $out_net

  puts $report "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  set position 0
  foreach name $order {
    puts $report "$chain $position $name"
    incr position
  }
  puts "scan_stitch: chain $chain on $clock, [llength $order] flops"
}
close $report

# Remove ties and buffers left without a load
set removed 0
set pending [dict keys $old_nets]
while { [llength $pending] } {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if { $net eq "NULL" } {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads || [llength [$net getBTerms]] } {
    continue
  }
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set upstream [$iterm getNet]
        $iterm disconnect
        lappend pending [$upstream getName]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan_stitch: removed $removed cells left without a load"
