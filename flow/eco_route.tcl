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
# The router routes only the nets that keep guides (flow/eco.tcl clears the others').
# Its first pass still visits the whole die, so its time and memory grow with the
# block and not with the count of changed nets: 15 minutes and 28 GB for run 018's
# ECO on 8 threads. Each later pass also visits every window where the router's own
# check, reading the routed database back, finds a violation. It finds them in the
# unchanged database too (591 Metal Spacing entries on M1 and M2 on unchanged nets
# in run 018, as release 1.0's 625), so the stage judges the changed nets alone below.
# On run 018's 339 new buffers, two passes left 123 violations on changed nets and
# five passes 12. Eleven of those stayed also with pin access found again, shorts
# against unchanged nets across changed cells, which flow/eco.tcl now routes again
# too. Five passes then left 3 shorts between such a net and the fixed pins' wires
# beside it, where the router's passes went 9,355, 971, 761, 590 and 570 over the die,
# so the stage runs QRD_ECO_ROUTE_ITERATIONS passes, eight unless set, as many as
# the flow's own detailed route took to reach none.
set threads [expr { [env_var_exists_and_non_empty QRD_ECO_ROUTE_THREADS] ? $::env(QRD_ECO_ROUTE_THREADS) : $::env(NUM_CORES) }]
set iterations [expr { [env_var_exists_and_non_empty QRD_ECO_ROUTE_ITERATIONS] ? $::env(QRD_ECO_ROUTE_ITERATIONS) : 8 }]
set_thread_count $threads
set changed_nets {}
set unwired {}
foreach net [[ord::get_db_block] getNets] {
  if { [llength [$net getGuides]] > 0 } {
    dict set changed_nets [$net getName] 1
  } elseif { [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" &&
             [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
    lappend unwired [$net getName]
  }
}
# Every net that the router is not asked to route must keep its wire from the flow's
# route, since the router leaves a net without guides as it is
if { [llength $unwired] > 0 } {
  error "eco: [llength $unwired] nets without guides have no wire: [lrange $unwired 0 9]"
}
puts "eco: [dict size $changed_nets] nets to route"
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
file delete -force $::env(REPORTS_DIR)/6_eco_drc.rpt
# The router's last pass is numbered from 0: -droute_end_iter 1 ran two passes on run
# 010's ECO.
# Cells without a twin (flow/eco.tcl) need pin access found again, which the router
# then does for every cell (4 minutes on 8 threads in run 019's trial).
set access_arguments {-no_pin_access}
set access_property [odb::dbStringProperty_find [ord::get_db_block] qrd_eco_pin_access]
if { $access_property ne "NULL" } {
  set access_arguments {}
  odb::dbProperty_destroy $access_property
  puts "eco: cells without a twin, so the router finds pin access again"
}
log_cmd detailed_route {*}$access_arguments -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 \
  -droute_end_iter [expr { $iterations - 1 }] {*}$arguments
set route_minutes [expr { ([clock seconds] - $start_time) / 60.0 }]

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
set violations [count_violations $::env(REPORTS_DIR)/6_eco_drc.rpt]

# Keep the violations that touch a changed net
# The router's report lists what its last pass left in the windows it visited,
# which in the first pass is the whole die. A violation counts against the ECO when
# one of its sources is a net that it routed. (drt::check_drc over the whole block
# would say the same after any pass, but it took more than 27 GB alone on run 009's
# database and was stopped by the kernel.)
set check_report $::env(REPORTS_DIR)/6_eco_drc.rpt
if { ![file isfile $check_report] } {
  error "eco: the router wrote no report $check_report"
}
set changed_report $::env(REPORTS_DIR)/6_eco_changed_drc.rpt
source $::env(QRD_FLOW_DIR)/eco_check.tcl
lassign [eco_changed_violations $check_report $changed_nets $changed_report] checked on_changed
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
set routed [design_is_routed]
set summary [open $eco_summary a]
puts $summary [format "eco: routed %d nets in %.1f minutes on %d threads, at most %d router passes, %d router violations" \
  [dict size $changed_nets] $route_minutes $threads $iterations $violations]
puts $summary [format "eco: %d of the router's violations touch changed nets, %d only unchanged ones; %d antenna violations%s" \
  $on_changed [expr { $checked - $on_changed }] $antennas [expr { $routed ? "" : ", some nets not routed" }]]
close $summary
puts "eco: router violations $violations, $on_changed of them on changed nets; antenna violations $antennas"
if { $checked != $violations } {
  error "eco: read $checked entries from $check_report, which counts $violations"
}
if { !$routed } {
  # List the nets without a complete route and keep the database for a look at them
  design_is_routed -verbose
  log_cmd write_db $::env(RESULTS_DIR)/6_1_eco_failed.odb
  error "eco: some nets are not routed"
}
if { $on_changed > 0 } {
  # Keep the routed database for a look at the violations
  log_cmd write_db $::env(RESULTS_DIR)/6_1_eco_failed.odb
  error "eco: $on_changed violations on changed nets, listed in $changed_report"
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
