# Power estimate at the typical corner
# Run in openroad with QRD_ODB, QRD_VCD, QRD_VCD_SCOPE, QRD_REPORT and QRD_INSTANCES set.
# QRD_SPEF may name parasitics, else they are estimated from the placement.

proc finish { verdict {text ""} } {
  if { $text ne "" } {
    puts "power_estimate: $text"
  }
  puts "POWER ESTIMATE $verdict"
  exit [expr { $verdict eq "DONE" ? 0 : 1 }]
}

foreach name {QRD_ODB QRD_VCD} {
  if { ![info exists ::env($name)] || ![file isfile $::env($name)] } {
    finish FAIL "set $name to an existing file"
  }
}
foreach name {QRD_VCD_SCOPE QRD_REPORT QRD_INSTANCES FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    finish FAIL "set $name"
  }
}
set spef ""
if { [info exists ::env(QRD_SPEF)] && $::env(QRD_SPEF) ne "" } {
  set spef $::env(QRD_SPEF)
  if { ![file isfile $spef] } {
    finish FAIL "no parasitics file $spef"
  }
}
set script [file normalize [info script]]

# Read the database
puts "power_estimate: reading $::env(QRD_ODB)"
if { [catch { read_db $::env(QRD_ODB) } message] } {
  finish FAIL "cannot read $::env(QRD_ODB): $message"
}
set block [ord::get_db_block]

# Read the typical views of every threshold voltage in use
set used {}
foreach inst [$block getInsts] {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> suffix] } {
    dict set used [dict get {SL SLVT L LVT R RVT} $suffix] 1
  }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt [lsort [dict keys $used]] {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
lappend libs $lib_dir/fakeram7_64x256.lib
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $libs {
  if { ![file isfile $lib] } {
    finish FAIL "no Liberty file $lib"
  }
  read_liberty $lib
}
puts "power_estimate: TT views of [join [lsort [dict keys $used]] {, }] and the SRAM's view"

# Constraints in func mode, clocks propagated
set ::env(QRD_SDC_MODE) func
set ::clock_tree_built 1
read_sdc [file join [file dirname $script] .. constraints orinoco_qrd.sdc]
set_propagated_clock [all_clocks]
suppress_message STA 1010

# Parasitics
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if { $spef ne "" } {
  puts "power_estimate: parasitics from $spef"
  read_spef $spef
  report_parasitic_annotation
} else {
  puts "power_estimate: parasitics estimated from the placement"
  estimate_parasitics -placement
}

# Activities from the simulation
puts "power_estimate: reading $::env(QRD_VCD) at scope $::env(QRD_VCD_SCOPE)"
set started [clock seconds]
if { [catch { read_vcd -scope $::env(QRD_VCD_SCOPE) $::env(QRD_VCD) } message] } {
  finish FAIL "cannot read the VCD: $message"
}
puts "power_estimate: VCD read in [expr { [clock seconds] - $started }] s"
set annotation_file [file rootname $::env(QRD_INSTANCES)]_annotation.txt
report_activity_annotation > $annotation_file
set annotation [open $annotation_file]
set counts [dict create vcd 0 unannotated -1]
while { [gets $annotation line] >= 0 } {
  puts "  $line"
  if { [regexp {^(vcd|unannotated)\s+(\d+)$} [string trim $line] -> kind count] } {
    dict set counts $kind $count
  }
}
close $annotation

# Every pin must take its activity from the VCD, so a wrong scope fails here
if { [dict get $counts vcd] == 0 || [dict get $counts unannotated] != 0 } {
  finish FAIL "[dict get $counts vcd] pins annotated from the VCD, [dict get $counts unannotated] not"
}

# Class figures
report_power -digits 4

# design_power gives internal, switching, leakage and total for the whole design and then
# for each class in the order below.
set scene [sta::cmd_scene]
set figures [sta::design_power $scene]
set report [open $::env(QRD_REPORT) w]
puts $report [format "%-14s %12s %12s %12s %12s %7s" class "internal mW" "switching mW" "leakage mW" "total mW" share]
set total [lindex $figures 3]
if { $total <= 0 } {
  close $report
  finish FAIL "no power found"
}
foreach class {total sequential combinational clock macro pad} offset {0 4 8 12 16 20} {
  set values [lrange $figures $offset [expr { $offset + 3 }]]
  set line [format "%-14s" $class]
  foreach value $values {
    append line [format " %12.4f" [expr { $value * 1e3 }]]
  }
  append line [format " %6.1f%%" [expr { 100.0 * [lindex $values 3] / $total }]]
  puts $report $line
  puts "  $line"
}
close $report
puts "power_estimate: class figures in $::env(QRD_REPORT)"

# Per-instance table
set table [open $::env(QRD_INSTANCES) w]
puts $table "instance\tmaster\tinternal_W\tswitching_W\tleakage_W\ttotal_W"
set count 0
foreach inst [get_cells *] {
  set values [sta::instance_power $inst $scene]
  puts $table [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" [get_full_name $inst] \
    [get_property $inst ref_name] {*}$values]
  incr count
}
close $table
puts "power_estimate: $count instances in $::env(QRD_INSTANCES)"
finish DONE
