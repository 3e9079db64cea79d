# Timing model check
# Run in sta with QRD_VIEWS set to the views folder.

proc finish { verdict {text ""} } {
  if { $text ne "" } {
    puts "check_views_lib: $text"
  }
  puts "VIEWS LIBERTY $verdict"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

if { ![info exists ::env(QRD_VIEWS)] } {
  finish FAIL "set QRD_VIEWS"
}
set views $::env(QRD_VIEWS)

# Take the signal pins from the abstract
set lef $views/orinoco_qrd.lef
if { ![file isfile $lef] } {
  finish FAIL "no abstract $lef to compare the pins with"
}
set in [open $lef]
set text [read $in]
close $in
set pins [lsearch -all -inline -not -regexp [regexp -all -inline -line {^  PIN (\S+)$} $text] {^(  PIN |VDD$|VSS$)}]
if { ![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height] } {
  finish FAIL "no size in $lef"
}
set die_area [expr { $width * $height }]
puts "check_views_lib: [llength $pins] signal pins in the abstract"

# Read each corner and count its arcs
set failed {}
foreach corner {SS FF} {
  set path $views/orinoco_qrd_$corner.lib
  if { ![file isfile $path] } {
    finish FAIL "no timing model $path"
  }
  if { [catch { read_liberty $path } message] } {
    finish FAIL "cannot read $path: $message"
  }
  set cell [get_lib_cells -quiet orinoco_qrd_$corner/orinoco_qrd]
  if { $cell eq "" } {
    finish FAIL "$path has no cell orinoco_qrd"
  }
  set missing 0
  foreach pin $pins {
    if { [$cell find_liberty_port $pin] eq "NULL" } {
      incr missing
    }
  }
  if { $missing } {
    lappend failed "$corner lacks $missing of the abstract's pins"
  }
  set roles {}
  foreach set [$cell timing_arc_sets] {
    dict incr roles [$set role]
  }
  dict set arcs $corner $roles
  puts "check_views_lib: $corner arcs $roles"
  foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
    if { ![dict exists $roles $role] } {
      lappend failed "$corner has no $role arc"
    }
  }
  set area [get_property $cell area]
  if { ![string is double -strict $area] || abs($area - $die_area) > 0.01 * $die_area } {
    lappend failed "$corner gives an area of $area um2, not the abstract's $die_area"
  }

  # Read the clock latency of core_clk
  set in [open $path]
  set text [read $in]
  close $in
  if { ![regexp {pin\("core_clk"\) \{(.*?)\n    pin\(} $text -> clock_pin] } {
    finish FAIL "$path has no pin core_clk"
  }
  foreach side {min max} {
    set values {}
    foreach {- body} [regexp -all -inline "timing_type : ${side}_clock_tree_path;(.*?)\n      \}" $clock_pin] {
      foreach value [regexp -all -inline {values\("([-0-9.]+)"\)} $body] {
        if { [string is double -strict $value] } {
          lappend values $value
        }
      }
    }
    if { ![llength $values] } {
      finish FAIL "$path has no $side clock tree path on core_clk"
    }
    dict set latency $corner $side [tcl::mathfunc::$side {*}$values]
  }
  puts [format "check_views_lib: %s core_clk latency %.1f to %.1f ps, area %s um2" $corner \
    [dict get $latency $corner min] [dict get $latency $corner max] $area]
}

# Compare the corners
if { [dict get $arcs SS] ne [dict get $arcs FF] } {
  lappend failed "the corners have different arcs"
}
foreach side {min max} {
  if { [dict get $latency FF $side] >= [dict get $latency SS $side] } {
    lappend failed "the FF model's $side clock latency is not below the SS model's"
  }
}
if { [llength $failed] } {
  finish FAIL [join $failed {; }]
}
finish PASS "both corners read, with the abstract's pins, their arcs and a faster clock at FF"
