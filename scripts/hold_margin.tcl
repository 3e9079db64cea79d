# Hold margin at FF
# Run in openroad with QRD_ODB set to a database with a clock tree. QRD_SPEF may name its
# parasitics at FF, else they are estimated from the placement, with clock wires on M5 as
# the flow's repair sees them. QRD_MIN_HOLD_PS replaces the least margin of 0 ps, for
# example with 100 to see a miss. Every mode is timed in an openroad session of its own.

set modes {func shift}
set corner FF
set script [file normalize [info script]]
set min_hold 0.0

proc finish { verdict {text ""} } {
  if { $text ne "" } {
    puts "hold_margin: $text"
  }
  puts "HOLD MARGIN $verdict"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

if { [info exists ::env(QRD_MIN_HOLD_PS)] } {
  if { ![string is double -strict $::env(QRD_MIN_HOLD_PS)] } {
    finish FAIL "QRD_MIN_HOLD_PS is not a number"
  }
  set min_hold $::env(QRD_MIN_HOLD_PS)
}
if { ![info exists ::env(QRD_ODB)] || ![file isfile $::env(QRD_ODB)] } {
  finish FAIL "set QRD_ODB to an existing database"
}
set spef ""
if { [info exists ::env(QRD_SPEF)] && $::env(QRD_SPEF) ne "" } {
  if { ![file isfile $::env(QRD_SPEF)] } {
    finish FAIL "no parasitics file $::env(QRD_SPEF)"
  }
  set spef $::env(QRD_SPEF)
}

if { ![info exists ::env(QRD_MODE)] } {
  puts "hold_margin: $::env(QRD_ODB)"
  puts "hold_margin: parasitics [expr { $spef eq {} ? {estimated from the placement} : "from $spef" }]"

  # Time each mode in its own session
  set failed {}
  foreach mode $modes {
    set ::env(QRD_MODE) $mode
    set threads [expr { [info exists ::env(QRD_THREADS)] ? $::env(QRD_THREADS) : 1 }]
    if { [catch { exec openroad -no_init -no_splash -exit -threads $threads $script >@ stdout 2>@ stderr }] } {
      lappend failed $mode
    }
  }
  unset ::env(QRD_MODE)
  if { [llength $failed] } {
    finish FAIL "misses or unmeasured figures in: [join $failed {, }]"
  }
  finish PASS "every scan input and register path holds at least $min_hold ps at $corner in [join $modes { and }]"
}

# One mode
set mode $::env(QRD_MODE)
if { [catch { read_db $::env(QRD_ODB) } message] } {
  finish FAIL "cannot read $::env(QRD_ODB): $message"
}
set block [ord::get_db_block]

# Load the corner's views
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

# Read the constraints and parasitics
set ::env(QRD_SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc [file join [file dirname $script] .. constraints orinoco_qrd.sdc]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if { $spef ne "" } {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
suppress_message STA 1010

# Accept a path that OpenSTA leaves untimed behind an open clock gate
# With scan_en held high in shift, OpenSTA passes no rising edge through a clock gate,
# though the gate passes the clock, so a chain that starts behind a gate has no hold
# check there. Only that case is reported as untimed; any other missing path fails.
proc untimed { label arguments } {
  global mode
  set paths [find_timing_paths {*}$arguments -path_delay min -unconstrained -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] } {
    set end [get_property [lindex $paths 0] endpoint]
    foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
      if { [get_property $pin lib_pin_name] ne "CLK" } {
        continue
      }
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if { [string match *INF* $rise] && [string is double -strict $fall] } {
        puts [format "  none  %-6s %-12s untimed, %s gets no rising clock edge behind its clock gate" \
          $mode $label [get_full_name $end]]
        return 0
      }
    }
  }
  puts [format "  MISS  %-6s %-12s no hold path" $mode $label]
  return 1
}

# Print the worst hold path of a group
proc worst_hold { label args } {
  global mode min_hold
  set paths [find_timing_paths {*}$args -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if { ![llength $paths] } {
    return [untimed $label $args]
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if { ![string is double -strict $slack] } {
    puts [format "  MISS  %-6s %-12s slack '%s' is not a number" $mode $label $slack]
    return 1
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set verdict [expr { $slack >= $min_hold ? "ok  " : "MISS" }]
  puts [format "  %s  %-6s %-12s %7.1f ps  %s -> %s" $verdict $mode $label $slack $start $end]
  return [expr { $slack < $min_hold }]
}

# Time the scan inputs
puts "hold_margin: mode $mode, corner $corner"
set misses 0
set ports {}
foreach port [get_ports scan_in*] {
  dict set ports [get_full_name $port] $port
}
if { ![dict size $ports] } {
  puts "  MISS  no scan_in port"
  incr misses
}
foreach name [lsort -dictionary [dict keys $ports]] {
  incr misses [worst_hold $name -from [dict get $ports $name]]
}

# Time the paths between registers
incr misses [worst_hold registers -from [all_registers -clock_pins] -to [all_registers -data_pins]]

if { $misses } {
  puts "HOLD MARGIN $mode FAIL"
  exit 1
}
puts "HOLD MARGIN $mode PASS"
