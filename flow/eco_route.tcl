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
# The router reads the access points stored in the database, and leaves every net
# that has a wire as it is. Its first pass still visits the whole die, so its time
# and memory grow with the block and not with the count of changed nets. On run
# 008's database it took 6 minutes for each tenth of the die on 4 threads, and its
# memory passed 20 GB.
set threads [expr { [env_var_exists_and_non_empty QRD_ECO_ROUTE_THREADS] ? $::env(QRD_ECO_ROUTE_THREADS) : $::env(NUM_CORES) }]
set_thread_count $threads
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
file delete -force $::env(REPORTS_DIR)/6_eco_drc.rpt
log_cmd detailed_route -no_pin_access -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$arguments
set route_minutes [expr { ([clock seconds] - $start_time) / 60.0 }]

# Count the router's violations
set violations 0
if { [file isfile $::env(REPORTS_DIR)/6_eco_drc.rpt] } {
  set drc [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
  foreach line [split [read $drc] \n] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr violations
    }
  }
  close $drc
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
set routed [design_is_routed]
set summary [open $eco_summary a]
puts $summary [format "eco: routed in %.1f minutes on %d threads, %d router violations, %d antenna violations%s" \
  $route_minutes $threads $violations $antennas [expr { $routed ? "" : ", some nets not routed" }]]
close $summary
puts "eco: router violations $violations, antenna violations $antennas"
if { !$routed } {
  error "eco: some nets are not routed"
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
