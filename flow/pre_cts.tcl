# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, and the tree is balanced as if routed
# on M5, which has 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree builder
# Left on, they get a macro tree of their own that arrives far from the registers'
# tree. The trunk below gives them a branch of their own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_pins {}
set sram_points {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_64x256" } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net eq "NULL" || [$net getName] ne [[[$block findBTerm core_clk] getNet] getName] } {
    error "pre_cts: [$inst getName] is not clocked by core_clk"
  }
  lappend sram_pins $pin
  lassign [$pin getAvgXY] found x y
  lappend sram_points [list [$net getName] $x $y]
  $pin disconnect
}
puts "pre_cts: took [llength $sram_pins] SRAM clock pins off the clock net"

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
set root_net [[$block findBTerm core_clk] getNet]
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
set points [register_points $root_net]
foreach entry $sram_points {
  if { [lindex $entry 0] eq [$root_net getName] } {
    lappend points [lrange $entry 1 2]
  }
}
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
proc add_buffer { block name master x y input output } {
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  lassign [clear_of_macros $block $x $y] x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Build the core_clk trunk
# Buffers about 90 um apart take the clock from the southwest pin towards the
# centroid. The last one drives two branch buffers there: one for the clock gates and
# one for the registers and SRAMs that are not gated, so that post_cts.tcl can delay
# the second to meet the gated registers.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set port_box [[$block findBTerm core_clk] getBBox]
set start_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set start_y [expr { [[$block getCoreArea] yMin] + $dbu }]
set length [expr { (abs($center_x - $start_x) + abs($center_y - $start_y)) / double($dbu) }]
set segments [expr { max(1, int(ceil($length / 90.0))) }]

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
for { set step 0 } { $step < $segments } { incr step } {
  set x [expr { $start_x + ($center_x - $start_x) * $step / double($segments) }]
  set y [expr { $start_y + ($center_y - $start_y) * $step / double($segments) }]
  set output [odb::dbNet_create $block core_clk_trunk_$step]
  $output setSigType CLOCK
  add_buffer $block core_clk_trunk_$step $trunk_master $x $y $input $output
  set input $output
}
set offset [expr { 2 * $dbu }]
set gates_net [odb::dbNet_create $block core_clk_gates]
set registers_net [odb::dbNet_create $block core_clk_registers]
$gates_net setSigType CLOCK
$registers_net setSigType CLOCK
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
add_buffer $block core_clk_gates $root_master [expr { $center_x - $offset }] $center_y $input $gates_net
add_buffer $block core_clk_registers $trunk_master [expr { $center_x + $offset }] $center_y $input $registers_net
foreach iterm $register_pins {
  $iterm connect $registers_net
}
puts [format "pre_cts: core_clk trunk of %d buffers over %.0f um to (%.1f, %.1f), %d clock gates and %d registers" \
  $segments $length [expr { $center_x / double($dbu) }] [expr { $center_y / double($dbu) }] \
  [llength $gate_pins] [llength $register_pins]]

# Build the clock gates' tree
# The tree builder gave the clock gates a tree of four levels, so they get two
# levels here: root buffers at the trunk's end and one buffer for each cluster of
# nearby gates. A gate with more than 120 registers has a deeper tree below it, so
# it hangs on a root buffer of its own, one level earlier. Every gate becomes
# ICGx4 SLVT to drive the tree below it.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set large_net [odb::dbNet_create $block core_clk_large_gates]
$large_net setSigType CLOCK
add_buffer $block core_clk_large_gates $root_master $center_x [expr { $center_y + $offset }] $input $large_net
set small_pins {}
set large_count 0
foreach iterm $gate_pins {
  set registers [llength [[[[$iterm getInst] findITerm GCLK] getNet] getITerms]]
  if { $registers > 120 } {
    [$iterm getInst] swapMaster $gate_master
    $iterm connect $large_net
    incr large_count
  } else {
    lappend small_pins $iterm
  }
}
set gate_pins $small_pins

# Split the gates into clusters of at most eight
# Each split halves a cluster at the median across its longer side.
proc split_gates { pins } {
  if { [llength $pins] <= 8 } {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted {}
  foreach iterm $pins {
    lappend sorted [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }
  set sorted [lsort -integer -index $axis $sorted]
  set half [expr { [llength $sorted] / 2 }]
  set first {}
  set second {}
  foreach entry [lrange $sorted 0 [expr { $half - 1 }]] {
    lappend first [lindex $entry 0]
  }
  foreach entry [lrange $sorted $half end] {
    lappend second [lindex $entry 0]
  }
  return [concat [split_gates $first] [split_gates $second]]
}

# Drive the clusters
# Each cluster gets a buffer at the centroid of its gates, and every seven
# cluster buffers get a root buffer at the trunk's end.
set cluster_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set clusters [split_gates $gate_pins]
set index 0
foreach members $clusters {
  if { $index % 7 == 0 } {
    set root_index [expr { $index / 7 }]
    set root_name core_clk_gates_$root_index
    if { $root_index == 0 } {
      set root_name core_clk_gates
      set root_out $gates_net
    } else {
      set root_out [odb::dbNet_create $block $root_name]
      $root_out setSigType CLOCK
      add_buffer $block $root_name $root_master [expr { $center_x - $offset }] \
        [expr { $center_y - $root_index * $offset }] $input $root_out
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    [$iterm getInst] swapMaster $gate_master
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set name core_clk_gate_cluster_$index
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  add_buffer $block $name $cluster_master [expr { $sum_x / [llength $members] }] \
    [expr { $sum_y / [llength $members] }] $root_out $net
  foreach iterm $members {
    $iterm connect $net
  }
  incr index
}
puts "pre_cts: clock gates' tree of [llength $clusters] cluster buffers, $large_count gates on core_clk_large_gates"

# Give each SRAM a branch of its own
# An SRAM clock pin loads a buffer far more than a register does. Hung on a leaf of
# the register tree, the SRAMs arrived 30 to 70 ps after the registers, so each gets
# a BUFx16f beside its pin, all driven from a root buffer at the trunk's end, and
# post_cts.tcl balances each as a group of its own.
set srams_net [odb::dbNet_create $block core_clk_srams]
$srams_net setSigType CLOCK
add_buffer $block core_clk_srams $root_master [expr { $center_x + $offset }] \
  [expr { $center_y + $offset }] $input $srams_net
set sram_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set index 0
foreach pin $sram_pins {
  set net [odb::dbNet_create $block core_clk_sram_$index]
  $net setSigType CLOCK
  lassign [$pin getAvgXY] found x y
  add_buffer $block core_clk_sram_$index $sram_master $x $y $srams_net $net
  $pin connect $net
  incr index
}
puts "pre_cts: $index SRAM clock pins on core_clk_srams"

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
