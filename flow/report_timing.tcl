# Timing of a placed database
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Read the SS views and the design
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] \
    [glob $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*] [list $lib_dir/fakeram7_64x256.lib]] {
  read_liberty $lib
}
read_db $::env(QRD_ODB)
set mode $::env(QRD_SDC_MODE)

# Propagate the clocks once the tree is built
# The SDC keeps clocks ideal until then, which on a database after the tree hides
# the tree's skew.
if { [[ord::get_db_block] findInst core_clk_registers_buffer] ne "NULL" } {
  set ::clock_tree_built 1
  puts "report_timing: clock tree found, clocks propagated"
}
read_sdc [file join [file dirname [info script]] .. constraints orinoco_qrd.sdc]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Slack
set out [file join $::env(QRD_REPORTS) timing_$mode.rpt]
set report [open $out w]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set line [format "mode %s: setup WNS %.1f ps, TNS %.1f ns, hold WNS %.1f ps" $mode \
  [sta::time_sta_ui $wns] [expr { [sta::time_sta_ui $tns] / 1000.0 }] [sta::time_sta_ui $hold]]
puts $line
puts $report $line

# Cells, area and Vt mix
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set counts {}
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  set name [$master getName]
  if { [string match *_SL $name] } {
    dict incr counts SLVT
  } elseif { [string match *_L $name] } {
    dict incr counts LVT
  } else {
    dict incr counts other
  }
}
set line [format "cells %d, area %.0f um2, SLVT %d (%.1f%%), LVT %d" $cells $area \
  [dict get [dict merge {SLVT 0} $counts] SLVT] \
  [expr { 100.0 * [dict get [dict merge {SLVT 0} $counts] SLVT] / $cells }] \
  [dict get [dict merge {LVT 0} $counts] LVT]]
puts $line
puts $report $line

# Worst endpoints
puts $report "\n20 worst setup paths (slack ps, start, end)"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [[[$path path] start_path] pin]]
  puts $report [format "%8.1f  %-60s %s" [sta::time_sta_ui [$path slack]] $start [get_full_name [$path pin]]]
}
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > [file join $::env(QRD_REPORTS) timing_${mode}_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $::env(QRD_REPORTS) timing_${mode}_drv.rpt]
puts "report_timing: wrote $out"
