# Abstract routing trial
# Run in openroad with QRD_VIEWS set to the views folder and QRD_WORK to a scratch folder.
# Places two instances of the abstract in R0 side by side, joins the R stream of the first
# to the channel stream of the second and their rings, and routes the top on M2 to M9.

proc finish { verdict {text ""} } {
  if { $text ne "" } {
    puts "check_abstract: $text"
  }
  puts "ABSTRACT ROUTE $verdict"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

foreach name {QRD_VIEWS QRD_WORK FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    finish FAIL "set $name"
  }
}
set lef $::env(QRD_VIEWS)/orinoco_qrd.lef
if { ![file isfile $lef] } {
  finish FAIL "no abstract $lef"
}
set work $::env(QRD_WORK)
file mkdir $work
file delete $work/drc.rpt
set platform $::env(FLOW_HOME)/platforms/asap7

# Write the top
# Unused pins of the blocks stay unconnected, because tied constants would need special nets.
set out [open $work/top.v w]
puts $out "module top (input core_clk, input ring_clk, input \[1:0\] s_in, output \[1:0\] r_out);"
puts $out "  wire \[95:0\] channel;"
puts $out "  wire \[127:0\] link;"
puts $out "  wire \[127:0\] result;"
puts $out "  wire \[47:0\] ring;"
puts $out "  wire ring_valid;"
puts $out "  assign channel\[1:0\] = s_in;"
puts $out "  assign r_out = result\[1:0\];"
puts $out "  orinoco_qrd u0 (.core_clk(core_clk), .ring_clk(ring_clk), .s_axis_tdata(channel),"
puts $out "    .m_axis_tdata(link), .ring_out_data(ring), .ring_out_valid(ring_valid));"
puts $out "  orinoco_qrd u1 (.core_clk(core_clk), .ring_clk(ring_clk), .s_axis_tdata(link\[95:0\]),"
puts $out "    .m_axis_tdata(result), .ring_in_data(ring), .ring_in_valid(ring_valid));"
puts $out "endmodule"
close $out

# Read the abstract and link the top
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef
read_verilog $work/top.v
link_design top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster orinoco_qrd]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]

# Place the instances on the 48 nm track grid, 80 um apart
proc on_grid { value } {
  return [expr { ceil($value / 0.048) * 0.048 }]
}
set x0 [on_grid 20]
set y0 [on_grid 50]
set x1 [on_grid [expr { $x0 + $width + 80 }]]
set die_width [expr { ceil($x1 + $width + 20) }]
set die_height [expr { ceil($y0 + $height + 20) }]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "5.4 5.4 [expr { $die_width - 5.4 }] [expr { $die_height - 5.4 }]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
foreach {name x} [list u0 $x0 u1 $x1] {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setOrigin [expr { round($x * $dbu) }] [expr { round($y0 * $dbu) }]
  $inst setPlacementStatus FIRM
}
puts [format "check_abstract: blocks %.3f x %.3f um at x = %.3f and %.3f, y = %.3f" $width $height $x0 $x1 $y0]

# Route the top
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M9
global_route
detailed_route -droute_end_iter 8 -output_drc $work/drc.rpt -verbose 0

# Count violations and unrouted nets
if { ![file isfile $work/drc.rpt] } {
  finish FAIL "the router wrote no violation report"
}
set in [open $work/drc.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $in]]]
close $in
set routed 0
set open {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [$net getWire] eq "NULL" } {
    lappend open [$net getName]
  } else {
    incr routed
  }
}
puts "check_abstract: $routed nets routed, [llength $open] unrouted, $violations violations"
if { [llength $open] || $violations } {
  finish FAIL "unrouted [lrange $open 0 9], violations in $work/drc.rpt"
}
finish PASS "every net between the two blocks routed with no violation"
