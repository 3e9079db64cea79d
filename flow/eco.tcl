# Timing ECO on the routed database
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Find the inputs
set base [file join [file dirname $::env(RESULTS_DIR)] base]
if { [env_var_exists_and_non_empty QRD_ECO_BASE] } {
  set base $::env(QRD_ECO_BASE)
}
set input $base/6_final.odb
if { [env_var_exists_and_non_empty QRD_ECO_ODB] } {
  set input $::env(QRD_ECO_ODB)
}
set input_sdc [file rootname $input].sdc
foreach path [list $input $input_sdc] {
  if { ![file isfile $path] } {
    error "eco: no file $path"
  }
}
set estimate [env_var_equals QRD_ECO_ESTIMATE 1]
set route [expr { ![env_var_equals QRD_ECO_ROUTE 0] }]
set route_threads [expr { [env_var_exists_and_non_empty QRD_ECO_ROUTE_THREADS] ? $::env(QRD_ECO_ROUTE_THREADS) : 8 }]
set hold_margin [expr { [env_var_exists_and_non_empty QRD_ECO_HOLD_MARGIN] ? $::env(QRD_ECO_HOLD_MARGIN) : 5 }]
set neighbour_margin [expr { [env_var_exists_and_non_empty QRD_ECO_NEIGHBOUR_UM] ? $::env(QRD_ECO_NEIGHBOUR_UM) : 1.0 }]
set output $::env(RESULTS_DIR)/6_1_fill.odb
set summary_file $::env(REPORTS_DIR)/6_eco_timing.rpt
file delete -force $output $::env(RESULTS_DIR)/6_1_fill.sdc
set start_time [clock seconds]
puts "eco: $input"

# Load the design
log_cmd read_db $input
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  log_cmd source $::env(PLATFORM_DIR)/derate.tcl
}
log_cmd source $::env(PLATFORM_DIR)/setRC.tcl

# Silence the warning that core_clk and ring_clk share no period, given on every report
suppress_message STA 1010

# Annotate parasitics at both corners
# ASAP7 has one set of extraction rules, so both corners read the same file unless
# sign-off's own files are given. Each corner reads it by name, because a single
# read_spef leaves the fast corner's hold a few ps off.
proc annotate_parasitics { stage } {
  global estimate
  if { $estimate } {
    log_cmd estimate_parasitics -global_routing
    return
  }
  if { $stage eq "before" && [env_var_exists_and_non_empty QRD_ECO_SPEF_SLOW] &&
       [env_var_exists_and_non_empty QRD_ECO_SPEF_FAST] } {
    log_cmd read_spef -corner slow $::env(QRD_ECO_SPEF_SLOW)
    log_cmd read_spef -corner fast $::env(QRD_ECO_SPEF_FAST)
    return
  }
  set spef $::env(OBJECTS_DIR)/6_eco_$stage.spef
  if { ![file isfile $spef] } {
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    log_cmd write_spef $spef
  }
  log_cmd read_spef -corner slow $spef
  log_cmd read_spef -corner fast $spef
}
if { !$estimate } {
  define_process_corner -ext_model_index 0 X
}

# Start the incremental global route for estimates
# Global-route estimates need the router's state, so a test on a global-route
# database starts its incremental session ahead of the first timing.
if { $estimate } {
  source_step_tcl PRE GLOBAL_ROUTE
  log_cmd global_route -start_incremental
}
file delete -force $::env(OBJECTS_DIR)/6_eco_before.spef $::env(OBJECTS_DIR)/6_eco_after.spef
annotate_parasitics before

# Read the constraints in func
# The port budgets pick their reference register from the parasitics, so the SDC
# comes after them. Its output loads are then read again with the parasitics.
set ::clock_tree_built 1
set ::env(QRD_SDC_MODE) func
log_cmd read_sdc $::env(QRD_SDC_FILE)
annotate_parasitics before

# Hold the scan enables for a mode
# Shift is timed by holding the flops' scan enables high, because the SDC can't be
# read a second time in one session (OpenSTA can't replace its reference pins). The
# clock gates' SE pins are held low, since OpenSTA passes no edge through a gate
# whose SE is high and would leave its registers untimed.
proc hold_scan_enable { mode } {
  set scan_pins {}
  set gate_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^(SDF|ICG)} $master] } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/SE"]
    if { $pin eq "NULL" } {
      continue
    }
    if { [string match SDF* $master] } {
      lappend scan_pins $pin
    } else {
      lappend gate_pins $pin
    }
  }
  if { $mode eq "shift" } {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_pins
    set_case_analysis 0 $gate_pins
  } else {
    unset_case_analysis $scan_pins
    unset_case_analysis $gate_pins
    set_case_analysis 0 [get_ports scan_en]
  }
  puts "eco: timing $mode, [llength $scan_pins] scan flops and [llength $gate_pins] clock gates"
}

# Report one mode at both corners
# Shift is reported for hold only, since its longer period matters to setup alone.
# Each line gives the worst slack, the total negative slack and the count of
# failing endpoints.
proc report_mode { stage mode } {
  global summary_file
  set checks {max min}
  if { $mode eq "shift" } {
    set checks {min}
  }
  set worst 1e30
  set summary [open $summary_file a]
  foreach check $checks {
    foreach corner {slow fast} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $corner $check]]
      set total [expr { [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $check]] / 1000.0 }]
      set failing [llength [find_timing_paths -path_delay $check -scene $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
      set name [dict get {max setup min hold} $check]
      set line [format "eco %-6s %-5s %-5s %s  WNS %8.1f ps  TNS %9.3f ns  %5d endpoints" $stage $mode $name \
        [dict get {slow SS fast FF} $corner] $slack $total $failing]
      puts $line
      puts $summary $line
      set worst [expr { min($worst, $slack) }]
      report_checks -path_delay $check -scene $corner -group_path_count 20 -endpoint_path_count 1 -format end \
        > $::env(REPORTS_DIR)/6_eco_${stage}_${mode}_${name}_$corner.rpt
    }
  }
  close $summary
  return $worst
}

# Report the violations before
set summary [open $summary_file w]
puts $summary "eco: $input"
close $summary
set worst [report_mode before func]
hold_scan_enable shift
set worst [expr { min($worst, [report_mode before shift]) }]
hold_scan_enable func

# Pass an unchanged database on
# The variant is written even when nothing fails, so that its report and GDS
# targets always have their inputs.
if { $worst >= 0 } {
  puts "eco: no violations, so the eco variant is the input unchanged"
  file copy -force $input $output
  file copy -force $input_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  set summary [open $summary_file a]
  puts $summary "eco: no violations, input passed on unchanged"
  close $summary
  exit
}

# Count the antenna violations of the input
set antennas_before 0
if { $route && !$estimate } {
  set antennas_before [check_antennas]
}

# Remove the fill
remove_fillers

# Start the incremental global route
# The routes that the router takes from a routed database miss pins, and repair
# stops on them with RSZ-0074. They are cleared, and the router loads them again
# from the stored guides when asked whether it has routes. Repair then estimates
# the nets that it changes from global routes and keeps the extracted parasitics
# of every other net.
if { !$estimate } {
  source_step_tcl PRE GLOBAL_ROUTE
  log_cmd global_route -start_incremental
  grt::clear_route_guides
  grt::have_routes
  est::set_parasitics_src global_routing
}

# Record cells, connections and guides
proc cell_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc guide_shapes { net } {
  set shapes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend shapes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set connections {}
set guides {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set connections [$net getName] [net_pins $net]
    dict set guides [$net getName] [guide_shapes $net]
  }
}

# Repair func setup and hold
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd repair_timing -setup_margin 0 -hold_margin $hold_margin -repair_tns 100 -verbose

# Repair shift hold
hold_scan_enable shift
if { [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin } {
  log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
}
hold_scan_enable func

# Find the cells that repair added or changed
proc changed_cells { block cells } {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst] } {
      lappend changed $inst
    }
  }
  return $changed
}
set repaired [changed_cells $block $cells]
puts "eco: repair added or changed [llength $repaired] cells"

# Legalise the new and resized cells alone
# Every other placed cell is LOCKED for the legaliser and PLACED again after it.
set moving {}
foreach inst $repaired {
  dict set moving [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets to reroute
# A net is rerouted when its pins changed or one of its cells was added, resized or
# moved. The nets of the unchanged cells beside those cells are rerouted too,
# because their old wires can block the new pins, and the router then stops with
# DRT-1231 on nets that repair never touched.
set changed [changed_cells $block $cells]
set reroute {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] ni {POWER GROUND} &&
       (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]) } {
    dict set reroute $name $net
  }
}
set rows {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
set margin [expr { round($neighbour_margin * $dbu) }]
set neighbours 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set reroute [$net getName] $net
    }
  }
  if { $margin <= 0 } {
    continue
  }
  set box [$inst getBBox]
  if { ![dict exists $rows [$box yMin]] } {
    continue
  }
  foreach other [dict get $rows [$box yMin]] {
    set other_box [$other getBBox]
    if { [$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin } {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $reroute [$net getName]] } {
        dict set reroute [$net getName] $net
        incr neighbours
      }
    }
  }
}
puts "eco: [llength $changed] cells changed, [dict size $reroute] nets to reroute ($neighbours beside them)"

# Destroy their wires
set destroyed 0
dict for {name net} $reroute {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: destroyed the wires of $destroyed nets"

# Route the changed nets globally
# Pin access comes first, because guides built without the new cells' access
# points miss their pins and the detailed router then stops with DRT-0206.
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$arguments
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Destroy the wires of nets whose guides moved
# The detailed router keeps every net inside its guides, so a net that the global
# router moved is routed again too.
set moved 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} || [dict exists $reroute $name] ||
       ([dict exists $guides $name] && [dict get $guides $name] eq [guide_shapes $net]) } {
    continue
  }
  dict set reroute $name $net
  incr moved
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $moved more nets are routed again, since the global router moved their guides"

# Route the changed nets
# The router gets threads of its own, so that the ECO can run beside other jobs.
proc route_nets {} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$arguments
}

set violations "not routed"
if { $route } {
  set_thread_count $route_threads

  # Route again after a pin without access point
  # Should the router stop with DRT-1231 all the same, the wires of the nets that
  # its messages name are destroyed and it runs again. When they name none, every
  # signal wire goes and the block is routed anew on the kept guides, which is slow.
  set attempt 1
  while { 1 } {
    utl::teeStringBegin
    set failed [catch { route_nets } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    if { ![string match *DRT-1231* $message] || $attempt == 3 } {
      error $message
    }
    set named {}
    foreach line [split $log \n] {
      if { ![string match *DRT-1231* $line] } {
        continue
      }
      foreach word [regexp -all -inline {[^\s(),]+} $line] {
        set word [string trimright $word .]
        set net [$block findNet $word]
        set iterm [$block findITerm $word]
        if { $net eq "NULL" && $iterm ne "NULL" } {
          set net [$iterm getNet]
        }
        if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
          dict set named [$net getName] $net
        }
      }
    }
    if { [dict size $named] == 0 } {
      foreach net [$block getNets] {
        if { [$net getSigType] eq "SIGNAL" } {
          dict set named [$net getName] $net
        }
      }
    }
    puts "eco: the router stopped with DRT-1231, so [dict size $named] more nets are routed again"
    dict for {name net} $named {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr attempt
  }

  # Repair antennas on the rerouted nets
  # Only violations beyond those of the input count, because every repair costs a
  # whole pass of the detailed router.
  if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) &&
       [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
    set iteration 0
    while { $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] > $antennas_before } {
      repair_antennas
      route_nets
      incr iteration
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
  set_thread_count $::env(NUM_CORES)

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
  if { ![design_is_routed] } {
    puts "eco: some nets are not routed"
  }
}
puts "eco: router violations $violations"

# Fill again and connect the supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Report the violations after
annotate_parasitics after
set summary [open $summary_file a]
puts $summary "eco: [llength $changed] cells changed, [dict size $reroute] nets rerouted, router violations $violations"
close $summary
report_mode after func
hold_scan_enable shift
report_mode after shift
hold_scan_enable func

# Write the eco variant
log_cmd write_db $output
file copy -force $input_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts [format "eco: wrote %s in %.1f minutes" $output [expr { ([clock seconds] - $start_time) / 60.0 }]]
