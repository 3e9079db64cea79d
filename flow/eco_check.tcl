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

# Nets named in a report's "srcs:" lines
# Returns the sorted names after "net:", as the report writes them. A missing report
# is an error.
proc eco_violation_nets { report } {
  if { ![file isfile $report] } {
    error "eco_check: no report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set names {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if { [string match "srcs:*" $line] } {
      foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if { [string match net:* $source] } {
          dict set names [string range $source 4 end] 1
        }
      }
    }
  }
  return [lsort [dict keys $names]]
}

# Guides of some nets from a guide file of the global router
# The file holds, for each net, its name, a line "(", one line "xl yl xh yh LAYER" for
# each guide and a line ")". Returns a dict from each name to its guide lines. A net
# that the file lacks or gives no guides, a guide line of another form and a missing
# file are errors.
proc eco_base_guides { path names } {
  if { ![file isfile $path] } {
    error "eco_check: no guide file $path"
  }
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set found {}
  set stream [open $path]
  set name ""
  set current ""
  set lines {}
  while { [dict size $found] < [dict size $wanted] && [gets $stream line] >= 0 } {
    set text [string trim $line]
    if { $current eq "" } {
      if { $text eq "(" } {
        if { [dict exists $wanted $name] } {
          set current $name
          set lines {}
        } else {
          set name ""
        }
      } elseif { $text ne "" && $text ne ")" } {
        set name $text
      }
    } elseif { $text eq ")" } {
      dict set found $current $lines
      set current ""
      set name ""
    } elseif { [regexp {^-?\d+ -?\d+ -?\d+ -?\d+ \S+$} $text] } {
      lappend lines $text
    } else {
      close $stream
      error "eco_check: unparsed guide line of $current in $path: $text"
    }
  }
  close $stream
  foreach name $names {
    if { ![dict exists $found $name] || [llength [dict get $found $name]] == 0 } {
      error "eco_check: no guides of $name in $path"
    }
  }
  return $found
}
