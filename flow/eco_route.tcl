source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# NETS TO ROUTE AGAIN
# The nets of the markers that the router left, read from its last report. Markers between a
# notch-edge pin and the notch are left out: no wire mends them, and the sign-off checker, which
# does not count the notch as an obstruction, finds none there.
set names {}
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*srcs: (.*)$} $line -> sources] || [string match *obstruction:* $sources]} {
    continue
  }
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
      lappend names $name
    }
  }
}
close $report
set names [lsort -unique $names]
puts "Route ECO: [llength $names] nets to route again: [join $names { }]"

# ROUTE
if {[llength $names] > 0} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 921 "net $name of the router's report is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt -verbose 1
}

orfs_write_db $::env(RESULTS_DIR)/5_4_route_eco.odb
