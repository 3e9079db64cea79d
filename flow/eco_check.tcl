# Violations of the router's check that touch a changed net
# Reads a report of drt::check_drc (entries of "violation type:", "srcs:" and
# "bbox =" lines), writes the entries with a source net in the dict changed_nets to
# changed_report, and returns the count of entries and the count written. A report
# with lines but no entry is an error, so that a changed format is never read as
# clean. Net names are compared as the report writes them, with their escapes.
proc eco_changed_violations { check_report changed_nets changed_report } {
  if { ![file isfile $check_report] } {
    error "eco_check: no report $check_report"
  }
  set stream [open $check_report]
  set lines [split [read $stream] \n]
  close $stream
  set entries {}
  set entry {}
  set content 0
  foreach line $lines {
    set text [string trim $line]
    if { $text eq "" } {
      continue
    }
    incr content
    if { [string match "violation type:*" $text] } {
      if { [llength $entry] > 0 } {
        lappend entries $entry
      }
      set entry [list [list $text] {}]
    } elseif { [llength $entry] == 0 } {
      error "eco_check: line before any entry in $check_report: $text"
    } else {
      lassign $entry entry_lines sources
      lappend entry_lines $text
      if { [string match "srcs:*" $text] } {
        set sources [lrange [regexp -all -inline {\S+} $text] 1 end]
      }
      set entry [list $entry_lines $sources]
    }
  }
  if { [llength $entry] > 0 } {
    lappend entries $entry
  }
  set hits 0
  set output_stream [open $changed_report w]
  foreach entry $entries {
    lassign $entry entry_lines sources
    if { [llength $sources] == 0 } {
      close $output_stream
      error "eco_check: entry without sources in $check_report: [lindex $entry_lines 0]"
    }
    foreach source $sources {
      if { [string match net:* $source] && [dict exists $changed_nets [string range $source 4 end]] } {
        incr hits
        puts $output_stream [join $entry_lines \n]
        break
      }
    }
  }
  close $output_stream
  return [list [llength $entries] $hits]
}
