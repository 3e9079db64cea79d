# SLVT share of cells
# Run in openroad with QRD_ODB set to a database. QRD_SLVT_LIMIT_PCT replaces the
# limit of 28%, for example with 0 to see the check fail on a database with SLVT cells.

set limit_pct 28.0
if { [info exists ::env(QRD_SLVT_LIMIT_PCT)] } {
  set limit_pct $::env(QRD_SLVT_LIMIT_PCT)
  if { ![string is double -strict $limit_pct] } {
    puts "check_slvt: QRD_SLVT_LIMIT_PCT is not a number: $limit_pct"
    puts "SLVT FAIL"
    exit 1
  }
  puts "check_slvt: limit replaced by $limit_pct%"
}

# Load the database
if { ![info exists ::env(QRD_ODB)] || ![file isfile $::env(QRD_ODB)] } {
  puts "check_slvt: set QRD_ODB to an existing database"
  puts "SLVT FAIL"
  exit 1
}
if { [catch { read_db $::env(QRD_ODB) } message] } {
  puts "check_slvt: cannot read $::env(QRD_ODB): $message"
  puts "SLVT FAIL"
  exit 1
}
set block [ord::get_db_block]
puts "check_slvt: counting the standard cells of $::env(QRD_ODB)"

# Count cells by threshold voltage
# Fill, decap and tap cells carry no logic and are left out. Tie cells count.
set vt_names {SL SLVT L LVT R RVT}
set counts {SLVT 0 LVT 0 RVT 0}
set skipped {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if { [$master isBlock] } {
    dict incr skipped "macros ($name)"
    continue
  }
  if { $type eq "CORE_WELLTAP" || [string match TAPCELL* $name] } {
    dict incr skipped "tap cells"
    continue
  }
  if { $type in {CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^(FILLER|DECAP)} $name] } {
    dict incr skipped "fill and decap cells"
    continue
  }
  if { ![regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix] || ![dict exists $vt_names $suffix] } {
    dict incr unknown $name
    continue
  }
  dict incr counts [dict get $vt_names $suffix]
}
dict for {kind count} $skipped {
  puts [format "  left out: %6d %s" $count $kind]
}
if { [dict size $unknown] } {
  dict for {name count} $unknown {
    puts "  no threshold voltage in the name: $count x $name"
  }
  puts "SLVT FAIL (cells of unknown threshold voltage)"
  exit 1
}

# Share against the limit
set total [expr { [dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT] }]
if { $total == 0 } {
  puts "check_slvt: no standard cells in the database"
  puts "SLVT FAIL"
  exit 1
}
dict for {kind count} $counts {
  puts [format "  %-4s %6d cells  %5.1f%%" $kind $count [expr { 100.0 * $count / $total }]]
}
set share [expr { 100.0 * [dict get $counts SLVT] / $total }]
puts [format "  all  %6d cells" $total]
if { $share <= $limit_pct } {
  puts [format "SLVT PASS (%.1f%% of cells, at most %.1f%%)" $share $limit_pct]
} else {
  puts [format "SLVT FAIL (%.1f%% of cells, at most %.1f%%)" $share $limit_pct]
  exit 1
}
