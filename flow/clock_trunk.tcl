# CLOCK TRUNKS
# Each fast clock gets a trunk of fixed buffers from its controller down to leaves, and the tree
# builder works only below the leaves. A leaf is a tap buffer over a cluster of registers, or a
# clock gate on the root net. The leaf trees are built first, and each leaf then hangs from the
# trunk level at which its own latency brings it level with the slowest leaf.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set ::tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set ::pulse_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set ::pad_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set ::tap_registers 448  ;# registers a tap
set ::tap_span [expr {80 * $dbu}] ;# half perimeter of a tap cluster
set ::trunk_stage 43.0   ;# ps, one trunk level at SS
set ::trunk_window 25.0   ;# ps, spread of leaf arrivals aimed at
set ::trunk_rounds 5
set ::trunk_node_loads 6

# Trunk wires are twice as wide and twice as far apart as the layer's own, and clock nets that
# reach no register, the trunks and the upper leaf trees, run on M6 and M7, which have 60% of
# M5's resistance.
create_ndr -name clock_trunk -width *2 -spacing *2
set_routing_layers -clock M6-M7

# CLOCK NETWORK QUERIES
# A cell with a clock on an output passes the clock on (a clock gate, a buffer, a controller's
# mux). Any other cell ends the clock path (a register or a macro).
proc clock_outputs {pin} {
  set outputs {}
  foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[get_property $output clocks] ne "" && [get_nets -quiet -of_objects $output] ne ""} {
      lappend outputs $output
    }
  }
  return $outputs
}

# The largest clock net reached from a clock port is its controller's output.
proc clock_root {port} {
  set queue [get_nets -of_objects [get_ports $port]]
  set root ""
  set most 0
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set net [lindex $queue $i]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > $most} {
      set most [llength $loads]
      set root $net
    }
    foreach pin $loads {
      foreach output [clock_outputs $pin] {
        lappend queue [get_nets -of_objects $output]
      }
    }
  }
  return $root
}

# Register and macro clock pins at or behind one pin
proc sinks_behind {pin} {
  set outputs [clock_outputs $pin]
  if {[llength $outputs] == 0} {
    return [list $pin]
  }
  set sinks {}
  foreach output $outputs {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      lappend sinks {*}[sinks_behind $load]
    }
  }
  return $sinks
}

# Clock nets behind the given outputs, past a first clock gate, each of which needs a tree of
# its own from the tree builder
proc nested_nets {outputs} {
  set nets {}
  foreach output $outputs {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set next [clock_outputs $load]
      if {[llength $next] > 0} {
        lappend nets {*}[lmap net [get_nets -of_objects $next] {get_full_name $net}] {*}[nested_nets $next]
      }
    }
  }
  return $nets
}

# PLACES
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Nearest point in a row, so that no trunk buffer lands on a macro, in its halo or in the notch
proc row_point {x y} {
  set best ""
  set best_distance ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
    set py [$box yMin]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

# True when the corners and centre of a box all lie in rows, so it holds no macro, halo or notch
proc free_box {x y width height} {
  set rows [[ord::get_db_block] getRows]
  foreach dx {0 0.5 1} {
    foreach dy {0 0.5 1} {
      set px [expr {round($x + $dx * $width)}]
      set py [expr {round($y + $dy * $height)}]
      set inside 0
      foreach row $rows {
        set box [$row getBBox]
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

proc add_buffer {master name x y} {
  set block [ord::get_db_block]
  lassign [row_point $x $y] px py
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# CONTROLLER PLACES
# The controller that drives a root net moves with its region to the nearest free spot at the
# centroid of its sinks. Detailed placement after the tree legalizes the cells.
proc centre_controller {root_net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [[$root_net getFirstOutput] getInst]
  set group [$driver getGroup]
  if {$group eq "NULL"} {
    utl::error FLW 941 "[$driver getName] drives [$root_net getName] but belongs to no controller region"
  }
  set region [$group getRegion]
  set old [lindex [$region getBoundaries] 0]
  set width [expr {[$old xMax] - [$old xMin]}]
  set height [expr {[$old yMax] - [$old yMin]}]
  set step [expr {round(2.16 * $dbu)}]
  set x0 ""
  for {set ring 0} {$ring < 40 && $x0 eq ""} {incr ring} {
    for {set i -$ring} {$i <= $ring && $x0 eq ""} {incr i} {
      foreach j [lsort -unique [list [expr {$ring - abs($i)}] [expr {abs($i) - $ring}]]] {
        set cx [expr {$x - $width / 2 + $i * $step}]
        set cy [expr {$y - $height / 2 + $j * $step}]
        if {[free_box $cx $cy $width $height]} {
          set x0 $cx
          set y0 $cy
          break
        }
      }
    }
  }
  if {$x0 eq ""} {
    utl::error FLW 942 "no free spot for [$region getName] near the centroid of its sinks"
  }

  # A region's box cannot be moved, so the region and its group are made again.
  set name [$region getName]
  set type [$region getRegionType]
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
  set group [odb::dbGroup_create $region $name]
  set index 0
  foreach inst $members {
    $group addInst $inst
    $inst setLocation [expr {$x0 + ($index % 4) * $width / 4}] [expr {$y0 + ($index / 4) * $height / 5}]
    incr index
  }

  puts [format "Controller region %s: %d cells moved to (%.2f, %.2f)" $name $index \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
}

# The controller's fast clock comes from a buffer beside the pin, as scan_clk does (flow/cts_finish.tcl),
# and from a second one in the controller's region when that lies far from the pin.
proc feed_controller {port root_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  set pin_box [$bterm getBBox]
  set region_box [lindex [[[[[$root_net getFirstOutput] getInst] getGroup] getRegion] getBoundaries] 0]
  set feed [add_buffer $::tap_master ${port}_feed [$pin_box xCenter] [$pin_box yCenter]]
  [$feed findITerm A] connect $port_net
  set input [[$feed findITerm Y] getNet]
  lappend ::fixed_cells [$feed getName]
  lappend ::fixed_nets [$input getName]
  set distance [expr {abs([$region_box xCenter] - [$pin_box xCenter]) + abs([$region_box yCenter] - [$pin_box yCenter])}]
  if {$distance > 20 * $dbu} {
    set local [add_buffer $::tap_master ${port}_feed_local [$region_box xMin] [$region_box yMin]]
    [$local findITerm A] connect $input
    set input [[$local findITerm Y] getNet]
    lappend ::fixed_cells [$local getName]
    lappend ::fixed_nets [$input getName]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  puts [format "Controller feed %s: %.1f um from the pin" $port [expr {double($distance) / $dbu}]]
}

# A controller beside its pin keeps its gate on the port net, and the pulse logic goes behind a
# buffer of its own, so that the port drives two pins only.
proc split_port {port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set logic {}
  set x 0
  set y 0
  foreach pin [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
    if {[llength [clock_outputs $pin]] == 0} {
      set iterm [sta::sta_to_db_pin $pin]
      lappend logic $iterm
      lassign [instance_centre [$iterm getInst]] px py
      incr x $px
      incr y $py
    }
  }
  if {[llength $logic] == 0} {
    return
  }
  set buffer [add_buffer $::pulse_master ${port}_logic [expr {$x / [llength $logic]}] [expr {$y / [llength $logic]}]]
  set net [[$buffer findITerm Y] getNet]
  foreach iterm $logic {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  lappend ::fixed_cells [$buffer getName]
  lappend ::fixed_nets [$net getName]
}

# PARTITIONS
# Splits items {x y weight ...} in two at the weighted median of the longer side.
proc bisect {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set total 0
  foreach item $sorted {
    incr total [lindex $item 2]
  }
  set half 0
  set cut 0
  foreach item $sorted {
    if {$cut > 0 && 2 * ($half + [lindex $item 2]) > $total + [lindex $item 2]} {
      break
    }
    incr half [lindex $item 2]
    incr cut
  }
  set cut [expr {max(1, min($cut, [llength $sorted] - 1))}]
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# Splits items into count parts, bisecting the heaviest part each time.
proc partition {items count} {
  set parts [list $items]
  while {[llength $parts] < $count} {
    set heaviest -1
    set weight 0
    for {set i 0} {$i < [llength $parts]} {incr i} {
      set part [lindex $parts $i]
      if {[llength $part] < 2} {
        continue
      }
      set part_weight 0
      foreach item $part {
        incr part_weight [lindex $item 2]
      }
      if {$part_weight > $weight} {
        set weight $part_weight
        set heaviest $i
      }
    }
    if {$heaviest < 0} {
      break
    }
    set parts [lreplace $parts $heaviest $heaviest {*}[bisect [lindex $parts $heaviest]]]
  }
  return $parts
}

# Bisects registers until each cluster holds at most tap_registers and spans at most tap_span.
proc clusters {items} {
  set done {}
  set pending [list $items]
  while {[llength $pending] > 0} {
    set part [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set xs [lmap item $part {lindex $item 0}]
    set ys [lmap item $part {lindex $item 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set weight 0
    foreach item $part {
      incr weight [lindex $item 2]
    }
    if {[llength $part] > 1 && ($weight > $::tap_registers || $span > $::tap_span)} {
      lappend pending {*}[bisect $part]
    } else {
      lappend done $part
    }
  }
  return $done
}

# LEAVES
# Returns the leaves of one root, {x y weight input output_net sinks output}, with each register
# moved to a tap and every leaf input left on the root net, so that the tree builder sees them.
proc make_leaves {root name} {
  set block [ord::get_db_block]
  set root_net [sta::sta_to_db_net $root]
  set registers {}
  set macros [dict create]
  set leaves {}
  foreach pin [get_pins -of_objects $root -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [instance_centre [$iterm getInst]] x y
    set outputs [clock_outputs $pin]
    if {[llength $outputs] == 0 && [[[$iterm getInst] getMaster] isBlock]} {
      dict lappend macros [[$iterm getInst] getName] [list $x $y 1 $iterm $pin]
    } elseif {[llength $outputs] == 0} {
      lappend registers [list $x $y 1 $iterm $pin]
    } else {
      set sinks [sinks_behind $pin]
      lappend ::passing_cells [get_cells -of_objects $pin]
      set gx 0
      set gy 0
      foreach sink $sinks {
        lassign [instance_centre [[sta::sta_to_db_pin $sink] getInst]] sx sy
        incr gx $sx
        incr gy $sy
      }
      lassign [row_point [expr {$gx / [llength $sinks]}] [expr {$gy / [llength $sinks]}]] x y
      [$iterm getInst] setLocation $x $y
      lappend leaves [list $x $y [llength $sinks] $iterm [sta::sta_to_db_net [get_nets -of_objects $outputs]] \
        $sinks $outputs]
      lappend ::nested_nets {*}[nested_nets $outputs]
    }
  }
  # Each macro has a tap of its own, since its clock pins come earlier than registers on one tap.
  set index 0
  foreach part [concat [clusters $registers] [dict values $macros]] {
    set sx 0
    set sy 0
    foreach item $part {
      incr sx [lindex $item 0]
      incr sy [lindex $item 1]
    }
    set tap [add_buffer $::tap_master ${name}_tap_$index \
      [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]]
    set tap_net [[$tap findITerm Y] getNet]
    foreach item $part {
      set iterm [lindex $item 3]
      $iterm disconnect
      $iterm connect $tap_net
    }
    [$tap findITerm A] connect $root_net
    lassign [instance_centre $tap] x y
    set sinks {}
    set weight 0
    foreach item $part {
      lappend sinks {*}[lindex $item 4]
      incr weight [lindex $item 2]
    }
    lappend leaves [list $x $y $weight [$tap findITerm A] $tap_net $sinks [get_pins ${name}_tap_$index/Y]]
    lappend ::fixed_cells [$tap getName]
    incr index
  }
  return $leaves
}

# Latency of one leaf from its driver's output to its latest sink, at the slow corner
proc leaf_latency {leaf} {
  set start [get_property [lindex $leaf 6] arrival_max_rise]
  set latest $start
  foreach sink [lindex $leaf 5] {
    set latest [expr {max($latest, [get_property $sink arrival_max_rise])}]
  }
  return [expr {$latest - $start}]
}

# TRUNK
# Splits items in as many groups as count per group asks for, by bisection.
proc groups_of {items count} {
  return [partition $items [expr {int(ceil(double([llength $items]) / $count))}]]
}

# Builds a trunk from the lowest level up over leaves {x y weight input output_net sinks output
# height}. The items of a level, its leaves and the buffers of the level below, are grouped by
# place in groups of at most trunk_node_loads, and each group gets a buffer of the level. Once no
# leaf is left above and one group remains, its buffer is the top, beside the controller. Returns
# the height of the top.
proc build_trunk {name root_net leaves place} {
  set highest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 7}]]
  set nodes {}
  for {set height 0} {1} {incr height} {
    set items $nodes
    foreach leaf $leaves {
      if {[lindex $leaf 7] == $height} {
        lappend items [list {*}[lrange $leaf 0 1] 1 [lindex $leaf 3] leaf [[lindex $leaf 4] getName]]
      }
    }
    set top [expr {$height > $highest && [llength $items] <= $::trunk_node_loads}]
    set groups [expr {$top ? [list $items] : [groups_of $items $::trunk_node_loads]}]
    set nodes {}
    set index 0
    foreach group $groups {
      set xs [lmap item $group {lindex $item 0}]
      set ys [lmap item $group {lindex $item 1}]
      if {$top} {
        lassign $place x y
        set node_name ${name}_trunk
      } else {
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set node_name ${name}_trunk_${height}_$index
      }
      set inst [add_buffer $::trunk_master $node_name $x $y]
      set net [[$inst findITerm Y] getNet]
      lappend ::fixed_cells $node_name
      lappend ::fixed_nets [$net getName]
      dict set ::node_height $net $height
      dict set ::node_place $net [instance_centre $inst]
      foreach item $group {
        lassign $item ix iy weight input kind ref
        $input connect $net
        if {$kind eq "leaf"} {
          dict set ::leaf_node $ref $net
        } else {
          dict set ::node_parent $ref $net
          dict lappend ::node_children $net $ref
        }
      }
      lassign [instance_centre $inst] nx ny
      lappend nodes [list $nx $ny 1 [$inst findITerm A] node $net]
      incr index
    }
    if {$top} {
      [$inst findITerm A] connect $root_net
      dict set ::node_parent $net $root_net
      return $height
    }
  }
}

# Arrival of one leaf's latest sink at the slow corner
proc leaf_arrival {leaf} {
  set latest 0
  foreach sink [lindex $leaf 5] {
    set latest [expr {max($latest, [get_property $sink arrival_max_rise])}]
  }
  return $latest
}

# Moves a leaf's input to another trunk net.
proc move_leaf {leaf net} {
  set iterm [lindex $leaf 3]
  $iterm disconnect
  $iterm connect $net
  dict set ::leaf_node [[lindex $leaf 4] getName] $net
}

# Timed on the built trunk, a leaf later than the target by more than half the window moves one
# level up. One earlier by more than the window moves to the nearest child when it is about a
# trunk level early, and otherwise behind a small pad buffer of its own. The target is the latest
# leaf on the two highest levels, so insertion is set by the slowest leaf trees alone.
proc balance_trunk {name root_net port leaves top_height} {
  # Only the fast clock's own path through the controller is timed here.
  set driver [[$root_net getFirstOutput] getInst]
  set clock [lmap c [get_property [get_ports $port] clocks] {get_name $c}]
  set others {}
  foreach pin [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == input"] {
    if {[get_property $pin clocks] ne "" && [lsearch [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} {
      lappend others $pin
    }
  }
  if {$others ne ""} {
    set_disable_timing $others
  }
  for {set round 1} {$round <= $::trunk_rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [lmap leaf $leaves {leaf_arrival $leaf}]
    set target 0
    foreach leaf $leaves arrival $arrivals {
      if {[dict get $::node_height [dict get $::leaf_node [[lindex $leaf 4] getName]]] >= $top_height - 1} {
        set target [expr {max($target, $arrival)}]
      }
    }
    if {$target == 0} {
      set target [expr {[tcl::mathfunc::max {*}$arrivals] - $::trunk_stage}]
    }
    set up 0
    set down 0
    foreach leaf $leaves arrival $arrivals {
      set node [dict get $::leaf_node [[lindex $leaf 4] getName]]
      if {$arrival > $target + $::trunk_window / 2 && [dict get $::node_height $node] < $top_height - 1 && \
          [llength [[dict get $::node_parent $node] getITerms]] <= $::trunk_node_loads + 4} {
        move_leaf $leaf [dict get $::node_parent $node]
        incr up
      } elseif {$arrival < $target - $::trunk_window} {
        # Without a child within a tap's span, a buffer of its own is added below.
        lassign [lrange $leaf 0 1] x y
        set nearest ""
        if {[dict exists $::node_children $node]} {
          foreach child [dict get $::node_children $node] {
            lassign [dict get $::node_place $child] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$nearest eq "" || $distance < $best} {
              set nearest $child
              set best $distance
            }
          }
        }
        # A leaf less than a trunk level early gets a smaller pad, about half a level.
        set master $::trunk_master
        if {$arrival > $target - $::trunk_stage + $::trunk_window / 2} {
          set nearest ""
          set master $::pad_master
        }
        if {$nearest eq "" || $best > $::tap_span} {
          set pad [add_buffer $master ${name}_pad_$::pad_count $x $y]
          incr ::pad_count
          [$pad findITerm A] connect $node
          set nearest [[$pad findITerm Y] getNet]
          lappend ::fixed_cells [$pad getName]
          lappend ::fixed_nets [$nearest getName]
          dict set ::node_parent $nearest $node
          dict set ::node_height $nearest [expr {[dict get $::node_height $node] - 1}]
          dict set ::node_place $nearest [instance_centre $pad]
          dict lappend ::node_children $node $nearest
        }
        move_leaf $leaf $nearest
        incr down
      }
    }
    puts [format "Clock trunk %s round %d: leaves %.1f to %.1f ps, target %.1f ps, %d up, %d down" $name $round \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target $up $down]
    if {$up + $down == 0} {
      break
    }
  }
  if {$others ne ""} {
    unset_disable_timing $others
  }
}

# The post-tree hook balances the trunks once more after detailed placement, which moves the
# trunk buffers and pads from the places given here.
proc rebalance_trunks {} {
  unset_dont_touch [get_nets $::fixed_nets]
  unset_dont_touch [get_cells $::fixed_cells]
  set_disable_timing $::trunk_quiet
  foreach {port name root_net placed top_height} $::trunk_balance {
    balance_trunk $name $root_net $port $placed $top_height
  }
  unset_disable_timing $::trunk_quiet
  fix_trunks
}

# Trunk and pad nets take the trunk rule, and repair leaves every cell and net of the trunks as it is.
proc fix_trunks {} {
  set block [ord::get_db_block]
  foreach name $::fixed_nets {
    set net [$block findNet $name]
    if {[regexp {_(trunk|pad)_?} $name] && [$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr clock_trunk -net $name
    }
  }
  set_dont_touch [get_cells $::fixed_cells]
  set_dont_touch [get_nets $::fixed_nets]
}

# ROOTS AND LEAVES
set ::node_parent [dict create]
set ::node_height [dict create]
set ::node_place [dict create]
set ::node_children [dict create]
set ::leaf_node [dict create]
set ::pad_count 0
set ::fixed_cells {}
set ::fixed_nets {}
set ::passing_cells {}
set ::nested_nets {}
set tree_nets {}
set trunks {}
foreach port $::env(CLOCK_TRUNKS) {
  set name [string map {_clk _clock} $port]
  set root [clock_root $port]
  set root_net [sta::sta_to_db_net $root]
  set leaves [make_leaves $root $name]
  set weight 0
  set centre_x 0
  set centre_y 0
  foreach leaf $leaves {
    incr weight [lindex $leaf 2]
    incr centre_x [expr {[lindex $leaf 0] * [lindex $leaf 2]}]
    incr centre_y [expr {[lindex $leaf 1] * [lindex $leaf 2]}]
    lappend tree_nets [[lindex $leaf 4] getName]
  }
  lappend ::passing_cells [get_cells -of_objects [get_pins -of_objects $root -filter "direction == output"]]
  if {$port in $::env(CLOCK_TRUNK_CENTRED)} {
    centre_controller $root_net [expr {$centre_x / $weight}] [expr {$centre_y / $weight}]
    feed_controller $port $root_net
  } else {
    split_port $port
  }
  lappend trunks $port $name $root_net $leaves
}
# pclk keeps the builder's own tree, from its pin on the north edge through the test mux.
lappend tree_nets pclk [get_full_name [clock_root pclk]] {*}$::nested_nets

# LEAF TREES
# The tree builder runs here on the leaf nets alone, with every leaf on its root net, and the
# stage's own run keeps these trees.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals below are read at clock pins, and an arrival there is the latest of any path. The
# enables of the gates and the selects of the controllers' muxes are cut while the trunks are
# built, so that no data path through them counts.
set quiet {}
foreach pin [get_pins -of_objects $::passing_cells -filter "direction == input"] {
  if {[get_property $pin clocks] eq ""} {
    lappend quiet $pin
  }
}
set ::trunk_quiet $quiet
set_disable_timing $quiet

set ::trunk_balance {}

# TRUNKS
# Heights count trunk levels above the lowest. The slowest leaves hang two levels below the top,
# and each level less of latency takes a leaf one level lower.
foreach {port name root_net leaves} $trunks {
  set latencies [lmap leaf $leaves {leaf_latency $leaf}]
  set slowest [tcl::mathfunc::max {*}$latencies]
  set levels [expr {max(2, int(ceil(log(double([llength $leaves]) / $::trunk_node_loads) / log($::trunk_node_loads))) + 1)}]
  set placed {}
  set counts [lrepeat $levels 0]
  foreach leaf $leaves latency $latencies {
    set height [expr {max(0, $levels - 2 - int(round(($slowest - $latency) / $::trunk_stage)))}]
    lset counts $height [expr {[lindex $counts $height] + 1}]
    lappend placed [list {*}$leaf $height]
  }
  foreach leaf $placed {
    [lindex $leaf 3] disconnect
  }
  set top [build_trunk $name $root_net $placed [instance_centre [[$root_net getFirstOutput] getInst]]]
  puts [format "Clock trunk %s: root %s, %d leaves, leaf latency %.1f to %.1f ps, %d trunk levels, leaves a height %s" \
    $name [$root_net getName] [llength $leaves] [tcl::mathfunc::min {*}$latencies] $slowest [expr {$top + 1}] $counts]
  lappend ::trunk_balance $port $name $root_net $placed $top
}
foreach {port name root_net placed top_height} $::trunk_balance {
  balance_trunk $name $root_net $port $placed $top_height
}

unset_disable_timing $quiet

fix_trunks
puts "Clock trunk: [llength $::fixed_cells] trunk, tap and feed buffers, [llength $tree_nets] leaf trees"

set ::env(CTS_ARGS) [list -keep_tree]
