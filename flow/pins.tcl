set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side [expr {double([$die xMax]) / $dbu}]
set half [expr {$side / 2.0}]

# Pins on vertical edges sit on horizontal M4 tracks, pins on horizontal edges on vertical M5 tracks.
set ::pin_length 0.24
set ::pin_width 0.024

# Pins on the notch's edges end against the notch, which the router holds as an obstruction, so
# a minimum-width pin there breaks the end-of-line rules of M4 and M5. They are drawn 0.12 um
# wide, the first width of the layers' width tables above the end-of-line width of 0.025 um.
set ::notch_pin_width 0.12

proc nearest_track {layer_name position} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [expr {round($position * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / $dbu}]
}

# Edges are named by the side of the die that they bound: the inside lies west of an east
# edge, so the pin's shape is drawn inward from the edge line.
proc place_edge_pin {port edge line position {width ""}} {
  if {$width eq ""} {
    set width $::pin_width
  }
  set inset [expr {$::pin_length / 2.0}]
  switch $edge {
    west  { set layer M4; set x [expr {$line + $inset}]; set y [nearest_track M4 $position] }
    east  { set layer M4; set x [expr {$line - $inset}]; set y [nearest_track M4 $position] }
    south { set layer M5; set y [expr {$line + $inset}]; set x [nearest_track M5 $position] }
    north { set layer M5; set y [expr {$line - $inset}]; set x [nearest_track M5 $position] }
  }
  if {$layer eq "M4"} {
    set size [list $::pin_length $width]
  } else {
    set size [list $width $::pin_length]
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
}

proc place_edge_row {ports edge line start step {width ""}} {
  set position $start
  foreach port $ports {
    place_edge_pin $port $edge $line $position $width
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# NOTCH CORNER
# The inner corner is at (half, half). tx_clk and tx_rst_n take the first tracks east of it on
# the notch's horizontal edge, and both DAC halves stay within 20 um of it.
place_edge_pin tx_clk north $half [expr {$half + 0.6}] $::notch_pin_width
place_edge_pin tx_rst_n north $half [expr {$half + 1.6}] $::notch_pin_width
place_edge_row [lrange [bus dac_data 32] 0 15] east $half [expr {$half + 2.0}] 1.0 $::notch_pin_width
place_edge_row [lrange [bus dac_data 32] 16 31] north $half [expr {$half + 3.0}] 1.0 $::notch_pin_width

# CARRIER
# West edge of the upper half, above the carrier delay macro.
set carrier_ports [concat [bus car_tdata 64] car_tvalid]
set carrier_top [expr {$side - 4.0}]
set carrier_step 0.864
set carrier_start [expr {$carrier_top - $carrier_step * ([llength $carrier_ports] - 1)}]
place_edge_row $carrier_ports west 0 $carrier_start $carrier_step

# APB
set apb_ports [concat presetn pclk apb_sel apb_enable apb_write [bus apb_addr 12] \
  [bus apb_wdata 32] [bus apb_rdata 32] apb_ready apb_slverr]
set apb_step [expr {floor(($half - 8.0) / [llength $apb_ports] * 100.0) / 100.0}]
place_edge_row $apb_ports north $side 4.0 $apb_step

# SCAN
# scan_clk enters straight below the inner corner, where the tx clock controller sits.
place_edge_pin scan_clk south 0 $half
set scan_controls {scan_en scan_mode scan_occ_sel scan_occ_double scan_occ_trigger}
place_edge_row [concat $scan_controls [bus scan_in 16]] south 0 [expr {$half - 1.0}] -1.0
place_edge_row [bus scan_out 16] south 0 [expr {$half + 1.0}] 1.0

# OBSERVATION
set obs_ports [concat obs_clk obs_rst_n [bus obs_data_i 14] [bus obs_data_q 14]]
set obs_start [expr {$half + 20.0}]
set obs_step [expr {floor(($side - 4.0 - $obs_start) / [llength $obs_ports] * 100.0) / 100.0}]
place_edge_row $obs_ports south 0 $obs_start $obs_step
