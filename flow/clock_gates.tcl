# CLOCK GATES BEFORE THE TREE
# Synthesis maps every clock gate to ICGx1 in RVT. A gate is a level of the clock tree like any
# buffer, so it takes the tree's SLVT and twice the drive.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set gate_master [$db findMaster ICGx2_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "Clock gates: $swapped swapped to [$gate_master getName]"

# A gate whose registers spread over a wide area, such as a decimator ring's 448 flops over
# 120 um, hangs a deep tree of its own below the main one and sets the insertion delay. Such a
# gate is cloned, one copy at the centre of each group of at most gate_group_size registers cut
# by location, so the main tree reaches each group and the tree below each copy stays short.
set gate_group_size 96

proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc split_by_location {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_location $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_spread >= $y_spread ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [sink_location $sink] $axis] $sink]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]]
}

proc place_at_centre {inst sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [sink_location $sink] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set count [llength $sinks]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

set cloned 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set out_net [[$inst findITerm GCLK] getNet]
  if {$out_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $gate_group_size} {
    continue
  }
  set groups [split_by_location $sinks $gate_group_size]
  place_at_centre $inst [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$inst getName]_copy$index"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_gclk]
    $copy_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      $sink disconnect
      $sink connect $copy_net
    }
    place_at_centre $copy $group
    incr copies
  }
  incr cloned
}
global_connect
detailed_placement
puts "Clock gates: $cloned gates over $gate_group_size registers, $copies copies added"
