source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# NETS TO ROUTE AGAIN
# The nets of the markers that the router left, read from its last report. Markers between a
# notch-edge pin and the notch are left out: no wire mends them, and the sign-off checker, which
# does not count the notch as an obstruction, finds none there.
set names {}
set macro_marks {}
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set sources ""
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    continue
  }
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
    continue
  }
  if {[string match *obstruction:* $sources]} {
    continue
  }
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
      lappend names $name
    }
    if {[regexp {^inst:(.+)$} $source -> inst_name]} {
      lappend macro_marks [list [string map {\\ {}} $inst_name] $x0 $y0 $x1 $y1]
    }
  }
}
close $report
set names [lsort -unique $names]
puts "Route ECO: [llength $names] nets to route again: [join $names { }]"

# KEEP-OUTS AT MACRO PINS
# A marker against a macro comes from a pin whose access via the router put on the M5 track just
# inside the macro. For the new route, M5 is blocked over the macro's edge at that pin, so the
# via lands on the track outside, and the keep-out is removed again before the database is written.
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set keep_outs {}
foreach mark $macro_marks {
  lassign $mark inst_name x0 y0 x1 y1
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {max([$box xMin], round(($x0 - 0.06) * $dbu))}]
  set right [expr {min([$box xMax], round(($x1 + 0.06) * $dbu))}]
  set bottom [expr {max([$box yMin], round(($y0 - 0.3) * $dbu))}]
  set top [expr {min([$box yMax], round(($y1 + 0.3) * $dbu))}]
  if {$left < $right && $bottom < $top} {
    lappend keep_outs [odb::dbObstruction_create $block $m5 $left $bottom $right $top]
  }
}
puts "Route ECO: [llength $keep_outs] keep-outs at macro pins"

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
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

orfs_write_db $::env(RESULTS_DIR)/5_4_route_eco.odb
