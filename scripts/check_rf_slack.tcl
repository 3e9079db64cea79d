# Register file port slack
# Run in openroad with QRD_ODB set to the routed database and QRD_SPEF to its parasitics
# (sign-off's or the flow's 6_final.spef). Without QRD_SPEF, QRD_ESTIMATE=1 estimates them
# from the placement, and the report says so. QRD_SPEF_SS and QRD_SPEF_FF give each corner
# its own file. QRD_REPORT names the hand-off report, QRD_MIN_SLACK_PS replaces the least
# slack of 0 ps, for example with 1000 to see a miss. Every corner is timed in an openroad
# session of its own.

set corners {SS FF}
set script [file normalize [info script]]
set min_slack 0.0

proc finish { verdict {text ""} } {
  if { $text ne "" } {
    puts "check_rf_slack: $text"
  }
  puts "RF SLACK $verdict"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

if { [info exists ::env(QRD_MIN_SLACK_PS)] } {
  if { ![string is double -strict $::env(QRD_MIN_SLACK_PS)] } {
    finish FAIL "QRD_MIN_SLACK_PS is not a number"
  }
  set min_slack $::env(QRD_MIN_SLACK_PS)
  puts "check_rf_slack: least slack replaced by $min_slack ps"
}
if { ![info exists ::env(QRD_ODB)] || ![file isfile $::env(QRD_ODB)] } {
  finish FAIL "set QRD_ODB to an existing database"
}
set spefs {}
foreach corner $corners {
  foreach name [list QRD_SPEF_$corner QRD_SPEF] {
    if { [info exists ::env($name)] && $::env($name) ne "" } {
      if { ![file isfile $::env($name)] } {
        finish FAIL "no parasitics file $::env($name)"
      }
      dict set spefs $corner $::env($name)
      break
    }
  }
}
if { [dict size $spefs] == 0 && (![info exists ::env(QRD_ESTIMATE)] || $::env(QRD_ESTIMATE) ne "1") } {
  finish FAIL "set QRD_SPEF to the signed-off parasitics (or QRD_ESTIMATE=1 to try the script without them)"
}
if { [dict size $spefs] != 0 && [dict size $spefs] != [llength $corners] } {
  finish FAIL "parasitics for [join [dict keys $spefs] { and }] only"
}
set spef [join [lsort -unique [dict values $spefs]] {, }]
set report [expr { [info exists ::env(QRD_REPORT)] ? $::env(QRD_REPORT) : "rf_slack.rpt" }]

# Ports of u_factor.u_ctx_rf
# Each port is a list of path groups: name, start registers, end pins. Registers are given
# as regular expressions over instance names, end pins as {expression pin}. Unpacked
# arrays of words are flattened with element 0 in the top bits, so lane 1 of row_delay is
# bits 32 to 63.
set rf {u_factor\.u_ctx_rf\.}
set words "${rf}g_context\\\[\\d+\\\]\\.g_slot\\\[\\d+\\\]\\.word\\\["
set word_gates "${rf}g_context\\\[\\d+\\\]\\.g_slot\\\[\\d+\\\]\\.u_gate\\."
set states "${rf}g_context\\\[\\d+\\\]\\.state_word\\\["
set state_gates "${rf}g_context\\\[\\d+\\\]\\.u_state_gate\\."
set flags {u_factor\.stage_(busy|step|start|issue)\[}
proc bits { name low high } {
  set alternatives {}
  for { set bit $low } { $bit <= $high } { incr bit } {
    lappend alternatives $bit
  }
  return "${name}\\\[([join $alternatives |])\\\]\\$"
}
proc stages { name list } {
  return "u_factor\\.${name}\\\[([join $list |])\\\]\\\["
}
set ports {}
for { set q 0 } { $q < 4 } { incr q } {
  set operand [list [bits {u_factor\.read_operand} [expr { 32 * $q }] [expr { 32 * $q + 31 }]] D]
  dict set ports "read $q" [list \
    address "${rf}g_read\\\[$q\\\]\\.g_group\\\[\\d+\\\]\\.(context|slot)_select\\\[" $operand \
    entries $words $operand]
}
set entry_ends [list $words D $word_gates ENA]

# Write addresses
# A write port's address is registered a cycle ahead as one-hot selects in the
# register file (bits 24p to 24p+23 of each flattened select array), and the data
# source as one-hot picks in each slice of the factor unit, so each port's address
# is timed in two steps: from the pipeline's stage
# registers to the selects, and from the selects to the words.
proc write_selects { port } {
  return [bits {u_factor\.u_ctx_rf\.write_(context|slot)_select} [expr { 24 * $port }] [expr { 24 * $port + 23 }]]
}
set stage_registers {u_factor\.stage_(context|perm|busy|step|start|issue)\[}
dict set ports "write 0" [list \
  "scaled row" {u_factor\.u_row_scale\.r_entry0\[} $entry_ends \
  "row lane 1" [bits {u_factor\.row_delay\[15\]} 32 63] $entry_ends \
  "row lane 2" [bits {u_factor\.row_delay\[16\]} 0 31] $entry_ends \
  "pair result" {u_factor\.u_offdiag_update\.new_entry\[} $entry_ends \
  "data pick" {u_factor\.g_write_group\[\d+\]\.pick_0\[} [list $words D] \
  address [write_selects 0] $entry_ends \
  "address ahead" $stage_registers [list [write_selects 0] D]]
dict set ports "write 1" [list \
  "row lane 1" [bits {u_factor\.row_delay\[17\]} 32 63] $entry_ends \
  "row lane 0" [bits {u_factor\.row_delay\[15\]} 64 95] $entry_ends \
  load [bits {u_factor\.load_hold} 64 255] $entry_ends \
  "data pick" {u_factor\.g_write_group\[\d+\]\.pick_1\[} [list $words D] \
  address [write_selects 1] $entry_ends \
  "address ahead" $stage_registers [list [write_selects 1] D]]
set state_operand [list {u_factor\.state_operand\[} D]
dict set ports "pivot-state read" [list \
  address "${rf}g_state_read\\\[\\d+\\\]\\.context_select\\\[" $state_operand \
  entries $states $state_operand]
set state_ends [list $states D $state_gates ENA]
dict set ports "pivot-state write" [list \
  load [bits {u_factor\.load_hold} 0 63] $state_ends \
  update {u_factor\.(diag_delay|pivot_root\[18\]|u_diag_update\.new_diag\d|stage_perm\[18\]|stage_placeholder)\[} $state_ends \
  address "[stages stage_context 18]|$flags" $state_ends]

if { ![info exists ::env(QRD_CORNER)] } {
  puts "check_rf_slack: $::env(QRD_ODB)"
  if { $spef ne "" } {
    puts "check_rf_slack: parasitics from $spef"
  } else {
    puts "check_rf_slack: no parasitics file, so they are estimated from the placement (not a hand-off figure)"
  }

  # Time each corner in its own session
  set failed {}
  foreach corner $corners {
    puts "check_rf_slack: corner $corner"
    set ::env(QRD_CORNER) $corner
    file delete $report.$corner
    set threads [expr { [info exists ::env(QRD_THREADS)] ? $::env(QRD_THREADS) : 1 }]
    if { [catch { exec openroad -no_init -no_splash -exit -threads $threads $script >@ stdout 2>@ stderr }] } {
      lappend failed $corner
    }
  }
  unset ::env(QRD_CORNER)

  # Collect the corners into the hand-off report
  # Each corner leaves one line a port and kind: corner, port, kind, slack, start, end.
  set worst {}
  set clocks {}
  foreach corner $corners {
    if { ![file isfile $report.$corner] } {
      lappend failed "$corner (no result)"
      continue
    }
    set in [open $report.$corner]
    while { [gets $in line] >= 0 } {
      if { [regexp {^clocks (\w+)$} $line -> mode] } {
        dict set clocks $corner $mode
        continue
      }
      if { [scan $line "%s %s %s %f %s %s" row_corner port kind slack start end] != 6 || $kind ni {setup hold} } {
        close $in
        finish FAIL "cannot parse '$line' in $report.$corner"
      }
      dict set worst "$row_corner [string map {_ " "} $port] $kind" [list $slack $start $end]
    }
    close $in
    file delete $report.$corner
  }
  set out [open $report w]
  puts $out "Register file u_factor.u_ctx_rf: worst slack of each port"
  puts $out ""
  puts $out "Database: $::env(QRD_ODB)"
  puts $out "Parasitics: [expr { $spef ne {} ? $spef : {estimated from the placement, not for hand-off} }]"
  dict for {corner mode} $clocks {
    puts $out "Clocks at $corner: $mode"
  }
  puts $out "Constraints: constraints/orinoco_qrd.sdc, mode func"
  puts $out ""
  puts $out "Slack in ps"
  puts $out ""
  puts $out [format "%-18s %9s %9s %9s %9s" port "SS setup" "SS hold" "FF setup" "FF hold"]
  foreach port [dict keys $ports] {
    set line [format "%-18s" $port]
    foreach corner $corners {
      foreach kind {setup hold} {
        if { [dict exists $worst "$corner $port $kind"] } {
          append line [format " %9.1f" [lindex [dict get $worst "$corner $port $kind"] 0]]
        } else {
          append line [format " %9s" -]
          lappend failed "$corner $port $kind (no path)"
        }
      }
    }
    puts $out $line
  }
  puts $out ""
  puts $out "The stage flags (busy, step, start, issue) enable both write ports, so their paths count for each."
  puts $out "Entry and pivot-state paths include the clock gate enables of the words."
  puts $out ""
  puts $out "Worst paths"
  dict for {key path} $worst {
    lassign $path slack start end
    puts $out [format "%-30s %9.1f  %s -> %s" $key $slack $start $end]
  }
  close $out
  puts "check_rf_slack: wrote $report"
  set in [open $report]
  while { [gets $in line] >= 0 } {
    puts $line
  }
  close $in
  if { [llength $failed] } {
    finish FAIL "misses or unmeasured figures at: [join $failed {, }]"
  }
  finish PASS "every port at least $min_slack ps of setup and hold slack at [join $corners { and }]"
}

# One corner
set corner $::env(QRD_CORNER)
if { [catch { read_db $::env(QRD_ODB) } message] } {
  finish FAIL "cannot read $::env(QRD_ODB): $message"
}
set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> suffix] } {
    dict set used [dict get {SL SLVT L LVT R RVT} $suffix] 1
  }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt [dict keys $used] {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libs $lib_dir/fakeram7_64x256.lib
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $libs {
  if { ![file isfile $lib] } {
    finish FAIL "no Liberty file $lib"
  }
  read_liberty $lib
}
puts "  $corner views of [join [lsort [dict keys $used]] {, }] and the SRAM's typical view"

# Constraints and parasitics
# Clocks are propagated once a buffer drives the core_clk port's net, which is the tree's root.
set tree 0
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if { [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] } {
    set tree 1
  }
}
set ::env(QRD_SDC_MODE) func
if { $tree } {
  set ::clock_tree_built 1
  puts "  clock tree found, clocks propagated"
} else {
  puts "  no clock tree, clocks ideal"
}
read_sdc [file join [file dirname $script] .. constraints orinoco_qrd.sdc]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if { $spef ne "" } {
  read_spef [dict get $spefs $corner]
  puts "  parasitics from [dict get $spefs $corner]"
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}

# Silence the warning on the two asynchronous clocks, which each search repeats
suppress_message STA 1010

# Sort the registers into the groups
set names {}
foreach inst [$block getInsts] {
  lappend names [string map {\\ ""} [$inst getName]]
}
proc select { pattern } {
  global names
  return [lsearch -all -inline -regexp $names "^(?:$pattern)"]
}
proc pins_of { pattern pin } {
  global found_pins
  if { ![dict exists $found_pins "$pattern $pin"] } {
    set found {}
    foreach name [select $pattern] {
      set object [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/$pin"]
      if { $object ne "" } {
        lappend found $object
      }
    }
    dict set found_pins "$pattern $pin" $found
  }
  return [dict get $found_pins "$pattern $pin"]
}
set found_pins {}

set out [open $report.$corner w]
puts $out "clocks [expr { $tree ? {propagated} : {ideal} }]"
set misses 0
dict for {port groups} $ports {
  set worst_setup ""
  set worst_hold ""
  foreach {group from_pattern ends} $groups {
    set starts [pins_of $from_pattern CLK]
    set stops {}
    foreach {end_pattern pin} $ends {
      set stops [concat $stops [pins_of $end_pattern $pin]]
    }
    if { ![llength $starts] || ![llength $stops] } {
      puts "  MISS  $port, $group: [llength $starts] start and [llength $stops] end pins"
      incr misses
      continue
    }
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -from $starts -to $stops -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if { ![llength $paths] } {
        puts "  MISS  $port, $group: no $kind path from [llength $starts] registers to [llength $stops] pins"
        incr misses
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if { ![string is double -strict $slack] } {
        puts "  MISS  $port, $group: $kind slack '$slack' is not a number"
        incr misses
        continue
      }
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts [format "  %-18s %-12s %-5s %8.1f ps  %s -> %s" $port $group $kind $slack $start $end]
      if { $kind eq "setup" && ($worst_setup eq "" || $slack < [lindex $worst_setup 0]) } {
        set worst_setup [list $slack $start $end]
      }
      if { $kind eq "hold" && ($worst_hold eq "" || $slack < [lindex $worst_hold 0]) } {
        set worst_hold [list $slack $start $end]
      }
    }
  }
  if { $worst_setup eq "" || $worst_hold eq "" } {
    continue
  }
  foreach {kind worst} [list setup $worst_setup hold $worst_hold] {
    lassign $worst slack start end
    if { $slack < $min_slack } {
      puts [format "  MISS  %s %s slack %.1f ps (at least %.1f)" $port $kind $slack $min_slack]
      incr misses
    }
    puts $out [format "%s %s %s %.1f %s %s" $corner [string map {" " _} $port] $kind $slack $start $end]
  }
}
close $out
if { $misses } {
  puts "RF SLACK $corner FAIL"
  exit 1
}
puts "RF SLACK $corner PASS"
