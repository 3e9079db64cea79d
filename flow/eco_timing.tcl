# ECO timing at SS and FF
# The caller sets eco_odb, eco_stage (before or after) and, for after, eco_spef.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set eco_summary $::env(REPORTS_DIR)/6_eco.rpt

# Load the design
log_cmd read_db $eco_odb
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
proc annotate_parasitics {} {
  global eco_stage eco_spef
  if { $eco_stage eq "before" && [env_var_exists_and_non_empty QRD_ECO_SPEF_SLOW] &&
       [env_var_exists_and_non_empty QRD_ECO_SPEF_FAST] } {
    log_cmd read_spef -corner slow $::env(QRD_ECO_SPEF_SLOW)
    log_cmd read_spef -corner fast $::env(QRD_ECO_SPEF_FAST)
    return
  }
  # The parasitics come from flow/eco_extract.tcl's own session, because an
  # extraction here would change the wires that the ECO's detailed route reads.
  if { $eco_stage eq "before" } {
    set eco_spef $::env(OBJECTS_DIR)/6_eco_before.spef
    if { ![file isfile $eco_spef] } {
      error "eco: no parasitics $eco_spef; flow/eco_extract.tcl writes them"
    }
  }
  log_cmd read_spef -corner slow $eco_spef
  log_cmd read_spef -corner fast $eco_spef
}
annotate_parasitics

# Read the constraints in func
# The port budgets pick their reference register from the parasitics, so the SDC
# comes after them. Its output loads are then read again with the parasitics.
set ::clock_tree_built 1
set ::env(QRD_SDC_MODE) func
log_cmd read_sdc $::env(QRD_SDC_FILE)
annotate_parasitics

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
proc report_mode { mode } {
  global eco_summary eco_stage
  set checks {max min}
  if { $mode eq "shift" } {
    set checks {min}
  }
  set worst 1e30
  set summary [open $eco_summary a]
  foreach check $checks {
    foreach corner {slow fast} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $corner $check]]
      set total [expr { [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $check]] / 1000.0 }]
      set failing [llength [find_timing_paths -path_delay $check -scene $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
      set name [dict get {max setup min hold} $check]
      set line [format "%-6s %-5s %-5s %s  WNS %8.1f ps  TNS %9.3f ns  %5d endpoints" $eco_stage $mode \
        $name [dict get {slow SS fast FF} $corner] $slack $total $failing]
      puts "eco: $line"
      puts $summary $line
      set worst [expr { min($worst, $slack) }]
      report_checks -path_delay $check -scene $corner -group_path_count 20 -endpoint_path_count 1 -format end \
        > $::env(REPORTS_DIR)/6_eco_${eco_stage}_${mode}_${name}_$corner.rpt
    }
  }
  close $summary
  return $worst
}

proc report_modes {} {
  set worst [report_mode func]
  hold_scan_enable shift
  set worst [expr { min($worst, [report_mode shift]) }]
  hold_scan_enable func
  return $worst
}
