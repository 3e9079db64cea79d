# Constraints after the clock tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the register tree's leaf nets below a clock net
# Clock gates are not followed, so every leaf lies on the ungated tree.
proc leaf_nets { root } {
  set leaves {}
  set pending [list $root]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [string match SDFH* [$master getName]] } {
        incr flops
      } elseif { [regexp {^(BUF|INV|CLK)} [$master getName]] } {
        foreach term [[$iterm getInst] getITerms] {
          if { [$term isOutputSignal] && [$term getNet] ne "NULL" } {
            lappend pending [$term getNet]
          }
        }
      }
    }
    if { $flops } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest leaf of its clock's register tree
foreach entry $::sram_clock_pins {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set root [$block findNet $net_name]
  if { $root eq "NULL" } {
    error "post_cts: clock net $net_name of $name is gone"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    foreach iterm [$leaf getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [$iterm getAvgXY] found x y
        set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  if { $best eq "" } {
    error "post_cts: no register tree leaf below $net_name for $name"
  }
  $pin connect $best
  puts [format "post_cts: %s clock on %s, %.1f um from its driver" $name [$best getName] \
    [expr { $best_distance / double($dbu) }]]
}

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

estimate_parasitics -placement
repair_timing_helper
detailed_placement
