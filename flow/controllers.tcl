# CLOCK CONTROLLER REGIONS
# The placer pulls each controller towards scan_clk on the south edge, which sends the tx
# tree's root far from the inner corner. Each controller's named cells are held in a small
# region beside its functional clock pin, so the tree starts where the plan puts it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set half [expr {double([$die xMax]) / $dbu / 2.0}]
set region_side 6.48

proc controller_region {name prefix x0 y0 side} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x0 + $side) * $dbu)}] [expr {round(($y0 + $side) * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$prefix*" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 911 "no cells of $prefix for region $name"
  }
  puts [format "Region %s: %d cells in %.2f um square at (%.2f, %.2f)" $name $count $side $x0 $y0]
}

# The tx controller sits just inside the inner corner, below the tx_clk pin.
controller_region tx_controller u_clock_control.u_tx_occ. \
  [expr {$half - 1.08 - $region_side}] [expr {$half - 1.08 - $region_side}] $region_side

# The obs controller sits beside obs_clk on the south edge.
set obs_pin [$block findBTerm obs_clk]
set obs_x [expr {double([[$obs_pin getBBox] xCenter]) / $dbu}]
controller_region obs_controller u_clock_control.u_obs_occ. \
  [expr {$obs_x - $region_side / 2.0}] 1.08 $region_side
