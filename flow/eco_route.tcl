# Detailed route of the ECO
source $::env(SCRIPTS_DIR)/util.tcl

set input $::env(RESULTS_DIR)/6_0_eco.odb
set output $::env(RESULTS_DIR)/6_1_fill.odb
set eco_summary $::env(REPORTS_DIR)/6_eco.rpt
if { ![file isfile $input] } {
  if { ![file isfile $output] } {
    error "eco: neither $input nor $output"
  }
  puts "eco: no repair, nothing to route"
  exit
}
set start_time [clock seconds]
log_cmd read_db $input

# Route the nets without wires
# The router reads the access points stored in the database, and routes only the
# nets that keep guides (flow/eco.tcl clears the others'). Its first pass still
# visits the whole die, so its time and memory grow with the block and not with the
# count of changed nets: 45 minutes and 29 GB on run 009's database on 8 threads.
# Each later pass also visits every window where the router's own check, reading
# the routed database back, finds a violation. It finds them in the unchanged
# database too (64 in a 40 x 40 um window of run 009's, right after its detailed
# route ended with none, mostly end-of-line keep-out and spacing inside one net,
# rules that sign-off's drc did not report in the windows it sampled), so a later
# pass takes about as long as the first (50 minutes for half the die in run 009's
# ECO, from 854 violations to 788). One pass is not enough: on run 010's ECO the
# first pass (43 minutes on 8 threads) left 139 violations on the nets it routed,
# shorts of the two split scan-enable nets and their new branches, and the second
# pass (52 minutes on 6 threads) left none. On run 014's ECO (a 10 ps hold margin)
# two passes left eight violations on changed nets, six of them Recheck markers of
# the router's own, and a third pass (5 minutes) cleared those. The stage therefore
# runs QRD_ECO_ROUTE_ITERATIONS passes, three unless set, and judges the changed nets
# alone below.
set threads [expr { [env_var_exists_and_non_empty QRD_ECO_ROUTE_THREADS] ? $::env(QRD_ECO_ROUTE_THREADS) : $::env(NUM_CORES) }]
set iterations [expr { [env_var_exists_and_non_empty QRD_ECO_ROUTE_ITERATIONS] ? $::env(QRD_ECO_ROUTE_ITERATIONS) : 3 }]
set cleanups [expr { [env_var_exists_and_non_empty QRD_ECO_ROUTE_CLEANUPS] ? $::env(QRD_ECO_ROUTE_CLEANUPS) : 2 }]
set_thread_count $threads
set block [ord::get_db_block]
set changed_nets {}
foreach net [$block getNets] {
  if { [llength [$net getGuides]] > 0 } {
    dict set changed_nets [$net getName] 1
  }
}
puts "eco: [dict size $changed_nets] nets to route"

# Keep the guides of the changed nets
# A cleanup round (below) routes some of them again, and gives every net that it
# routes its guides in one guide file, since read_guides replaces the guides of the
# whole block.
set guide_store {}
dict for {name _} $changed_nets {
  set lines {}
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    lappend lines "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  dict set guide_store $name $lines
}

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0

# Count the router's violations
proc count_violations { path } {
  set violations 0
  if { [file isfile $path] } {
    set drc [open $path]
    foreach line [split [read $drc] \n] {
      if { [string match "violation type:*" [string trim $line]] } {
        incr violations
      }
    }
    close $drc
  }
  return $violations
}

# Route the nets that have guides, and judge the violations on the nets routed
# The router's report lists what its last pass left in the windows it visited,
# which in the first pass is the whole die. A violation counts against the ECO when
# one of its sources is a net that the stage routed. (drt::check_drc over the whole
# block would say the same after any pass, but it took more than 27 GB alone on run
# 009's database and was stopped by the kernel.) The router's last pass is numbered
# from 0: -droute_end_iter 1 ran two passes on run 010's ECO.
source $::env(QRD_FLOW_DIR)/eco_check.tcl
proc route_round { label passes check_report changed_report judged_nets } {
  upvar arguments arguments
  file delete -force $check_report
  log_cmd detailed_route -no_pin_access -output_drc $check_report -verbose 1 \
    -droute_end_iter [expr { $passes - 1 }] {*}$arguments
  if { ![file isfile $check_report] } {
    error "eco: the router wrote no report $check_report"
  }
  set violations [count_violations $check_report]
  lassign [eco_changed_violations $check_report $judged_nets $changed_report] checked on_changed
  if { $checked != $violations } {
    error "eco: read $checked entries from $check_report, which counts $violations"
  }
  puts "eco: $label: router violations $violations, $on_changed of them on routed nets"
  return [list $violations $on_changed]
}

set start_time [clock seconds]
set check_report $::env(REPORTS_DIR)/6_eco_drc.rpt
set changed_report $::env(REPORTS_DIR)/6_eco_changed_drc.rpt
lassign [route_round "route" $iterations $check_report $changed_report $changed_nets] violations on_changed
set route_minutes [expr { ([clock seconds] - $start_time) / 60.0 }]
set summary [open $eco_summary a]
puts $summary [format "eco: routed %d nets in %.1f minutes on %d threads, %d router passes, %d router violations" \
  [dict size $changed_nets] $route_minutes $threads $iterations $violations]
puts $summary [format "eco: %d of the router's violations touch changed nets, %d only unchanged ones" \
  $on_changed [expr { $violations - $on_changed }]]
close $summary

# Clean up what the route left on the changed nets
# On run 014's ECO (a 10 ps hold margin) three passes left one spot on M2 between a
# new hold buffer's net and an unchanged net of 40 pins in the bottom rows, which the
# router did not move because only the changed nets had guides. A cleanup round
# takes every net named in a violation that touches a routed net, the unchanged
# neighbours too, destroys their wires and routes them again from their guides: the
# stage's own for changed nets and the flow's global route (base/route.guide) for
# the others (flow/eco_check.tcl reads the report and the guide file). There are up
# to QRD_ECO_ROUTE_CLEANUPS rounds, two unless set, of QRD_ECO_CLEANUP_ITERATIONS
# passes, three unless set. A round's first pass visits the whole die again (13
# minutes on 8 threads) and routes the nets afresh, which is rough: one pass alone on
# run 014's four nets left 55 violations on them, as the stage's own first pass
# leaves a few hundred that its later passes clear.
set cleanup_passes [expr { [env_var_exists_and_non_empty QRD_ECO_CLEANUP_ITERATIONS] ? $::env(QRD_ECO_CLEANUP_ITERATIONS) : 3 }]
set base_guides [file join $::env(QRD_ECO_BASE) route.guide]
set judged_nets $changed_nets
for { set round 1 } { $on_changed > 0 && $round <= $cleanups } { incr round } {
  set names [eco_violation_nets $changed_report]
  set nets {}
  set unchanged {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net eq "NULL" } {
      error "eco: cleanup round $round: no net $name in the database"
    }
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      error "eco: cleanup round $round: a violation names the supply net $name"
    }
    dict set nets [$net getName] $net
    if { ![dict exists $guide_store [$net getName]] } {
      lappend unchanged [$net getName]
    }
  }
  if { [llength $unchanged] > 0 } {
    dict for {name lines} [eco_base_guides $base_guides $unchanged] {
      dict set guide_store $name $lines
    }
  }
  set guide_file $::env(RESULTS_DIR)/6_eco_cleanup$round.guide
  set stream [open $guide_file w]
  dict for {name net} $nets {
    puts $stream "$name\n(\n[join [dict get $guide_store $name] \n]\n)"
  }
  close $stream
  log_cmd read_guides $guide_file
  dict for {name net} $nets {
    if { [llength [$net getGuides]] == 0 } {
      error "eco: cleanup round $round: $name has no guides after read_guides"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set judged_nets $name 1
  }
  puts "eco: cleanup round $round: [dict size $nets] nets routed again, [llength $unchanged] of them unchanged by the repair: [lrange [dict keys $nets] 0 9]"
  set round_start [clock seconds]
  set check_report $::env(REPORTS_DIR)/6_eco_cleanup${round}_drc.rpt
  set changed_report $::env(REPORTS_DIR)/6_eco_cleanup${round}_changed_drc.rpt
  lassign [route_round "cleanup round $round" $cleanup_passes $check_report $changed_report $judged_nets] violations on_changed
  set summary [open $eco_summary a]
  puts $summary [format "eco: cleanup round %d routed %d nets again (%d unchanged by the repair) in %.1f minutes, %d router passes, %d router violations, %d on nets that the stage routed" \
    $round [dict size $nets] [llength $unchanged] [expr { ([clock seconds] - $round_start) / 60.0 }] \
    $cleanup_passes $violations $on_changed]
  close $summary
}

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
set routed [design_is_routed]
set summary [open $eco_summary a]
puts $summary [format "eco: %d violations on nets that the stage routed; %d antenna violations%s" \
  $on_changed $antennas [expr { $routed ? "" : ", some nets not routed" }]]
close $summary
puts "eco: $on_changed violations on routed nets; antenna violations $antennas"
if { !$routed } {
  error "eco: some nets are not routed"
}
if { $on_changed > 0 } {
  error "eco: $on_changed violations on routed nets, listed in $changed_report"
}

# Give the stand-in cells their own masters back
set property [odb::dbStringProperty_find [ord::get_db_block] qrd_eco_stand_ins]
if { $property ne "NULL" } {
  set stand_ins [$property getValue]
  foreach {name master} $stand_ins {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  odb::dbProperty_destroy $property
  puts "eco: [expr { [llength $stand_ins] / 2 }] cells have their own masters back"
}

# Fill again and connect the supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the eco variant
log_cmd write_db $output
puts [format "eco: wrote %s in %.1f minutes" $output [expr { ([clock seconds] - $start_time) / 60.0 }]]
