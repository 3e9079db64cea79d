# Hold inside the block, timed alone and flat in a top of two instances
# Run in sta with QRD_NETLIST (the final netlist), QRD_SPEF (its parasitics at the corner),
# QRD_CORNER (SS or FF), QRD_SDC_MODE (func or shift), QRD_BUILD (a folder for the top's
# netlist) and FLOW_HOME set. QRD_REPORT names a file to which the table is appended.
#
# Kind "alone" times the block as sign-off does: its own constraints, a BUFx2 on every
# input. Kind "flat" (QRD_FLAT=1) writes a top that places two instances u0 and u1, feeds
# each clock from a top port through a BUFx16f root and one BUFx12f leaf for each
# instance, with QRD_TOP_WIRE_FF of wire (default 20 fF) on each leaf net, leaves the data
# ports to top ports, and reads the block's parasitics into both instances
# (read_spef -path). The top's clocks have the block's periods, uncertainty and derates,
# and no port delays, so that only paths inside an instance are timed. Both kinds print
# the worst hold slack of a path that starts at a register or SRAM clock pin and the
# five worst such endpoints.

proc fail { text } {
  puts "flat_top_hold: $text"
  puts "FLAT TOP HOLD FAIL"
  exit 1
}

foreach name {QRD_NETLIST QRD_SPEF QRD_CORNER QRD_SDC_MODE QRD_BUILD FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "set $name"
  }
}
foreach name {QRD_NETLIST QRD_SPEF} {
  if { ![file isfile $::env($name)] } {
    fail "no file $::env($name) ($name)"
  }
}
set corner $::env(QRD_CORNER)
if { $corner ni {SS FF} } {
  fail "QRD_CORNER is $corner, not SS or FF"
}
set mode $::env(QRD_SDC_MODE)
if { $mode ni {func shift} } {
  fail "QRD_SDC_MODE is $mode, not func or shift"
}
set flat [expr { [info exists ::env(QRD_FLAT)] && $::env(QRD_FLAT) eq "1" }]
set wire_ff [expr { [info exists ::env(QRD_TOP_WIRE_FF)] ? $::env(QRD_TOP_WIRE_FF) : 20 }]
set sdc [file join [file dirname [file normalize [info script]]] .. constraints orinoco_qrd.sdc]

# Read the corner's libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set stream [open $::env(QRD_NETLIST)]
set netlist_text [read $stream]
close $stream
set vts {}
foreach {- suffix} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} $netlist_text] {
  dict set vts [dict get {SL SLVT L LVT R RVT} $suffix] 1
}
if { [dict size $vts] == 0 } {
  fail "no ASAP7 cell in $::env(QRD_NETLIST)"
}
dict set vts LVT 1
foreach vt [dict keys $vts] {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_verilog $::env(QRD_NETLIST)

if { !$flat } {
  link_design orinoco_qrd
  read_spef $::env(QRD_SPEF)
  set ::clock_tree_built 1
  set ::env(QRD_SDC_MODE) $mode
  read_sdc $sdc
  set instances {""}
  set kind "alone, sign-off constraints"
} else {
  # Write the top
  # The block's ports come from its netlist's declarations, since the block can't be
  # linked before the top.
  set buses {}
  foreach {- direction - high low name} [regexp -all -line -inline \
      {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $netlist_text] {
    if { $high ne "" && $low != 0 } {
      fail "port $name of the block is numbered from $low"
    }
    dict set buses $name [list $direction [expr { $high eq "" ? -1 : $high }]]
  }
  foreach clock {core_clk ring_clk} {
    if { ![dict exists $buses $clock] } {
      fail "the block has no port $clock"
    }
  }
  file mkdir $::env(QRD_BUILD)
  set top_file [file join $::env(QRD_BUILD) orinoco_qrd_pair.v]
  set ports {core_clk ring_clk}
  set declarations {"  input core_clk;" "  input ring_clk;"}
  set body {}
  foreach clock {core_clk ring_clk} {
    lappend declarations "  wire ${clock}_root;"
    lappend body "  BUFx16f_ASAP7_75t_L top_${clock}_root (.A($clock), .Y(${clock}_root));"
  }
  foreach instance {u0 u1} {
    set connections {}
    foreach clock {core_clk ring_clk} {
      lappend declarations "  wire ${instance}_${clock};"
      lappend body "  BUFx12f_ASAP7_75t_L top_${instance}_${clock}_leaf (.A(${clock}_root), .Y(${instance}_${clock}));"
      lappend connections ".$clock\(${instance}_${clock}\)"
    }
    dict for {name spec} $buses {
      if { $name in {core_clk ring_clk} } {
        continue
      }
      lassign $spec direction high
      set top_name ${instance}_$name
      set range [expr { $high >= 0 ? "\[$high:0\] " : "" }]
      if { $direction eq "input" } {
        lappend declarations "  input $range$top_name;"
      } elseif { $direction eq "output" } {
        lappend declarations "  output $range$top_name;"
      } else {
        fail "port $name of the block is $direction"
      }
      lappend ports $top_name
      lappend connections ".$name\($top_name\)"
    }
    lappend body "  orinoco_qrd $instance ([join $connections {, }]);"
  }
  set stream [open $top_file w]
  puts $stream "// Two instances of orinoco_qrd for flat timing, written by scripts/flat_top_hold.tcl"
  puts $stream "module orinoco_qrd_pair ([join $ports {, }]);"
  puts $stream [join $declarations \n]
  puts $stream [join $body \n]
  puts $stream "endmodule"
  close $stream
  read_verilog $top_file
  link_design orinoco_qrd_pair
  foreach instance {u0 u1} {
    read_spef -path $instance $::env(QRD_SPEF)
  }

  # The top's constraints
  set core_period [expr { $mode eq "shift" ? 10000 : 941 }]
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_clock_uncertainty -setup 28 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_propagated_clock [all_clocks]
  set_case_analysis [expr { $mode eq "shift" ? 1 : 0 }] [get_ports {u0_scan_en u1_scan_en}]
  set_timing_derate -early 0.95 -cell_delay -net_delay
  set_timing_derate -late 1.05 -cell_delay -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk}]
  # The block's crossings between its clocks are bounded for setup only
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  foreach instance {u0 u1} {
    foreach clock {core_clk ring_clk} {
      set_load $wire_ff [get_nets ${instance}_${clock}]
    }
  }
  set instances {u0/ u1/}
  set kind "flat, two instances, BUFx16f root and BUFx12f leaves, $wire_ff fF on each leaf net"
}

# Worst hold from register and SRAM clock pins
set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
if { [llength $paths] == 0 } {
  fail "no hold path"
}
set rows {}
set worst {}
foreach path $paths {
  set start [get_property $path startpoint]
  if { [get_property $start is_port] } {
    continue
  }
  set start_name [get_full_name $start]
  set end_name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set instance ""
  foreach candidate $instances {
    if { $candidate ne "" && [string first $candidate $start_name] == 0 } {
      set instance [string trimright $candidate /]
    }
  }
  if { $instance ne "" && [string first "$instance/" $end_name] != 0 } {
    fail "a hold path leaves instance $instance: $start_name to $end_name"
  }
  if { ![dict exists $worst $instance] } {
    dict set worst $instance $slack
  }
  if { [llength $rows] < 5 } {
    lappend rows [format "  %8.1f ps  %s -> %s" $slack $start_name $end_name]
  }
}
if { [dict size $worst] == 0 } {
  fail "no hold path starts at a register or SRAM"
}
set lines [list "Hold at $corner, mode $mode, $kind:"]
dict for {instance slack} $worst {
  lappend lines [format "  worst %s: %.1f ps" [expr { $instance eq "" ? "path" : "path in $instance" }] $slack]
}
lappend lines "  five worst endpoints:" {*}$rows ""
puts [join $lines \n]
if { [info exists ::env(QRD_REPORT)] && $::env(QRD_REPORT) ne "" } {
  set stream [open $::env(QRD_REPORT) a]
  puts $stream [join $lines \n]
  close $stream
}
puts "FLAT TOP HOLD DONE"
