# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, and the tree is balanced as if routed
# on M5, which has 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock gates off the tree builder
# Each SRAM clock pin sits behind a clock gate of its own on core_clk. Left on, the
# gates would join the gates' tree and the SRAMs get a macro tree that arrives far
# from the registers' tree. Each gate instead comes off core_clk and hangs on the
# SRAM branch built below, beside its SRAM clock pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm core_clk] getNet]
set sram_pins {}
set sram_points {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_64x256" } {
    continue
  }
  set pin [$inst findITerm clk]
  set gated [$pin getNet]
  set gate ""
  set loads 0
  if { $gated ne "NULL" } {
    foreach iterm [$gated getITerms] {
      if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set gate [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
  }
  if { $gate eq "" || [[$gate findITerm CLK] getNet] eq "NULL" ||
       [[[$gate findITerm CLK] getNet] getName] ne [$root_net getName] } {
    error "pre_cts: [$inst getName] is not clocked by core_clk through a clock gate"
  }
  if { $loads != 1 } {
    error "pre_cts: the clock gate [$gate getName] of [$inst getName] drives $loads clock pins"
  }
  lappend sram_pins [list $pin $gate]
  lassign [$pin getAvgXY] found x y
  lappend sram_points [list $x $y]
  [$gate findITerm CLK] disconnect
}
puts "pre_cts: took [llength $sram_pins] SRAM clock gates off the clock net"

# Remove clock gates whose enable is tied high
# Synthesis can fold a gate's enable logic to 1 after the gate was inferred. Such a gate
# gates nothing, and the timer passes no rising edge through an ICG with ENA held high,
# so its registers would go untimed and the tree would not balance them. Their clock
# pins move to the gate's own clock net before the tree is built.
set bypassed 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set enable [[$gate findITerm ENA] getNet]
  set tied_high 0
  if { $enable ne "NULL" && [llength [$enable getBTerms]] == 0 } {
    foreach iterm [$enable getITerms] {
      if { [$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]] } {
        set tied_high 1
      }
    }
  }
  if { !$tied_high } {
    continue
  }
  set clock [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [[$iterm getInst] getName] ne [$gate getName] } {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $clock
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated
  incr bypassed
}
puts "pre_cts: removed $bypassed clock gates whose enable is tied high"

# Name the gated clock nets
# The tree builder takes its nets by name, so every net behind a clock gate gets a
# plain name of its own.
proc gated_nets { net } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]] } {
      set gated [[$inst findITerm GCLK] getNet]
      if { $gated ne "NULL" } {
        lappend found $gated {*}[gated_nets $gated]
      }
    }
  }
  return $found
}

foreach port_name {core_clk ring_clk} {
  set net [[$block findBTerm $port_name] getNet]
  set index 0
  foreach gated [gated_nets $net] {
    $gated rename ${port_name}_gated_$index
    incr index
  }
}

# Find the centroid of the core_clk registers
# A clock gate counts with the registers behind it, and each SRAM once.
proc register_points { net } {
  set points {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend points {*}[register_points [[$inst findITerm GCLK] getNet]]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
    }
  }
  return $points
}
set points [concat [register_points $root_net] $sram_points]
set sum_x 0.0
set sum_y 0.0
foreach point $points {
  set sum_x [expr { $sum_x + [lindex $point 0] }]
  set sum_y [expr { $sum_y + [lindex $point 1] }]
}
set center_x [expr { round($sum_x / [llength $points]) }]
set center_y [expr { round($sum_y / [llength $points]) }]

# Keep a trunk point off the SRAMs
# A point inside an SRAM or its halo moves below it.
proc clear_of_macros { block x y } {
  set halo [expr { 4 * [$block getDbUnitsPerMicron] }]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x > [$box xMin] - $halo && $x < [$box xMax] + $halo &&
         $y > [$box yMin] - $halo && $y < [$box yMax] + $halo } {
      set y [expr { [$box yMin] - $halo }]
    }
  }
  return [list $x $y]
}

# Netlists keep instance and net names in one scope, so each buffer is named after
# the net that it drives, with a suffix.
proc add_buffer { block name master x y input output {clear 1} } {
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  if { $clear } {
    lassign [clear_of_macros $block $x $y] x y
  }
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Build the core_clk trunk
# Buffers about 90 um apart take the clock from the southwest pin towards the
# centroid, where a BUFx24 drives the branch roots: the registers that are not gated,
# the SRAMs and the clock gates. Gates near the trunk take roots beside a trunk
# buffer instead, so that no root drives a net back along the trunk.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set port_box [[$block findBTerm core_clk] getBBox]
set start_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set start_y [expr { [[$block getCoreArea] yMin] + $dbu }]
set length [expr { (abs($center_x - $start_x) + abs($center_y - $start_y)) / double($dbu) }]
# The count is rounded to the nearest, because rounding up added a fourth buffer and
# about 30 ps of insertion delay when the trunk grew from 179 to 184 um.
set segments [expr { max(1, int(round($length / 90.0))) }]

set gate_pins {}
set register_pins {}
foreach iterm [$root_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $gate_pins $register_pins] {
  $iterm disconnect
}

set input $root_net
set taps {}
for { set step 0 } { $step < $segments } { incr step } {
  set x [expr { $start_x + ($center_x - $start_x) * $step / double($segments) }]
  set y [expr { $start_y + ($center_y - $start_y) * $step / double($segments) }]
  set output [odb::dbNet_create $block core_clk_trunk_$step]
  $output setSigType CLOCK
  set inst [add_buffer $block core_clk_trunk_$step $trunk_master $x $y $input $output]
  if { $step > 0 } {
    lappend taps [list $step {*}[$inst getLocation] $output]
  }
  set input $output
}

# End the trunk with a BUFx24 at the centroid
# The last trunk buffer drove the roots there over 89 um of wire, which took 35 ps
# with six roots, and each further root slowed every branch.
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set output [odb::dbNet_create $block core_clk_trunk_$segments]
$output setSigType CLOCK
add_buffer $block core_clk_trunk_$segments $root_master $center_x $center_y $input $output
set input $output

set offset [expr { 2 * $dbu }]
set registers_net [odb::dbNet_create $block core_clk_registers]
$registers_net setSigType CLOCK
add_buffer $block core_clk_registers $trunk_master [expr { $center_x + $offset }] $center_y $input $registers_net
foreach iterm $register_pins {
  $iterm connect $registers_net
}
puts [format "pre_cts: core_clk trunk of %d buffers over %.0f um to (%.1f, %.1f), %d clock gates and %d registers" \
  [expr { $segments + 1 }] $length [expr { $center_x / double($dbu) }] [expr { $center_y / double($dbu) }] \
  [llength $gate_pins] [llength $register_pins]]

# Split placed items into regions
# Each entry is an item with its x and y. A region is halved at the median across
# its longer side until it has at most size items within extent um (half
# perimeter).
proc split_region { entries size extent } {
  set xs {}
  set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { [llength $entries] == 1 ||
       ([llength $entries] <= $size && $width + $height <= $extent * $dbu) } {
    set items {}
    foreach entry $entries {
      lappend items [lindex $entry 0]
    }
    return [list $items]
  }
  set sorted [lsort -real -index [expr { $width >= $height ? 1 : 2 }] $entries]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_region [lrange $sorted 0 [expr { $half - 1 }]] $size $extent] \
            [split_region [lrange $sorted $half end] $size $extent]]
}

# Build the clock gates' tree
# The tree builder gave the clock gates a tree of four levels, so they get two
# levels here: root buffers at the trunk's end and one buffer for each cluster of
# nearby gates. A gate with more than 120 registers has a deeper tree below it, so
# it hangs on a root buffer directly, one level earlier. Every gate becomes ICGx4
# SLVT to drive the tree below it.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
lappend taps [list end $center_x [expr { $center_y + $offset }] $input]
set small_entries {}
set large_entries {}
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  $gate swapMaster $gate_master

  # Move the gate to the centroid of its registers
  # The tree builder moves every gate there anyway, up to 55 um from where the
  # placer left it, so the gates' tree is planned from there.
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$load isInputSignal] } {
      lassign [$load getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr registers
    }
  }
  lassign [clear_of_macros $block [expr { $sum_x / $registers }] [expr { $sum_y / $registers }]] x y
  $gate setLocation [expr { int($x) }] [expr { int($y) }]
  lassign [$iterm getAvgXY] found x y
  if { $registers <= 120 } {
    lappend small_entries [list $iterm $x $y]
    continue
  }
  set best {}
  foreach tap $taps {
    set distance [expr { abs($x - [lindex $tap 1]) + abs($y - [lindex $tap 2]) }]
    if { $best eq {} || $distance < [lindex $best 0] } {
      set best [list $distance {*}$tap]
    }
  }
  dict lappend large_entries [lrange $best 1 end] [list $iterm $x $y]
}

# Hang the large gates on roots by region
# A single root at the trunk's end drove eleven gates over 311 um of net, and the
# farthest gate got its clock 63 ps after the root. A gate nearer a trunk buffer
# than the trunk's end takes a root beside that buffer, early, and post_cts.tcl
# delays it to the rest. A root drives at most four gates within 100 um.
set large_roots 0
dict for {tap entries} $large_entries {
  lassign $tap step x y net
  if { $step ne "end" } {
    set y [expr { $y + 2 * $offset }]
  }
  foreach pins [split_region $entries 4 100] {
    set name [expr { $large_roots == 0 ? "core_clk_large_gates" : "core_clk_large_gates_$large_roots" }]
    set large_net [odb::dbNet_create $block $name]
    $large_net setSigType CLOCK
    add_buffer $block $name $root_master [expr { $x + $large_roots * $offset }] $y $net $large_net
    foreach iterm $pins {
      $iterm connect $large_net
    }
    incr large_roots
  }
}

# Cluster the other gates
# A cluster has at most eight gates within 40 um, so that no cluster buffer drives
# gates on both sides of an SRAM. Its buffer goes on the gate nearest the
# cluster's centroid, because the centroid can fall inside an SRAM, where
# clear_of_macros moved it below the SRAM, up to 60 um from the gates.
set clusters [split_region $small_entries 8 40]
set cluster_entries {}
foreach members $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set sum_x [expr { $sum_x / [llength $members] }]
  set sum_y [expr { $sum_y / [llength $members] }]
  set nearest {}
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr { abs($x - $sum_x) + abs($y - $sum_y) }]
    if { $nearest eq {} || $distance < [lindex $nearest 0] } {
      set nearest [list $distance $x $y]
    }
  }
  lappend cluster_entries [list [llength $cluster_entries] {*}[lrange $nearest 1 2]]
}

# Drive the clusters from roots by region
# A root drives the clusters of one region, at most six within 60 um, so that its
# net runs out to them on one stem. Like a large gate, a region nearer a trunk
# buffer than the trunk's end takes its root beside that buffer.
set cluster_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set root_index 0
set index 0
set tap_roots {}
foreach region [split_region $cluster_entries 6 60] {
  set sum_x 0.0
  set sum_y 0.0
  foreach cluster $region {
    set sum_x [expr { $sum_x + [lindex $cluster_entries $cluster 1] }]
    set sum_y [expr { $sum_y + [lindex $cluster_entries $cluster 2] }]
  }
  set sum_x [expr { $sum_x / [llength $region] }]
  set sum_y [expr { $sum_y / [llength $region] }]
  set best {}
  foreach tap $taps {
    set distance [expr { abs($sum_x - [lindex $tap 1]) + abs($sum_y - [lindex $tap 2]) }]
    if { $best eq {} || $distance < [lindex $best 0] } {
      set best [list $distance {*}$tap]
    }
  }
  lassign $best distance step x y tap_net
  dict incr tap_roots $step
  if { $step eq "end" } {
    set x [expr { $center_x - $offset }]
    set y [expr { $center_y - [dict get $tap_roots $step] * $offset }]
  } else {
    set x [expr { $x - [dict get $tap_roots $step] * $offset }]
    set y [expr { $y + 4 * $offset }]
  }
  set root_name [expr { $root_index == 0 ? "core_clk_gates" : "core_clk_gates_$root_index" }]
  set root_out [odb::dbNet_create $block $root_name]
  $root_out setSigType CLOCK
  add_buffer $block $root_name $root_master $x $y $tap_net $root_out
  foreach cluster $region {
    lassign [lindex $cluster_entries $cluster] cluster x y
    set members [lindex $clusters $cluster]
    set name core_clk_gate_cluster_$index
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    add_buffer $block $name $cluster_master $x $y $root_out $net 0
    foreach iterm $members {
      $iterm connect $net
    }
    incr index
  }
  incr root_index
}
puts "pre_cts: clock gates' tree of $index cluster buffers on $root_index roots ([dict get $tap_roots end] at the trunk's end), large gates on $large_roots roots"

# Give each SRAM a branch of its own
# An SRAM clock pin loads a buffer far more than a register does. Hung on a leaf of
# the register tree, the SRAMs arrived 30 to 70 ps after the registers, so each SRAM's
# clock gate stands beside its pin on a leaf buffer of its own, all driven from a root
# buffer at the trunk's end, and post_cts.tcl balances each as a group of its own.
# The clock pin sits at the top corner of the SRAM's pin edge. The gate goes out of
# the macro sideways, past the pin edge, at the pin's height. Pushed below the macro,
# as add_buffer does for other buffers, a branch buffer of an upper SRAM ended below
# the SRAM under it, 50 um from its pin (run 009): that last net took 46 to 103 ps of
# the branch at SS, and the SRAM pins spread over 36 ps against 16 estimated.
# A point inside a macro or its 4 um margin moves out past the nearer of its west and
# east edges.
proc clear_sideways { block x y } {
  set halo [expr { 4 * [$block getDbUnitsPerMicron] }]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x > [$box xMin] - $halo && $x < [$box xMax] + $halo &&
         $y > [$box yMin] - $halo && $y < [$box yMax] + $halo } {
      if { $x - [$box xMin] < [$box xMax] - $x } {
        set x [expr { [$box xMin] - $halo }]
      } else {
        set x [expr { [$box xMax] + $halo }]
      }
    }
  }
  return [list $x $y]
}

proc beside_sram_pin { block pin {gap 3} } {
  set dbu [$block getDbUnitsPerMicron]
  set box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found x y
  set gap [expr { $gap * $dbu }]
  if { $x - [$box xMin] < [$box xMax] - $x } {
    set x [expr { [$box xMin] - $gap - 2 * $dbu }]
  } else {
    set x [expr { [$box xMax] + $gap }]
  }
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min($x, [$core xMax] - 2 * $dbu)) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - $dbu)) }]
  return [list $x $y]
}
# The branch's leaves stand beside the pins, up to 100 um from the trunk's end, and
# one net to all six left 168 to 204 ps of slew at their inputs at TT with global-
# route parasitics (limit 60). The branch is therefore a small tree: the root at the
# trunk's end drives a buffer for each side of the trunk, halfway to that side's
# SRAMs, each side buffer drives a buffer for each column of SRAMs on its side, and
# each column buffer drives the leaf buffers of its column. (With the side buffers
# at their columns, the root's net reached 113 ps of slew at TT on the placement's
# estimate.) Its nets are named core_clk_srams*, and flow/pre_global_route.tcl
# routes them with the trunk.
set srams_net [odb::dbNet_create $block core_clk_srams]
$srams_net setSigType CLOCK
add_buffer $block core_clk_srams $root_master [expr { $center_x + $offset }] \
  [expr { $center_y + $offset }] $input $srams_net
set columns {}
foreach entry $sram_pins {
  lassign $entry pin gate
  lassign [beside_sram_pin $block $pin] x y
  dict lappend columns [expr { int(round($x / double($dbu))) }] [list $pin $x $y $gate]
}

# Size the SRAM gates and their leaves
# The SRAM clock pin is 25 fF, about fifty register clock pins. ICGx6p67DC drives it
# with about 31 ps of slew at TT and 46 ps at SS, below the tree's worst clock slew
# of 39 ps at TT. ICGx5 gives 42 ps at TT, and the ICGx1 that synthesis maps 325 ps
# at SS. The DC gates cost 6 fF on the clock pin and some 20 ps more of enable setup
# at SS. A BUFx4 leaf drives that pin 4 um away at about 17 ps of slew, and loads
# the column net with 0.6 fF where a BUFx16f took 2.5.
set sram_gate_master [[ord::get_db] findMaster ICGx6p67DC_ASAP7_75t_SL]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set sides {}
dict for {column members} $columns {
  dict lappend sides [expr { $column * $dbu < $center_x ? "west" : "east" }] $column
}
set index 0
dict for {side side_columns} $sides {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach column $side_columns {
    foreach member [dict get $columns $column] {
      lassign $member pin x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  set side_net [odb::dbNet_create $block core_clk_srams_$side]
  $side_net setSigType CLOCK
  lassign [clear_sideways $block [expr { ($center_x + $sum_x / $count) / 2 }] \
    [expr { ($center_y + $sum_y / $count) / 2 }]] x y
  add_buffer $block core_clk_srams_$side $trunk_master $x $y $srams_net $side_net 0
  foreach column $side_columns {
    set members [dict get $columns $column]
    set sum_y 0
    foreach member $members {
      set sum_y [expr { $sum_y + [lindex $member 2] }]
    }
    set column_net [odb::dbNet_create $block core_clk_srams_column_$column]
    $column_net setSigType CLOCK
    add_buffer $block core_clk_srams_column_$column $trunk_master [expr { $column * $dbu }] \
      [expr { $sum_y / [llength $members] }] $side_net $column_net 0
    foreach member $members {
      lassign $member pin x y gate
      set net [odb::dbNet_create $block core_clk_sram_$index]
      $net setSigType CLOCK
      lassign [beside_sram_pin $block $pin 7] leaf_x leaf_y
      add_buffer $block core_clk_sram_$index $leaf_master $leaf_x $leaf_y $column_net $net 0

      # Move the gate beside the pin, on the leaf
      $gate swapMaster $sram_gate_master
      $gate setLocation [expr { int($x) }] [expr { int($y) }]
      $gate setPlacementStatus PLACED
      [$gate findITerm CLK] connect $net
      set gated [$pin getNet]
      $gated rename core_clk_sram_${index}_gated
      $gated setSigType CLOCK
      incr index
    }
  }
}
puts "pre_cts: $index SRAM clock gates on core_clk_srams, in [dict size $columns] columns on [dict size $sides] sides"

# Give the tree builder the nets below the trunk
# With a list of nets the trunk stays as built. Every net behind a clock gate is
# listed, since one left out gets no tree.
set tree_nets [list core_clk_registers [[[$block findBTerm ring_clk] getNet] getName]]
foreach port_name {core_clk ring_clk} {
  foreach net [$block getNets] {
    if { [string match ${port_name}_gated_* [$net getName]] } {
      lappend tree_nets [$net getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
puts "pre_cts: tree builder gets [llength $tree_nets] nets"
