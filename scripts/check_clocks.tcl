# core_clk tree and utilization check
# Run in openroad with QRD_ODB set to a database after clock tree synthesis. QRD_SPEF may
# name its parasitics, else they are estimated from the placement. QRD_INSERTION_PS and
# QRD_SKEW_PS replace the limits, for example QRD_SKEW_PS=0 to see a miss.
# Every corner is timed in an openroad session of its own, because with several corners
# loaded a clock's latency mixes them.

set insertion_limit 350.0
set skew_limit 80.0
set corners {SS FF}
set script [file normalize [info script]]

proc finish { verdict {text ""} } {
  if { $text ne "" } {
    puts "check_clocks: $text"
  }
  puts "CLOCKS $verdict"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

foreach {name variable} {QRD_INSERTION_PS insertion_limit QRD_SKEW_PS skew_limit} {
  if { [info exists ::env($name)] } {
    if { ![string is double -strict $::env($name)] } {
      finish FAIL "$name is not a number"
    }
    set $variable $::env($name)
    puts "check_clocks: $name replaces the limit by $::env($name) ps"
  }
}
if { ![info exists ::env(QRD_ODB)] || ![file isfile $::env(QRD_ODB)] } {
  finish FAIL "set QRD_ODB to an existing database"
}
if { [info exists ::env(QRD_SPEF)] && $::env(QRD_SPEF) ne "" && ![file isfile $::env(QRD_SPEF)] } {
  finish FAIL "no parasitics file $::env(QRD_SPEF)"
}
if { [catch { read_db $::env(QRD_ODB) } message] } {
  finish FAIL "cannot read $::env(QRD_ODB): $message"
}
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

if { ![info exists ::env(QRD_CORNER)] } {
  puts "check_clocks: $::env(QRD_ODB)"

  # Utilization
  # The logic figure counts standard cells without taps, fill and decap, the placed
  # figure every placed instance but fill and decap, as the flow's area report does.
  set core [$block getCoreArea]
  set core_area [expr { [$core dx] * [$core dy] / $dbu / $dbu }]
  set logic_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
    set name [$master getName]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      incr macros
    } elseif { [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name] } {
      set tap_area [expr { $tap_area + $area }]
    } elseif { [$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} $name] } {
      set logic_area [expr { $logic_area + $area }]
    }
  }
  if { $core_area <= 0 || $macros == 0 } {
    finish FAIL "no core area or no SRAMs in the database"
  }
  puts [format "  core %.0f um2, standard cells %.0f um2, taps %.0f um2, %d SRAMs %.0f um2" \
    $core_area $logic_area $tap_area $macros $macro_area]
  puts [format "  utilization %.1f%% (standard cells and SRAMs), placed %.1f%% (with taps)" \
    [expr { 100.0 * ($logic_area + $macro_area) / $core_area }] \
    [expr { 100.0 * ($logic_area + $tap_area + $macro_area) / $core_area }]]

  # Time each corner in its own session
  set failed {}
  foreach corner $corners {
    puts "check_clocks: corner $corner"
    set ::env(QRD_CORNER) $corner
    set threads [expr { [info exists ::env(QRD_THREADS)] ? $::env(QRD_THREADS) : 1 }]
    if { [catch { exec openroad -no_init -no_splash -exit -threads $threads $script >@ stdout 2>@ stderr }] } {
      lappend failed $corner
    }
  }
  unset ::env(QRD_CORNER)
  if { [llength $failed] } {
    finish FAIL "misses or unmeasured figures at: [join $failed {, }]"
  }
  finish PASS "insertion at most $insertion_limit ps and skew at most $skew_limit ps at [join $corners { and }]"
}

# One corner
# Load the corner's views of every threshold voltage in the design, and the SRAM's only
# view, which is typical.
set corner $::env(QRD_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set used {}
foreach inst [$block getInsts] {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> suffix] } {
    dict set used [dict get {SL SLVT L LVT R RVT} $suffix] 1
  }
}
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

# Find the clock tree
# A tree has buffers or inverters between the clock port and the registers.
set port [$block findBTerm core_clk]
if { $port eq "NULL" || [$port getNet] eq "NULL" } {
  finish FAIL "no net on the core_clk port"
}
set buffers 0
set gates 0
set seen {}
set nets [list [$port getNet]]
while { [llength $nets] } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [dict exists $seen [$inst getName]] } {
      continue
    }
    if { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      incr buffers
    } elseif { [string match ICG* $master] } {
      incr gates
    } else {
      continue
    }
    dict set seen [$inst getName] 1
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
        lappend nets [$out getNet]
      }
    }
  }
}
puts "  clock network: $buffers buffers and inverters, $gates clock gates"
if { $buffers == 0 } {
  puts "  note: no clock tree yet, so the unbuffered clock net is timed as it stands"
}

# Constraints and parasitics
# Clocks are propagated even without a tree, because OpenSTA's arrivals at clock pins
# follow the clock network whether or not the clock is ideal.
set ::env(QRD_SDC_MODE) func
set ::clock_tree_built 1
read_sdc [file join [file dirname $script] .. constraints orinoco_qrd.sdc]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if { [info exists ::env(QRD_SPEF)] && $::env(QRD_SPEF) ne "" } {
  read_spef $::env(QRD_SPEF)
  puts "  parasitics from $::env(QRD_SPEF)"

  # Fail on a driver with loads that the parasitics leave out
  # Extraction writes no net for a pin without loads, such as the tree builder's
  # dummy loads, so only drivers with loads count.
  set build [expr { [info exists ::env(QRD_BUILD)] ? $::env(QRD_BUILD) : "build/checks/clocks" }]
  file mkdir $build
  set report [file join $build unannotated_[string tolower $::env(QRD_CORNER)].rpt]
  sta::redirect_file_begin $report
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  set idle 0
  set loaded {}
  foreach line $lines {
    set name [string trim $line]
    if { $name eq "" || [string match Found* $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      lappend loaded "$name (not found)"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] \
        + [llength [get_ports -quiet -of_objects $net]] == 0 } {
      incr idle
    } else {
      lappend loaded $name
    }
  }
  puts "  unannotated drivers: $idle without loads, [llength $loaded] with loads"
  if { [llength $loaded] } {
    finish FAIL "drivers with loads but no parasitics: [lrange $loaded 0 9]"
  }
} else {
  # Estimate clock wires on QRD_CLOCK_LAYER if given
  # The platform estimates clock wires at 51 ohm/um, while the tree was balanced with
  # M5 (19 ohm/um), as the router mostly takes M2 to M5 for them.
  if { [info exists ::env(QRD_CLOCK_LAYER)] } {
    set_wire_rc -clock -layer $::env(QRD_CLOCK_LAYER)
    puts "  clock wires estimated on $::env(QRD_CLOCK_LAYER)"
  }
  estimate_parasitics -placement
  puts "  parasitics estimated from the placement"
}

# Latency at every register and SRAM clock pin of core_clk
# Latency counts from the core_clk port and leaves out the OCV derates, so that it
# measures the tree itself.
unset_timing_derate
set pins [all_registers -clock core_clk -clock_pins]
set port_arrival [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]
if { ![string is double -strict $port_arrival] } {
  finish FAIL "no arrival at the core_clk port"
}
set fall_time [expr { [get_property [get_clocks core_clk] period] / 2.0 }]
set count 0
set sum 0.0
set kinds {}
set falling 0
set falling_high 0.0
set rising_high 0.0
set sram_latencies {}
foreach pin $pins {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match ICG* $cell] } {
    continue
  }

  # Take the falling edge where no rising edge arrives
  # OpenSTA passes no rising edge through a clock gate whose enable is constant, though the
  # gate passes the clock. The falling edge takes the same path, half a period later.
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || $arrival < -1e20 } {
    set arrival [get_property $pin arrival_max_fall]
    if { ![string is double -strict $arrival] || $arrival < -1e20 } {
      finish FAIL "no clock arrival at [get_full_name $pin]"
    }
    set arrival [expr { $arrival - $fall_time }]
    incr falling
    set falling_high [expr { max($falling_high, $arrival - $port_arrival) }]
  } elseif { $arrival - $port_arrival > $rising_high } {
    set rising_high [expr { $arrival - $port_arrival }]
  }
  set latency [expr { $arrival - $port_arrival }]
  if { $count == 0 || $latency < $low } {
    set low $latency
    set low_pin [get_full_name $pin]
  }
  if { $count == 0 || $latency > $high } {
    set high $latency
    set high_pin [get_full_name $pin]
  }
  set sum [expr { $sum + $latency }]
  incr count
  if { [string match fakeram* $cell] } {
    dict incr kinds SRAM
    lappend sram_latencies $latency
  } else {
    dict incr kinds register
  }
}
if { $count == 0 || ![dict exists $kinds SRAM] || ![dict exists $kinds register] } {
  finish FAIL "core_clk reaches no register or no SRAM ($count clock pins)"
}
set skew [expr { $high - $low }]
if { $falling } {
  puts [format "  note: %d clock pins get no rising edge in OpenSTA (clock gate with a constant enable)," $falling]
  puts [format "        so they are measured on the falling edge, latency up to %.1f ps" $falling_high]
  puts [format "        (up to %.1f ps at the other clock pins)" $rising_high]
}
puts [format "  %d register and %d SRAM clock pins, port arrival %.1f ps" \
  [dict get $kinds register] [dict get $kinds SRAM] $port_arrival]
puts [format "  latency min %.1f ps at %s" $low $low_pin]
puts [format "  latency max %.1f ps at %s" $high $high_pin]
puts [format "  latency mean %.1f ps" [expr { $sum / $count }]]
puts [format "  SRAM clock pins from %.1f to %.1f ps" [tcl::mathfunc::min {*}$sram_latencies] \
  [tcl::mathfunc::max {*}$sram_latencies]]
set verdict PASS
foreach {what value limit} [list insertion $high $insertion_limit skew $skew $skew_limit] {
  if { $value <= $limit } {
    puts [format "  ok    %s %.1f ps (at most %.0f)" $what $value $limit]
  } else {
    puts [format "  MISS  %s %.1f ps (at most %.0f)" $what $value $limit]
    set verdict FAIL
  }
}
puts "CLOCKS $corner $verdict"
exit [expr { $verdict eq "PASS" ? 0 : 1 }]
