proc read_markers {file} {
  set markers {}
  set kind ""
  set sources ""
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
      continue
    }
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      continue
    }
    if {[regexp {^\s*bbox = (.*)$} $line -> box]} {
      lappend markers "$kind | $sources | $box"
    }
  }
  close $report
  return $markers
}

proc new_markers {before after} {
  set found {}
  foreach marker $after {
    if {$marker ni $before} {
      lappend found $marker
    }
  }
  return $found
}
