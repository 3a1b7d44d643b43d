# Parsers of the timer's reports for make cones, kept apart from the timer so that a bad report can be
# tried on them alone. Each stops on a line it does not know or on a missing section.

# Return the endpoints of an endpoint report (-format end) with their slack. The report must hold
# its column header before any endpoint, or say that it found no paths.
proc parse_end_report {text} {
  set ends {}
  set header 0
  set empty 0
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$trimmed eq "" || [regexp {^-+$} $trimmed]} continue
    if {$trimmed eq "No paths found."} {
      set empty 1
      continue
    }
    if {[regexp {^max_delay/setup group } $trimmed]} continue
    if {[regexp {^Required\s+Actual$} $trimmed]} continue
    if {[regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $trimmed]} {
      set header 1
      continue
    }
    if {[regexp {^(\S+) \(.+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $trimmed -> pin slack]} {
      if {!$header} {
        error "endpoint report: an endpoint before the column header: $line"
      }
      lappend ends [list $pin $slack]
      continue
    }
    error "unparsed endpoint line: $line"
  }
  if {!$header && !$empty} {
    error "endpoint report: no column header and no 'No paths found.'"
  }
  return $ends
}

# Parse a report that may hold one path for each group, and return the worst path and its text.
# Every part goes through the path parser, which stops on a part without its slack or data path.
proc worst_path {text} {
  set parts {}
  set part {}
  foreach line [split $text \n] {
    if {[string match "Startpoint:*" $line] && [llength $part]} {
      lappend parts [join $part \n]
      set part {}
    }
    lappend part $line
  }
  lappend parts [join $part \n]
  set worst {}
  set worst_text ""
  foreach part $parts {
    set path [parse_path_report $part]
    if {![dict size $path]} continue
    if {![dict size $worst] || [dict get $path slack] < [dict get $worst slack]} {
      set worst $path
      set worst_text $part
    }
  }
  return [list $worst $worst_text]
}
