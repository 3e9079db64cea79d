# Scan flop replacement
# scan_replace fails on this kit, so each flop is swapped for its scan twin here.
# SE joins scan_en and SI goes to a tie cell until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL" } {
  error "scan_replace: no net on port scan_en"
}
set scan_en [$scan_en_port getNet]

# Pair each flop with its scan twin
set twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $twins $master] } {
    lappend flops [list [$inst getName] $inst]
  } elseif { [string match ICG* $master] } {
    lappend gates $inst
  } elseif { [regexp {^(DFF|DHL|DLL|SDF)} $master] } {
    error "scan_replace: [$inst getName] is a $master, which has no scan twin here"
  }
}
puts "scan_replace: [llength $flops] flops, [llength $gates] clock gates"

# Tie SI low, one tie cell for each group of 32 flops in name order
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set group_size 32
set tie_net NULL
set index 0

# Swap every flop, keeping its name and connections
foreach entry [lsort -index 0 $flops] {
  lassign $entry name inst
  set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  if { $index % $group_size == 0 } {
    set group [expr { $index / $group_size }]
    set tie [odb::dbInst_create $block $tie_master "scan_tie_$group"]
    set tie_net [odb::dbNet_create $block "scan_in_low_$group"]
    [$tie findITerm $tie_pin] connect $tie_net
  }
  [$scan findITerm SI] connect $tie_net
  incr index
}
puts "scan_replace: swapped $index flops, [expr { ($index + $group_size - 1) / $group_size }] tie cells on SI"

# Join every clock gate's test enable to scan_en
set joined 0
set old_nets {}
foreach gate $gates {
  set se [$gate findITerm SE]
  set net [$se getNet]
  if { $net eq $scan_en } {
    continue
  }
  if { $net ne "NULL" } {
    $se disconnect
    dict set old_nets [$net getName] $net
  }
  $se connect $scan_en
  incr joined
}
puts "scan_replace: [expr { [llength $gates] - $joined }] clock gates already on scan_en, $joined joined to it"

# Remove tie cells left without a load
set removed 0
foreach {name net} $old_nets {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan_replace: removed $removed tie cells left without a load"
