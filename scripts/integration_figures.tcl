# Integration figures
# Run in openroad with QRD_ODB and QRD_SPEF set to a routed database and its parasitics,
# and QRD_CORNER to SS, FF or none. Corner none prints the layout, the scan chains and
# the power that sign-off measured, read from its report.json (QRD_SIGNOFF_REPORT, or
# "none" to leave power out). QRD_REPORT names a file to which the tables are appended.
# Each corner needs a session of its own, because with several corners loaded a clock's
# latency mixes them.

set script [file normalize [info script]]

proc fail { text } {
  puts "integration_figures: $text"
  puts "FIGURES FAIL"
  exit 1
}

proc note { text } {
  puts "integration_figures: $text"
}

proc um { value } {
  return [format %.3f [expr { $value / $::dbu }]]
}

proc ps { value } {
  return [format %.1f [expr { abs($value) < 0.05 ? 0.0 : $value }]]
}

# Print a table, and append it to the report
proc table { title columns rows } {
  set widths {}
  foreach column $columns {
    lappend widths [string length $column]
  }
  foreach row $rows {
    if { [llength $row] != [llength $columns] } {
      fail "table '$title' has a row of [llength $row] fields: $row"
    }
    set index 0
    foreach field $row {
      lset widths $index [expr { max([lindex $widths $index], [string length $field]) }]
      incr index
    }
  }
  set lines [list $title ""]
  foreach line [list $columns [lmap width $widths { string repeat - $width }] {*}$rows] {
    set text ""
    foreach field $line width $widths {
      append text [format "%-*s  " $width $field]
    }
    lappend lines [string trimright $text]
  }
  lappend lines ""
  puts [join $lines \n]
  if { [info exists ::env(QRD_REPORT)] && $::env(QRD_REPORT) ne "" } {
    set stream [open $::env(QRD_REPORT) a]
    puts $stream [join $lines \n]
    close $stream
  }
}

# Check the inputs
foreach name {QRD_ODB QRD_SPEF QRD_CORNER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "set $name"
  }
}
foreach name {QRD_ODB QRD_SPEF} {
  if { ![file isfile $::env($name)] } {
    fail "no file $::env($name) ($name)"
  }
}
set corner $::env(QRD_CORNER)
if { $corner ni {none SS FF} } {
  fail "QRD_CORNER is $corner, not SS, FF or none"
}
if { $corner ne "none" && ![info exists ::env(FLOW_HOME)] } {
  fail "set FLOW_HOME to the ORFS flow folder"
}
if { $corner eq "none" } {
  if { ![info exists ::env(QRD_SIGNOFF_REPORT)] || $::env(QRD_SIGNOFF_REPORT) eq "" } {
    fail "set QRD_SIGNOFF_REPORT to sign-off's report.json of the same database, or to none"
  }
  set signoff_report $::env(QRD_SIGNOFF_REPORT)
  if { $signoff_report ne "none" && ![file isfile $signoff_report] } {
    fail "no sign-off report $signoff_report"
  }
}
if { [catch { read_db $::env(QRD_ODB) } message] } {
  fail "cannot read $::env(QRD_ODB): $message"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
note "$::env(QRD_ODB), corner $corner"

# Follow a net through buffers and inverters to the pins it drives
# Returns the input iterms that are not on a buffer or inverter, and the block
# terminals reached.
proc net_loads { net } {
  set loads {}
  set ports {}
  set seen {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend ports $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

proc is_port { object } {
  return [string match *dbBTerm $object]
}

# Follow a net back through buffers, inverters and clock gates to its driving pin
proc net_source { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return $bterm
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return $driver
    }
  }
  return NULL
}

if { $corner eq "none" } {
  # Block size
  set die [$block getDieArea]
  if { [$die xMin] != 0 || [$die yMin] != 0 } {
    fail "the die does not start at the origin"
  }
  table "Block outline" {width height area} [list [list "[um [$die dx]] um" "[um [$die dy]] um" \
    [format "%.1f um2" [expr { [$die dx] * [$die dy] / $dbu / $dbu }]]]]

  # Signal pins by edge and group
  set groups {
    {channel stream} {s_axis_*}
    {R stream} {m_axis_*}
    {core clock, reset, scan in} {core_clk core_rst_n scan_en scan_in*}
    {ring, ring clock, scan out} {ring_clk ring_rst_n ring_in_* ring_out_* scan_out*}
  }
  set edges {west 0 east 0 south 0 north 0}
  set pins {}
  set off_track {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if { [llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1 } {
      fail "port $name has [llength $bpins] pins, not one shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { [$box xMin] == [$die xMin] } {
      set edge west
      set along $y
    } elseif { [$box xMax] == [$die xMax] } {
      set edge east
      set along $y
    } elseif { [$box yMin] == [$die yMin] } {
      set edge south
      set along $x
    } elseif { [$box yMax] == [$die yMax] } {
      set edge north
      set along $x
    } else {
      fail "port $name lies on no edge of the die"
    }
    dict incr edges $edge

    # Check the pin against its layer's tracks
    set grid [$block findTrackGrid [$box getTechLayer]]
    if { $grid eq "NULL" } {
      fail "no track grid on $layer"
    }
    if { $edge in {west east} } {
      lassign [$grid getGridPatternY 0] origin count step
    } else {
      lassign [$grid getGridPatternX 0] origin count step
    }
    if { ($along - $origin) % $step != 0 } {
      lappend off_track $name
    }
    dict set track_grid $layer [list $origin $step]

    set group ""
    foreach {label patterns} $groups {
      foreach pattern $patterns {
        if { [string match $pattern $name] } {
          set group $label
        }
      }
    }
    if { $group eq "" } {
      fail "port $name belongs to no pin group of the integration notes"
    }
    dict lappend pins $group [list $name $edge $layer $along $x $y]
  }
  set rows {}
  foreach {label patterns} $groups {
    if { ![dict exists $pins $label] } {
      fail "no pin of the group $label ($patterns)"
    }
    set members [dict get $pins $label]
    set group_edges [lsort -unique [lmap pin $members { lindex $pin 1 }]]
    set group_layers [lsort -unique [lmap pin $members { lindex $pin 2 }]]
    set positions [lmap pin $members { lindex $pin 3 }]
    set axis [expr { [lindex $group_edges 0] in {west east} ? "y" : "x" }]
    lappend rows [list $label [join $group_edges {, }] [join $group_layers {, }] [llength $members] \
      $axis [um [tcl::mathfunc::min {*}$positions]] [um [tcl::mathfunc::max {*}$positions]]]
  }
  table "Signal pins, centres in um from the block's origin" \
    {group edge layer pins axis from to} $rows
  table "Signal pins per edge" {edge pins} [lmap {edge count} $edges { list $edge $count }]

  # Clock pins and tracks
  set rows {}
  foreach {label members} $pins {
    foreach pin $members {
      if { [lindex $pin 0] in {core_clk ring_clk} } {
        lassign $pin name edge layer along x y
        lappend rows [list $name $edge $layer [um $x] [um $y]]
      }
    }
  }
  if { [llength $rows] != 2 } {
    fail "found [llength $rows] clock pins, not core_clk and ring_clk"
  }
  table "Clock pins, centre in um" {port edge layer x y} [lsort -index 0 $rows]
  set rows {}
  dict for {layer grid} $track_grid {
    lassign $grid origin step
    lappend rows [list $layer [um $origin] [um $step]]
  }
  table "Pin tracks in um, [llength $off_track] pins off their track" {layer offset pitch} $rows
  if { [llength $off_track] } {
    note "pins off their track: [lrange $off_track 0 9]"
  }
  set pitch [lindex [dict get $track_grid M4] 1]
  table "Block size against the pin track pitch in um" {axis size remainder} [list \
    [list x [um [$die dx]] [um [expr { [$die dx] % $pitch }]]] \
    [list y [um [$die dy]] [um [expr { [$die dy] % $pitch }]]]]

  # Supply straps on M8 and M9
  set rows {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      fail "no net $net_name"
    }
    foreach layer_name {M9 M8} {
      set layer [$tech findLayer $layer_name]
      set straps {}
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if { ![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire getWireShapeType] eq "STRIPE" } {
            lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
        }
      }
      if { ![llength $straps] } {
        fail "no $layer_name strap on $net_name"
      }
      set vertical [expr { [lindex $straps 0 3] - [lindex $straps 0 1] > [lindex $straps 0 2] - [lindex $straps 0 0] }]
      if { $vertical } {
        lassign {0 2 1 3 x y vertical} low high start end axis along direction
      } else {
        lassign {1 3 0 2 y x horizontal} low high start end axis along direction
      }
      set edges [lsort -integer [lmap strap $straps { lindex $strap $low }]]
      set widths [lsort -unique [lmap strap $straps { expr { [lindex $strap $high] - [lindex $strap $low] } }]]
      set steps [lsort -unique [lmap a [lrange $edges 0 end-1] b [lrange $edges 1 end] { expr { $b - $a } }]]
      set starts [lmap strap $straps { lindex $strap $start }]
      set ends [lmap strap $straps { lindex $strap $end }]
      set start_text [um [tcl::mathfunc::min {*}$starts]]
      if { [tcl::mathfunc::max {*}$starts] != [tcl::mathfunc::min {*}$starts] } {
        append start_text " to [um [tcl::mathfunc::max {*}$starts]]"
      }
      set end_text [um [tcl::mathfunc::max {*}$ends]]
      if { [tcl::mathfunc::max {*}$ends] != [tcl::mathfunc::min {*}$ends] } {
        set end_text "[um [tcl::mathfunc::min {*}$ends]] to $end_text"
      }
      if { [llength $steps] == 1 } {
        set pitch_text [um [lindex $steps 0]]
      } else {
        set pitch_text uneven
        note "$net_name $layer_name strap edges: [lmap edge $edges { um $edge }]"
      }
      lappend rows [list $net_name $layer_name $direction [llength $straps] \
        [join [lmap width $widths { um $width }] {, }] "$axis [um [lindex $edges 0]]" $pitch_text \
        "$along $start_text" "$along $end_text"]
    }
  }
  table "Supply straps in um, by lower or left edge" \
    {net layer direction straps width first pitch from to} $rows

  # Scan chains
  set scan_flops 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] findMTerm SI] ne "NULL" } {
      incr scan_flops
    }
  }
  set rows {}
  set stitched 0
  for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" } { incr chain } {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set flops 0
    set out ""
    set clock ""
    while { $net ne "NULL" } {
      lassign [net_loads $net] loads outputs
      set ports [lmap port $outputs { expr { [string match scan_out* [$port getName]] ? $port : [continue] } }]
      set next {}
      foreach iterm $loads {
        if { [[$iterm getMTerm] getName] eq "SI" } {
          lappend next [$iterm getInst]
        }
      }
      if { [llength $next] + [llength $ports] != 1 } {
        fail "scan chain $chain splits or ends after $flops flip-flops ([llength $next] flip-flops, [llength $ports] ports next)"
      }
      if { [llength $ports] } {
        set out [[lindex $ports 0] getName]
        break
      }
      set flop [lindex $next 0]
      incr flops
      if { $flops > $scan_flops } {
        fail "scan chain $chain loops"
      }
      if { $clock eq "" } {
        set root [net_source [[$flop findITerm CLK] getNet]]
        if { ![is_port $root] } {
          fail "no clock port found for [$flop getName]"
        }
        set clock [$root getName]
      }
      set output [$flop findITerm QN]
      if { $output eq "NULL" } {
        set output [$flop findITerm Q]
      }
      set net [$output getNet]
    }
    if { $out eq "" } {
      fail "scan chain $chain reaches no scan output"
    }
    incr stitched $flops
    lappend rows [list $chain $clock "scan_in\[$chain\]" $out $flops]
  }
  if { ![llength $rows] } {
    fail "no scan_in port"
  }
  table "Scan chains, $stitched of $scan_flops scan flip-flops stitched" \
    {chain clock input output flip-flops} $rows

  # Power and IR drop from sign-off
  # Sign-off measures power on the workload's activity, which this session can't repeat,
  # so the figures are read from its report after checking that it is of the same
  # database.
  if { $signoff_report eq "none" } {
    table "Power (left out, QRD_SIGNOFF_REPORT=none)" {figure value} {}
  } else {
    package require json
    set stream [open $signoff_report]
    set report [json::json2dict [read $stream]]
    close $stream
    set digest [lindex [exec sha256sum $::env(QRD_ODB)] 0]
    set same 0
    if { [dict exists $report inputs] } {
      dict for {path hash} [dict get $report inputs] {
        if { [string match *.odb $path] && $hash eq $digest } {
          set same 1
        }
      }
    }
    if { !$same } {
      fail "$signoff_report is not sign-off's report of $::env(QRD_ODB)"
    }
    if { ![dict exists $report figures power_mw] } {
      fail "no power_mw in $signoff_report"
    }
    set power [dict get $report figures power_mw]
    set supply 0.7
    set total ""
    set drops {}
    foreach check {power ir} {
      if { ![dict exists $report checks $check items] } {
        fail "no $check check in $signoff_report"
      }
      foreach item [dict get $report checks $check items] {
        set name [dict get $item name]
        set text [dict get $item text]
        if { $name eq "total" } {
          set total $text
        } elseif { [regexp {^drop/(\S+)$} $name -> net] } {
          if { ![regexp {^([0-9.]+) % .*?, ([0-9.]+) mV} $text -> percent millivolts] } {
            fail "cannot read the drop on $net: $text"
          }
          dict set drops $net [list $percent $millivolts]
        }
      }
    }
    if { ![regexp {on the run (\S+), mode (\S+), corner (\S+)} $total -> workload mode power_corner] } {
      fail "cannot read the workload of the power figure: '$total'"
    }
    foreach net {VDD VSS} {
      if { ![dict exists $drops $net] } {
        fail "no IR drop on $net in $signoff_report"
      }
    }
    set rows [list \
      [list "power, $workload, mode $mode, $power_corner" [format "%.1f mW" $power]] \
      [list "current at $supply V" [format "%.0f mA" [expr { $power / $supply }]]] \
      [list "two instances" [format "%.1f mW" [expr { 2 * $power }]]]]
    foreach net {VSS VDD} {
      lassign [dict get $drops $net] percent millivolts
      lappend rows [list "static IR drop on $net" [format "%.2f%% (%s mV)" $percent $millivolts]]
    }
    table "Power and IR drop, from sign-off's report" {figure value} $rows
  }
  puts "FIGURES none DONE"
  exit 0
}

# Load the corner's views
# Every threshold voltage in the design, and the SRAM's only view, which is typical.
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
    fail "no Liberty file $lib"
  }
  read_liberty $lib
}
if { [catch { read_spef $::env(QRD_SPEF) } message] } {
  fail "cannot read $::env(QRD_SPEF): $message"
}
suppress_message STA 1010
note "$corner views and $::env(QRD_SPEF) read"

# Constraints as in the timing models
# Mode func, without the driving cells.
set ::clock_tree_built 1
set ::env(QRD_SDC_MODE) func
set ::env(QRD_TIMING_MODEL) 1
read_sdc [file join [file dirname $script] .. constraints orinoco_qrd.sdc]
note "constraints read in mode func without driving cells"

# Sort the unannotated drivers
# Extraction writes no net for a pin without loads, so only drivers with loads matter.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set kinds {}
set loaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    fail "unannotated driver $name not found"
  }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if { [string match clkload* [get_full_name $cell]] } {
    set kind "clock tree dummy loads"
  } elseif { [string match TIE* $ref] } {
    set kind "tie cells"
  } elseif { [string match fakeram* $ref] } {
    set kind "SRAM outputs"
  } else {
    set kind "other cells"
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] \
      + [llength [get_ports -quiet -of_objects $net]] > 0 } {
    set kind "$kind, with loads"
    incr loaded
  }
  dict incr kinds $kind
}
set rows {}
set total 0
foreach kind [lsort [dict keys $kinds]] {
  lappend rows [list $corner $kind [dict get $kinds $kind]]
  incr total [dict get $kinds $kind]
}
lappend rows [list $corner "all, $loaded with loads" $total]
table "Drivers the parasitics leave unannotated, $corner" {corner driver count} $rows
if { $loaded } {
  fail "$loaded drivers with loads have no parasitics, so the timing figures would not hold"
}

# Mean arrival and the stream-port registers
# The latency of every register is taken as the SDC's port budgets take it, midway
# between early and late arrival with derates.
set means {}
set latencies {}
foreach clock {core_clk ring_clk} {
  if { [catch { ::clock_arrival::measure $clock } measured] } {
    fail "cannot measure the latencies of $clock: $measured"
  }
  lassign $measured name pins corner_means
  if { [dict size $corner_means] != 1 } {
    fail "$clock has no mean arrival, or one for each of several corners"
  }
  dict set means $clock [sta::time_sta_ui [lindex $corner_means 1]]
  dict for {pin values} $pins {
    set name [string map {\\ ""} [get_full_name $pin]]
    dict set latencies $name [sta::time_sta_ui [lindex $values 1]]
  }
  if { ![dict size $pins] } {
    fail "no register latencies of $clock"
  }
}
set port_registers {}
set through_logic {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match s_axis_* $name] && ![string match m_axis_* $name] } {
    continue
  }
  set interface [expr { [string match s_axis_* $name] ? "channel stream" : "R stream" }]
  set registers {}
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm [lindex [net_loads [$bterm getNet]] 0] {
      if { [[$iterm getMTerm] getName] eq "D" } {
        lappend registers [$iterm getInst]
      } else {
        dict set through_logic $interface $name 1
      }
    }
  } else {
    set source [net_source [$bterm getNet]]
    if { $source ne "NULL" && ![is_port $source] && [[$source getMTerm] getName] in {Q QN} } {
      lappend registers [$source getInst]
    } else {
      dict set through_logic $interface $name 1
    }
  }
  foreach inst $registers {
    set clock_pin "[string map {\\ ""} [$inst getName]]/CLK"
    if { ![dict exists $latencies $clock_pin] } {
      fail "no latency at $clock_pin"
    }
    dict set port_registers $interface $clock_pin [dict get $latencies $clock_pin]
  }
}
set mean [dict get $means core_clk]
set rows {}
foreach interface {"channel stream" "R stream"} {
  if { ![dict exists $port_registers $interface] } {
    fail "no register found at the $interface ports"
  }
  set offsets [lmap value [dict values [dict get $port_registers $interface]] { expr { $value - $mean } }]
  set logic none
  if { [dict exists $through_logic $interface] } {
    set logic [join [lsort [dict keys [dict get $through_logic $interface]]] {, }]
  }
  lappend rows [list $corner $interface [llength $offsets] [ps [tcl::mathfunc::min {*}$offsets]] \
    [ps [tcl::mathfunc::max {*}$offsets]] $logic]
}
table "Clock arrival at the stream-port registers against the core_clk mean ([ps $mean] ps), $corner" \
  {corner interface registers earliest latest "ports that meet logic first"} $rows

# Timing model of the corner
set build [expr { [info exists ::env(QRD_BUILD)] ? $::env(QRD_BUILD) : "build/integration_figures" }]
file mkdir $build
set model [file join $build orinoco_qrd_$corner.lib]
write_timing_model -library_name orinoco_qrd_$corner -cell_name orinoco_qrd $model
note "timing model written to $model"
set stream [open $model]
set pin ""
set figures {}
foreach line [split [read $stream] \n] {
  if { [regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin] } {
    continue
  }
  if { [regexp {^\s*timing\(\)} $line] } {
    set related ""
    set type ""
  }
  regexp {related_pin\s*:\s*"?([^";]+)"?;} $line -> related
  regexp {timing_type\s*:\s*(\w+);} $line -> type
  if { [regexp {values\("([^"]+)"\)} $line -> values] && $type ne "" } {
    foreach value [split $values ,] {
      dict lappend figures [list $pin $type $related] [string trim $value]
    }
  }
}
close $stream
proc model_range { figures pattern type related } {
  set values {}
  dict for {key list} $figures {
    lassign $key pin key_type key_related
    if { [string match $pattern $pin] && $key_type eq $type && $key_related eq $related } {
      lappend values {*}$list
    }
  }
  if { ![llength $values] } {
    fail "no $type of $pattern in the timing model"
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set rows {}
foreach clock {core_clk ring_clk} {
  set low [lindex [model_range $figures $clock min_clock_tree_path ""] 0]
  set high [lindex [model_range $figures $clock max_clock_tree_path ""] 1]
  lappend rows [list $clock $corner "[ps $low] to [ps $high]" [ps [dict get $means $clock]]]
}
table "Clock tree paths in the timing model and mean arrival at the registers in ps, without driving cells" \
  {clock corner "tree path, with derates" "mean arrival"} $rows

# Input checks at the clock pin
set rows {}
foreach {label pattern clock} {"channel stream" s_axis_* core_clk "R stream ready" m_axis_tready core_clk \
    "register ring" ring_in_* ring_clk} {
  lassign [model_range $figures $pattern setup_rising $clock] setup_low setup_high
  lassign [model_range $figures $pattern hold_rising $clock] hold_low hold_high
  lappend rows [list $corner $label "[ps $setup_low] to [ps $setup_high]" "[ps $hold_low] to [ps $hold_high]"]
}
table "Input setup and hold at the clock pin in the timing model in ps" \
  {corner inputs setup hold} $rows

# R outputs counted from the clock pin
# The budget counts from the reference register, so moving the reference to the
# clock pin takes that register's late arrival off the slack.
set reference [lindex [at_mean_arrival core_clk] end]
set reference_arrival [get_property $reference arrival_max_rise]
set outputs [get_ports {m_axis_tvalid m_axis_tlast m_axis_tdata[*] m_axis_tuser[*]}]
set worst ""
foreach port $outputs {
  set slack [get_property $port slack_max]
  if { $worst eq "" || $slack < $worst } {
    set worst $slack
    set worst_port [get_full_name $port]
  }
}
if { ![string is double -strict $worst] || ![string is double -strict $reference_arrival] } {
  fail "no setup slack at the R outputs"
}
table "Setup slack at the R outputs in ps, without driving cells, $corner" \
  {corner output "from the reference register" "from the clock pin"} \
  [list [list $corner $worst_port [ps $worst] [ps [expr { $worst - $reference_arrival }]]]]

# Sign-off drivers
# The sign-off constraints drive every input with a BUFx2, which delays the clock
# into the block. The reference register is the one the SDC picks at this corner.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
note "inputs driven by BUFx2 as in the sign-off constraints"
set rows {}
foreach clock {core_clk ring_clk} {
  set driven_mean [mean_clock_arrival $clock]
  set reference [lindex [at_mean_arrival $clock] end]
  set name [string map {\\ ""} [get_full_name $reference]]
  set arrival [expr { ([get_property $reference arrival_max_rise] + [get_property $reference arrival_min_rise]) / 2 }]
  lappend rows [list $clock $corner [ps $driven_mean] $name [ps [expr { $arrival - $driven_mean }]]]
}
table "Mean arrival with the sign-off drivers, and the register nearest it at this corner, in ps" \
  {clock corner "mean arrival" "nearest register" offset} $rows

# core_clk insertion without derates
# Measured as make check-clocks does it, from the core_clk port to every register and
# SRAM clock pin. A pin that gets no rising edge, behind a clock gate with a constant
# enable, is taken on its falling edge half a period earlier.
unset_timing_derate
set port_arrival [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]
set fall_time [expr { [get_property [get_clocks core_clk] period] / 2.0 }]
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match ICG* $cell] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || $arrival < -1e20 } {
    set arrival [get_property $pin arrival_max_fall]
    if { ![string is double -strict $arrival] || $arrival < -1e20 } {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set arrival [expr { $arrival - $fall_time }]
  }
  set latency [expr { $arrival - $port_arrival }]
  set kind [expr { [string match fakeram* $cell] ? "SRAM" : "register" }]
  if { $count == 0 || $latency < $low } {
    set low $latency
  }
  if { $count == 0 || $latency > $high } {
    set high $latency
    set high_kind $kind
  }
  incr count
}
if { $count == 0 } {
  fail "core_clk reaches no clock pin"
}
table "core_clk insertion without derates in ps, as make check-clocks measures it" \
  {corner "clock pins" earliest latest "latest at" skew} \
  [list [list $corner $count [ps $low] [ps $high] "a $high_kind" [ps [expr { $high - $low }]]]]

puts "FIGURES $corner DONE"
exit 0
