# Test of flow/eco_check.tcl on the reports in tests/cases/eco_drc (run with tclsh)
# Each case names the changed nets and the counts expected, or an error.
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/eco_check.tcl
set cases [file join $root tests cases eco_drc]
set build [expr { [info exists ::env(QRD_BUILD)] ? $::env(QRD_BUILD) : [file join $root build eco_check] }]
file mkdir $build
set changed [dict create eco_slew_buffer_0_net 1 {u_factor.state_operand\[24\]} 1]
set failures 0
foreach {name expected} {
  unchanged.rpt {2 0}
  changed.rpt {4 2}
  unparsed.rpt error
  no_sources.rpt error
  missing.rpt error
} {
  set result [catch { eco_changed_violations [file join $cases $name] $changed [file join $build $name.out] } value]
  set got [expr { $result ? "error" : $value }]
  if { $got eq $expected } {
    puts "ok    $name: $got"
  } else {
    puts "FAIL  $name: got $got, expected $expected"
    incr failures
  }
}
if { [info exists ::env(QRD_EXPECT_FAIL)] } {
  # A deliberately wrong expectation, to see the test fail
  set got [lindex [eco_changed_violations [file join $cases changed.rpt] {} [file join $build changed.out]] 1]
  if { $got != 2 } {
    puts "FAIL  changed.rpt with no changed nets: got $got, expected 2"
    incr failures
  }
}
puts [expr { $failures ? "ECO CHECK TEST FAIL" : "ECO CHECK TEST PASS" }]
exit [expr { $failures ? 1 : 0 }]
