set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set utilization 0.53
set core_margin 1.08
set side_step 2.16

# MEASURED AREA
# Each flop that the scan swap will replace is counted at its scan twin's size.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
  }
}

# L OUTLINE
# The bounding box is square and loses its upper-right quarter. Its side S follows from the
# core's L area (S - 2m)^2 - S^2/4 at the starting utilization, rounded up to 2.16 um, which
# keeps both halves on whole rows, sites and M4/M5 tracks. Once the outline is frozen, DIE_AREA
# in the flow's settings gives S instead, and the utilization is only reported.
set needed [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set m $core_margin
if {[info exists ::env(DIE_AREA)] && [llength $::env(DIE_AREA)] == 12} {
  set side [tcl::mathfunc::max {*}$::env(DIE_AREA)]
} else {
  set exact_side [expr {(4.0 * $m + sqrt(4.0 * $m * $m + 3.0 * $needed)) / 1.5}]
  set side [expr {ceil($exact_side / $side_step - 1e-9) * $side_step}]
}
set half [expr {$side / 2.0}]

set die_outline [list 0 0  $side 0  $side $half  $half $half  $half $side  0 $side]
set core_outline [list $m $m  [expr {$side - $m}] $m  [expr {$side - $m}] [expr {$half - $m}] \
                  [expr {$half - $m}] [expr {$half - $m}]  [expr {$half - $m}] [expr {$side - $m}] \
                  $m [expr {$side - $m}]]
set core_l_area [expr {pow($side - 2.0 * $m, 2) - $half * $half}]

set ::env(DIE_AREA) [lmap v $die_outline {format %.3f $v}]
set ::env(CORE_AREA) [lmap v $core_outline {format %.3f $v}]

# NOTCH
# The notch has no rows, but the global placer still spreads a few cells into the bounding box
# there. A hard placement blockage keeps them out; it has no routing part, so the notch-edge
# pins stay reachable.
odb::dbBlockage_create $block [expr {round($half * $dbu)}] [expr {round($half * $dbu)}] \
  [expr {round($side * $dbu)}] [expr {round($side * $dbu)}]

# OUTLINE REPORT
set report [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_growth_um2 %.1f" $scan_growth]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "target_utilization %.3f" $utilization]
puts $report [format "box_side_um %.2f" $side]
puts $report [format "die_l_area_um2 %.1f" [expr {0.75 * $side * $side}]]
puts $report [format "core_l_area_um2 %.1f" $core_l_area]
puts $report [format "utilization %.3f" [expr {($cell_area + $scan_growth + $macro_area) / $core_l_area}]]
puts $report "die_area $::env(DIE_AREA)"
puts $report "core_area $::env(CORE_AREA)"
close $report
puts [format "L outline: side %.2f um from %.0f um2 of cells, %.0f of scan growth, %.0f of macros" \
  $side $cell_area $scan_growth $macro_area]
