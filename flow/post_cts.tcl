# Constraints after the clock tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the SDC again
# With the tree built, the port budgets take their reference register from the
# SDC again, so the SDC is read anew before timing repair.
set ::clock_tree_built 1
read_sdc $::env(QRD_SDC_FILE)

# Bound scan_en into the ring domain by the ring period
# The flow's mode leaves scan_en free and counts it from core_clk, so the crossing
# bound of one core period would hold a pin that changes only with the clocks at
# rest. Shift mode times it against the ring period too.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]

# Move stray sinks to a leaf
# The tree builder can leave a register on a branch net that drives leaf buffers,
# far from that net's driver: in run 009, u_gram_buf.write_pointer[6] stood 88 um
# from clkbuf_6_21__f_core_clk_registers and its clock slew reached 89 ps at TT
# against 60. A sink more than 15 um from its driver, on a net that also drives
# buffers, moves to the output of the nearest of those buffers when that one is
# nearer. Buffers and clock gates stay where they are.
proc point_distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}
set moved_sinks 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set siblings {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $inst
    } elseif { [$iterm isInputSignal] && ![string match clkload* [$inst getName]] } {
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        lappend siblings $inst
      } elseif { ![regexp {^(INV|HB|ICG)} $master] } {
        lappend sinks $iterm
      }
    }
  }
  if { $driver eq "" || [llength $siblings] == 0 } {
    continue
  }
  foreach iterm $sinks {
    set point [[$iterm getInst] getLocation]
    set best_distance [point_distance $point [$driver getLocation]]
    if { $best_distance <= 15 * $dbu } {
      continue
    }
    set best ""
    foreach sibling $siblings {
      set distance [point_distance $point [$sibling getLocation]]
      if { $distance < $best_distance } {
        set best $sibling
        set best_distance $distance
      }
    }
    if { $best ne "" } {
      set target [[$best findITerm Y] getNet]
      puts [format "post_cts: %s moves from %s to %s, %.1f um from its driver" \
        [[$iterm getInst] getName] [$net getName] [$target getName] [expr { $best_distance / double($dbu) }]]
      $iterm disconnect
      $iterm connect $target
      incr moved_sinks
    }
  }
}
puts "post_cts: $moved_sinks stray sinks moved to a leaf"

estimate_parasitics -placement

# Collect the clock pins below a tree net
# The walk follows buffers and inverters and stops at clock gates, which start
# groups of their own. An SRAM group is walked through its gate to the SRAM pin.
proc tree_sinks { net {through_gates 0} } {
  set sinks {}
  set pending [list $net]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|HB)} $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend pending $output
        }
      } elseif { $through_gates && [string match ICG* $master] } {
        set output [[$inst findITerm GCLK] getNet]
        if { $output ne "NULL" } {
          lappend pending $output
        }
      } elseif { ![string match ICG* $master] } {
        lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc mean_latency { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Delay a group's clock by a chain of buffers at its root pin
# The buffers go beside the pin, ahead of it.
set ::delay_count 0
proc delay_group { block pin_iterm count {cell BUFx4_ASAP7_75t_SL} } {
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set inst [$pin_iterm getInst]
  set pin [sta::find_pin "[$inst getName]/[[$pin_iterm getMTerm] getName]"]
  lassign [$pin_iterm getAvgXY] found x y
  for { set index 0 } { $index < $count } { incr index } {
    insert_buffer -load_pins $pin -buffer_cell $cell \
      -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
      -buffer_name clock_delay_$::delay_count -net_name clock_delay_net_$::delay_count
    incr ::delay_count
  }
}

# Balance the gated registers against the rest
# The tree builder balances each net's tree alone, so the registers behind a clock
# gate arrive later than the ungated ones by the gate and its own tree. The latest
# register group sets the target, and every other group is delayed at its root to
# meet it: the ungated registers at the trunk's register branch, each SRAM at its
# leaf buffer ahead of its clock gate, and each gated group at its clock gate's
# clock pin.
set groups {}
set registers_buffer [$block findInst core_clk_registers_buffer]
dict set groups [$registers_buffer findITerm A] [tree_sinks [$block findNet core_clk_registers]]
foreach inst [$block getInsts] {
  if { [string match core_clk_sram_*_buffer [$inst getName]] } {
    dict set groups [$inst findITerm A] [tree_sinks [[$inst findITerm Y] getNet] 1]
  }
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] &&
       [string match core_clk_gated_* [[[$inst findITerm GCLK] getNet] getName]] } {
    dict set groups [$inst findITerm CLK] [tree_sinks [[$inst findITerm GCLK] getNet]]
  }
}
set means {}
set target 0.0
set sram_groups {}
dict for {pin_iterm sinks} $groups {
  dict set means $pin_iterm [mean_latency $sinks]
  if { [string match core_clk_sram_*_buffer [[$pin_iterm getInst] getName]] } {
    lappend sram_groups $pin_iterm
  } else {
    set target [expr { max($target, [dict get $means $pin_iterm]) }]
  }
}
set low [tcl::mathfunc::min {*}[dict values $means]]
puts [format "post_cts: %d core_clk groups, mean latency %.1f to %.1f ps" [dict size $groups] $low \
  [tcl::mathfunc::max {*}[dict values $means]]]

# Aim the SRAM groups ahead of the registers
# Balanced with the registers, every wd_in pin missed hold at FF and took a chain of
# hold buffers, because the SRAM's hold check exceeds a flop's clock to output
# delay. The advance is taken from the setup slack of the SRAM inputs, which is
# large, and the registers alone set the target.
set sram_advance $::env(QRD_SRAM_CLOCK_ADVANCE)
set goals {}
dict for {pin_iterm sinks} $groups {
  dict set goals $pin_iterm [expr { $pin_iterm in $sram_groups ? $target - $sram_advance : $target }]
}

# Add BUFx4 buffers in three rounds, then one shorter buffer
# A round adds only the whole steps that fit below the target, because a group
# pushed past the target sets the insertion delay. Rounded to the nearest step,
# the second round left the latest group 10 ps over the target. The first round
# counts a step as 25 ps, and later rounds take the step that the group's buffers
# gave. The last round adds one buffer to a group still short by more than 0.45 of
# its step, a BUFx12f, BUFx4f or BUFx5 for about one half, two thirds or four
# fifths of a BUFx4 step.
set steps {}
set buffers 0
for { set round 1 } { $round <= 4 } { incr round } {
  set added {}
  dict for {pin_iterm sinks} $groups {
    set step [expr { [dict exists $steps $pin_iterm] ? [dict get $steps $pin_iterm] : 25.0 }]
    set share [expr { ([dict get $goals $pin_iterm] - [dict get $means $pin_iterm]) / $step }]
    if { $round < 4 } {
      set count [expr { int(floor($share + 0.1)) }]
      set cell BUFx4_ASAP7_75t_SL
    } else {
      set count [expr { $share > 0.45 ? 1 : 0 }]
      set cell BUFx4_ASAP7_75t_SL
      foreach {limit size} {0.62 BUFx12f 0.78 BUFx4f 0.9 BUFx5} {
        if { $share < $limit } {
          set cell ${size}_ASAP7_75t_SL
          break
        }
      }
    }
    if { $count > 0 } {
      delay_group $block $pin_iterm $count $cell
      dict set added $pin_iterm $count
      incr buffers $count
    }
  }
  estimate_parasitics -placement
  dict for {pin_iterm sinks} $groups {
    set mean [mean_latency $sinks]
    if { [dict exists $added $pin_iterm] && $round < 4 } {
      set step [expr { ($mean - [dict get $means $pin_iterm]) / [dict get $added $pin_iterm] }]
      dict set steps $pin_iterm [expr { max($step, 5.0) }]
    }
    dict set means $pin_iterm $mean
  }
  puts [format "post_cts: round %d delayed %d groups, group means now %.1f to %.1f ps" $round \
    [dict size $added] [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}
puts "post_cts: $buffers delay buffers in all"
foreach pin_iterm $sram_groups {
  puts [format "post_cts: SRAM group at %s, mean %.1f ps for a target of %.1f ps" \
    [[$pin_iterm getInst] getName] [dict get $means $pin_iterm] [dict get $goals $pin_iterm]]
}

repair_timing_helper
detailed_placement

# Report the SRAM gates' enable slack
# An SRAM gate's clock pin runs ahead of the registers that launch its enable by the
# SRAM advance and the gate's own delay, and the enable comes through a few levels
# of bank selection, so its setup check is printed.
estimate_parasitics -placement
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if { $gated eq "NULL" || [$gated getNet] eq "NULL" ||
       ![string match core_clk_sram_*_gated [[$gated getNet] getName]] } {
    continue
  }
  set enable [sta::find_pin "[$inst getName]/ENA"]
  puts [format "post_cts: SRAM clock gate %s, enable setup slack %.1f ps" [$inst getName] \
    [get_property $enable slack_max]]
}
