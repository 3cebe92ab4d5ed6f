set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side [expr {double([$die xMax]) / $dbu}]
set half [expr {$side / 2.0}]

# KIT
# One kit holds the cells of about four typical metal fixes (doc/floorplan.rst). A group beside
# logic that fixes touch most often holds two kits. ASAP7 has no MUX2, so AO22 with a spare
# inverter on the select serves as one.
set ::spare_kit {
  inv   INVx1_ASAP7_75t_R    6
  buf   BUFx2_ASAP7_75t_R    4
  nand2 NAND2x1_ASAP7_75t_R  6
  nor2  NOR2x1_ASAP7_75t_R   6
  aoi22 AOI22x1_ASAP7_75t_R  3
  oai22 OAI22x1_ASAP7_75t_R  2
  ao22  AO22x1_ASAP7_75t_R   3
  dff   DFFHQNx1_ASAP7_75t_R 1
  dffr  DFFASRHQNx1_ASAP7_75t_R 1
}
set ::spare_tie_master TIELOx1_ASAP7_75t_R

# The flop with asynchronous set and clear is the one that the synchronizers use. Its SETN and
# RESETN are held inactive by a tie-high cell of the group, which a fix can also take.
set ::spare_high_master TIEHIx1_ASAP7_75t_R
set ::spare_high_pins {SETN RESETN}
set ::spare_tie_fanout 16
set ::spare_rows_per_kit 4
set ::spare_reach [expr {round(12.0 * $dbu)}]
set grid_tiles 6

# CENTROIDS
# Placed cells by instance name, as global placement left them.
proc centroid {pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 940 "no placed cell matches $pattern for a spare group"
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}] $count]
}

set targets {}
foreach {group pattern} {
  apb       {^u_apb_regs\.}
  configtx  {^u_config_tx\.}
  configobs {^u_config_obs\.}
  sequencer {^u_rls_engine\.u_sequencer\.}
} {
  lappend targets [list $group 2 {*}[centroid $pattern]]
}

set bands {}
foreach inst [$block getInsts] {
  if {[regexp {^u_rls_engine\.gen_band\\?\[(\d+)\\?\]\.u_band_control\.} [$inst getName] -> band]} {
    dict set bands $band 1
  }
}
if {[dict size $bands] == 0} {
  utl::error FLW 941 "no rls_band_control instance found for the spare groups"
}
foreach band [lsort -integer [dict keys $bands]] {
  set pattern [format {^u_rls_engine\.gen_band\\?\[%d\\?\]\.u_band_control\.} $band]
  lappend targets [list band$band 2 {*}[centroid $pattern]]
}

# The rest of the L gets one kit in the middle of every tile of a 6 x 6 grid over the box.
set tile [expr {$side / $grid_tiles}]
for {set column 0} {$column < $grid_tiles} {incr column} {
  for {set row 0} {$row < $grid_tiles} {incr row} {
    set x [expr {($column + 0.5) * $tile}]
    set y [expr {($row + 0.5) * $tile}]
    if {$x > $half && $y > $half} {
      continue
    }
    lappend targets [list g$column$row 1 [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] 0]
  }
}

# OBSTACLES
# Fixed cells (taps, macros), the controller regions and placement blockages. Spare groups are
# added as they are placed.
set ::spare_taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free stretches of a row, as {low high} pairs in x.
proc free_spans {row} {
  set box [$row getBBox]
  set low [$box xMin]
  set high [$box xMax]
  set cuts {}
  foreach taken $::spare_taken {
    lassign $taken x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < $high && $x1 > $low} {
      lappend cuts [list $x0 $x1]
    }
  }
  set spans {}
  set start $low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    if {$x0 > $start} {
      lappend spans [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return $spans
}

# The site-aligned x nearest to the wanted one at which a line of the given width fits a span.
proc fit_line {row spans wanted width} {
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set best ""
  foreach span $spans {
    lassign $span low high
    set low [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
    if {$high - $low < $width} {
      continue
    }
    set x [expr {min(max($wanted, $low), $high - $width)}]
    set x [expr {$origin + (($x - $origin) / $site) * $site}]
    if {$x < $low} {
      continue
    }
    if {$best eq "" || abs($x - $wanted) < abs($best - $wanted)} {
      set best $x
    }
  }
  return $best
}

# GROUPS
# Each group is a block of whole lines, one per row, in the rows nearest its target whose free
# stretch reaches within the reach of the target's x. The cells are fixed there, so the legalizer
# and every later placement step work around them.
proc make_group {group kits target_x target_y} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set cells {}
  set inputs 0
  foreach {kind master_name count} $::spare_kit {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 942 "the kit has no master $master_name"
    }
    for {set i 0} {$i < $count * $kits} {incr i} {
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$i]
      lappend cells $inst
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}
            && [$mterm getName] ni $::spare_high_pins} {
          incr inputs
        }
      }
    }
  }

  # TIE-OFFS
  # Every input, the flops' clocks included, is held low by a tie cell of the group.
  set tie_master [$db findMaster $::spare_tie_master]
  set ties {}
  set tie_count [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  for {set i 0} {$i < $tie_count} {incr i} {
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$i]
    set net [odb::dbNet_create $block spare_${group}_tie_${i}_low]
    foreach iterm [$tie getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm connect $net
      }
    }
    lappend ties [list $tie $net]
  }
  set high [odb::dbInst_create $block [$db findMaster $::spare_high_master] spare_${group}_high_0]
  set high_net [odb::dbNet_create $block spare_${group}_high_0_out]
  foreach iterm [$high getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm connect $high_net
    }
  }

  # Each tie leads the cells that it holds, so its wires stay short.
  set pin 0
  set ordered [list $high]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        if {[[$iterm getMTerm] getName] in $::spare_high_pins} {
          $iterm connect $high_net
          continue
        }
        if {$pin % $::spare_tie_fanout == 0} {
          lappend ordered [lindex $ties [expr {$pin / $::spare_tie_fanout}] 0]
        }
        $iterm connect [lindex $ties [expr {$pin / $::spare_tie_fanout}] 1]
        incr pin
      }
    }
    lappend ordered $inst
  }
  $high_net setDoNotTouch 1
  foreach tie $ties {
    [lindex $tie 1] setDoNotTouch 1
  }

  # LINES
  set total 0
  foreach inst $ordered {
    incr total [[$inst getMaster] getWidth]
  }
  set line_count [expr {$::spare_rows_per_kit * $kits}]
  set line_width [expr {$total / $line_count}]
  set lines {}
  set line {}
  set width 0
  foreach inst $ordered {
    if {$width >= $line_width && [llength $lines] < $line_count - 1} {
      lappend lines [list $width $line]
      set line {}
      set width 0
    }
    lappend line $inst
    incr width [[$inst getMaster] getWidth]
  }
  lappend lines [list $width $line]

  # ROWS
  # A target over a macro finds no row within the first reach, so the reach doubles until the
  # group fits.
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}] $row]
  }
  set rows [lsort -integer -index 0 $rows]

  for {set reach $::spare_reach} {$reach <= 8 * $::spare_reach} {set reach [expr {2 * $reach}]} {
    set spots {}
    foreach entry $rows {
      lassign $entry distance row
      if {[llength $spots] == [llength $lines] || $distance > $reach} {
        break
      }
      set width [lindex $lines [llength $spots] 0]
      set x [fit_line $row [free_spans $row] [expr {$target_x - $width / 2}] $width]
      if {$x ne "" && abs($x + $width / 2 - $target_x) <= $reach} {
        lappend spots [list $row $x]
      }
    }
    if {[llength $spots] == [llength $lines]} {
      break
    }
  }
  if {[llength $spots] < [llength $lines]} {
    utl::error FLW 943 "spare group $group found rows for [llength $spots] of [llength $lines] lines near its target"
  }

  foreach spot $spots entry $lines {
    lassign $spot row x
    set box [$row getBBox]
    set start $x
    foreach inst [lindex $entry 1] {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      incr x [[$inst getMaster] getWidth]
    }
    lappend ::spare_taken [list $start [$box yMin] $x [$box yMax]]
  }
  return [llength $ordered]
}

# PLACEMENT
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report [format "%-10s %5s %9s %9s %6s  %s" group kits x_um y_um cells near]
set spare_total 0
foreach target $targets {
  lassign $target group kits x y near
  set count [make_group $group $kits $x $y]
  incr spare_total $count
  puts $report [format "%-10s %5d %9.2f %9.2f %6d  %s" $group $kits [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $count [expr {$near > 0 ? "$near cells" : "grid"}]]
}
close $report
global_connect
puts "Spare cells: $spare_total cells in [llength $targets] groups"
