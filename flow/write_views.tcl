# Hand-off views
# Run in openroad with QRD_ODB, QRD_SPEF and QRD_VIEWS set. The first session writes the
# LEF abstract and the netlist with supply pins, then starts one session for each mode's
# constraints and one for each corner's timing model. With several corners loaded the fast
# model takes slow delays, and OpenSTA can't replace an input delay that has a reference
# pin, so every mode needs a session of its own too.

set script [file normalize [info script]]
foreach name {QRD_ODB QRD_SPEF QRD_VIEWS FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    error "write_views: set $name"
  }
}
foreach name {QRD_ODB QRD_SPEF} {
  if { ![file isfile $::env($name)] } {
    error "write_views: no file $::env($name)"
  }
}
file mkdir $::env(QRD_VIEWS)
set views $::env(QRD_VIEWS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads [expr { [info exists ::env(QRD_THREADS)] ? $::env(QRD_THREADS) : 1 }]

# Signals route on M2 to M7 (MAX_ROUTING_LAYER), so the abstract blocks M1 to M7 and
# leaves M8 and M9 to the power pins.
set top_blocked_layer M7

if { ![info exists ::env(QRD_VIEW)] } {
  read_db $::env(QRD_ODB)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  # Write the netlist with supply pins
  # Taps, end caps and fillers stay in, because they connect to the supplies too.
  write_verilog -include_pwr_gnd $views/orinoco_qrd_pwr.v
  puts "write_views: orinoco_qrd_pwr.v"

  # Add the M8 straps to the power pins
  # pdngen makes pins of the M9 straps only. The top may land on either layer, so the M8
  # straps become pin shapes too.
  set m8 [$tech findLayer M8]
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set net [$block findNet $net_name]
    set added 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [$wire getTechLayer] ne $m8 || [$wire getWireShapeType] ne "STRIPE" } {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m8 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $pin setPlacementStatus FIRM
        incr added
      }
    }
    if { $added == 0 } {
      error "write_views: no M8 strap on $net_name"
    }
    puts "write_views: $net_name pins on M9 and on $added M8 straps"
  }

  # Write the abstract
  # The obstruction is one rectangle over the die on every layer up to M7, as the
  # occupied-layer abstract would give, but also on the top 0.45 um, which it leaves out
  # of the die, and on no layer above M7.
  set abstract $views/orinoco_qrd.lef.full
  write_abstract_lef -bloat_occupied_layers $abstract
  set die [$block getDieArea]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set die_rect [format "%g %g %g %g" [expr { [$die xMin] / $dbu }] [expr { [$die yMin] / $dbu }] \
    [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]]
  set top_level [[$tech findLayer $top_blocked_layer] getRoutingLevel]
  set obstruction "  OBS\n"
  foreach layer [$tech getLayers] {
    if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level } {
      append obstruction "    LAYER [$layer getName] ;\n      RECT $die_rect ;\n"
    }
  }
  append obstruction "  END\n"
  set in [open $abstract]
  set text [read $in]
  close $in
  if { ![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text] } {
    error "write_views: no obstruction section in the abstract"
  }
  set out [open $views/orinoco_qrd.lef w]
  puts -nonewline $out $text
  close $out
  file delete $abstract
  puts "write_views: orinoco_qrd.lef, obstructed M1 to $top_blocked_layer over $die_rect"

  # Start a session for each mode and corner
  foreach view {sdc:func sdc:shift lib:SS lib:FF} {
    set ::env(QRD_VIEW) $view
    exec openroad -no_init -no_splash -exit -threads $threads $script >@ stdout 2>@ stderr
  }
  exit 0
}

# Load the corner's views
lassign [split $::env(QRD_VIEW) :] kind name
set corner [expr { $kind eq "lib" ? $name : "SS" }]
read_db $::env(QRD_ODB)
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> suffix] } {
    dict set used [dict get {SL SLVT L LVT R RVT} $suffix] 1
  }
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt [dict keys $used] {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_spef $::env(QRD_SPEF)
set ::clock_tree_built 1
suppress_message STA 1010

# Write the constraints of one mode
# They are the sign-off constraints, driving cells included. The port budgets come out
# with the reference pin that at_mean_arrival picked at SS.
if { $kind eq "sdc" } {
  set ::env(QRD_SDC_MODE) $name
  read_sdc [file join [file dirname $script] .. constraints orinoco_qrd.sdc]
  write_sdc -no_timestamp $views/orinoco_qrd_$name.sdc
  puts "write_views: orinoco_qrd_$name.sdc"
  exit 0
}

# Write the timing model
# Mode func, without the driving cells, which would otherwise sit in every input arc.
set ::env(QRD_SDC_MODE) func
set ::env(QRD_TIMING_MODEL) 1
read_sdc [file join [file dirname $script] .. constraints orinoco_qrd.sdc]
foreach clock {core_clk ring_clk} {
  puts [format "write_views: %s mean arrival at the registers %.1f ps at %s" \
    $clock [mean_clock_arrival $clock] $corner]
}
set model $views/orinoco_qrd_$corner.lib
write_timing_model -library_name orinoco_qrd_$corner -cell_name orinoco_qrd $model

# Give the die as the area
# The model's own area is the sum of the cells and SRAMs, which the top can't place in.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set area [format %.3f [expr { [$die dx] / $dbu * [$die dy] / $dbu }]]
set in [open $model]
set text [read $in]
close $in
if { ![regsub {(\n  cell \("?orinoco_qrd"?\) \{\n    area : )[^\n]*} $text "\\1$area;" text] } {
  error "write_views: no area of cell orinoco_qrd in $model"
}
set out [open $model w]
puts -nonewline $out $text
close $out
puts "write_views: orinoco_qrd_$corner.lib, area $area um2"
