source [file join [file dirname [info script]] .. .. flow markers.tcl]

set cases [file join [file dirname [info script]] .. cases]
set base [read_markers $cases/markers_base.rpt]
set same [new_markers $base $base]
set short [new_markers $base [read_markers $cases/markers_fix_short.rpt]]
puts "markers: [llength $base] in the base, [llength $same] new against itself, [llength $short] new with the short"
if {[llength $base] != 3 || [llength $same] != 0 || [llength $short] != 1
    || ![string match "Short | net:_119578_ obstruction: | *" [lindex $short 0]]} {
  puts "FAIL markers: the short on _119578_ was not found alone"
  exit 1
}
if {![catch {read_markers $cases/no_such_report.rpt}]} {
  puts "FAIL markers: a missing report was read"
  exit 1
}
puts "PASS markers: the short is new, the base's markers are not, a missing report stops the fix"
