set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set side [expr {double([$die xMax]) / $dbu}]
set half [expr {$side / 2.0}]
set core_low [expr {double([$core xMin]) / $dbu}]
set core_high [expr {double([$core xMax]) / $dbu}]

# Macro origins step by the site width in x and by 2.16 um in y, the common multiple of the
# row height and the M4 pitch, so that every macro pin lies on an M4 track.
set ::macro_x_step 0.054
set ::macro_halo 1.08
set ::macro_channel 8.64
set y_step 2.16
set halo $::macro_halo

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc width_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The pins of all three macros lie on the west edge in R0, so MY turns them east.
# A pin column right under an M5 track draws every pin's access onto that one track, where the
# router could not close. Within eight sites the origin is moved so that the column lies
# midway between two M5 tracks.
proc pin_column {inst orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$orientation eq "MY"} {
      set center [expr {double([$master getWidth]) / $dbu - $center}]
    }
    return $center
  }
  utl::error FLW 904 "[$master getName] has no signal pin"
}

proc between_tracks {x column} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  set tracks [$grid getGridX]
  set origin [expr {double([lindex $tracks 0]) / $dbu}]
  set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  set best $x
  set best_error $pitch
  for {set step 0} {$step < 8} {incr step} {
    set candidate [expr {$x + $step * $::macro_x_step}]
    set offset [expr {fmod($candidate + $column - $origin, $pitch)}]
    set error [expr {abs($offset - $pitch / 2.0)}]
    if {$error < $best_error - 1e-6} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

proc put_macro {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [snap_down $x $::macro_x_step]
  set x [between_tracks $x [pin_column $inst $orientation]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set margin [expr {round($::macro_halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# Facing macros share one channel: the first of each two turns its pins east and the second
# keeps them west. Returns the x just beyond the last macro.
proc put_facing_row {macros x y gap} {
  set index 0
  foreach inst $macros {
    if {$index % 2 == 0} {
      put_macro $inst $x $y MY
      set x [expr {$x + [width_of $inst] + $::macro_channel}]
    } else {
      put_macro $inst $x $y R0
      set x [expr {$x + [width_of $inst] + $gap}]
    }
    incr index
  }
  return $x
}

proc row_width {macros gap} {
  set width 0.0
  set index 0
  foreach inst $macros {
    set width [expr {$width + [width_of $inst]}]
    if {$index < [llength $macros] - 1} {
      set width [expr {$width + ($index % 2 == 0 ? $::macro_channel : $gap)}]
    }
    incr index
  }
  return $width
}

# MACROS BY ROLE
# The band count is taken from the netlist: one pair of basis macros per band.
set history [instances_of fakeram_256x128]
set num_bands [expr {[llength $history] / 2}]
if {[info exists ::env(NUM_BANDS)] && $::env(NUM_BANDS) != $num_bands} {
  utl::error FLW 901 "the netlist holds $num_bands basis macro pairs, NUM_BANDS is $::env(NUM_BANDS)"
}
set error_buffers {}
set carrier_delay {}
foreach inst [instances_of fakeregfile_128x64] {
  if {[string match *carrier_delay* [$inst getName]]} {
    lappend carrier_delay $inst
  } else {
    lappend error_buffers $inst
  }
}
set p_matrices [instances_of fakeregfile_64x64]
if {[llength $carrier_delay] != 1 || [llength $error_buffers] != $num_bands
    || [llength $p_matrices] != $num_bands} {
  utl::error FLW 902 "expected one carrier delay, $num_bands error buffers and $num_bands P macros"
}

# BASIS HISTORY
# Each band's A and B stand upright on the south edge with their pins facing one channel.
# The first two pairs end at the east end of the lower-left quarter; a third band's pair
# starts the lower-right quarter.
set base_y [snap_up [expr {$core_low + $halo}] $y_step]
set pair_gap $halo
set pair_width [row_width [lrange $history 0 1] $pair_gap]
set lower_left_pairs [expr {min($num_bands, 2)}]
set west_end [expr {$half - $halo - $lower_left_pairs * $pair_width - ($lower_left_pairs - 1) * $pair_gap}]
if {$west_end < $core_low + 8.0} {
  utl::error FLW 903 "the basis pairs need [format %.1f [expr {$half - $west_end}]] um of the lower-left quarter"
}
put_facing_row [lrange $history 0 [expr {2 * $lower_left_pairs - 1}]] $west_end $base_y $pair_gap
set lower_right_start [expr {$half + $halo}]
if {$num_bands > 2} {
  set lower_right_start [put_facing_row [lrange $history 4 end] $lower_right_start $base_y $pair_gap]
}

# ERROR BUFFERS AND P
# Two rows between the observation front ends on the south edge and the inner corner, east of
# the RLS engine, error buffers below and P above. A 36 um strip under the corner is left for
# the RLS engine where the quarter allows it.
set rls_strip 36.0
set row_gap $halo
set row_x [expr {$lower_right_start + $rls_strip}]
set widest [expr {max([row_width $error_buffers $row_gap], [row_width $p_matrices $row_gap])}]
set east_limit [expr {$core_high - $halo}]
set row_x [expr {min($row_x, $east_limit - $widest)}]
if {$row_x < $lower_right_start + 12.0} {
  utl::error FLW 904 "the register file rows leave no room for the RLS engine"
}
set error_y [snap_up [expr {0.30 * $half}] $y_step]
put_facing_row $error_buffers $row_x $error_y $row_gap
set error_height [expr {double([[[lindex $error_buffers 0] getMaster] getHeight]) / $dbu}]
set p_y [snap_up [expr {$error_y + $error_height + $halo}] $y_step]
put_facing_row $p_matrices $row_x $p_y $row_gap
set p_height [expr {double([[[lindex $p_matrices 0] getMaster] getHeight]) / $dbu}]
if {$p_y + $p_height > $half - $halo} {
  utl::error FLW 905 "the P row reaches the notch"
}

# CARRIER DELAY
# Flush with the west edge just above the half line, below the carrier pins, pins facing east
# to the carrier capture and the upconverter lanes.
put_macro [lindex $carrier_delay 0] $core_low [snap_up [expr {$half + $halo}] $y_step] MY
