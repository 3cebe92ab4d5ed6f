source $::env(SCRIPTS_DIR)/load.tcl
load_design base.odb base.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# READ PATH
# scripts/eco_read_path.py names the register, the inverter that drives its D, and the nets of
# the base netlist that give the VERSION select and the register number zero, both inverted.
set plan_file [open $::env(METAL_FIX_PLAN)]
set plan [read $plan_file]
close $plan_file
foreach key {register inverter data_inverted select_n register_zero_n} {
  if {![dict exists $plan $key]} {
    utl::error FLW 970 "the read-path plan has no $key"
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 971 "no net $name"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set inverter [$block findInst [dict get $plan inverter]]
set register [$block findInst [dict get $plan register]]
if {$inverter eq "NULL" || $register eq "NULL"} {
  utl::error FLW 972 "no inverter or register of the plan in the layout"
}
set data_inverted [find_net [dict get $plan data_inverted]]
set inverter_input [$inverter findITerm A]
if {[$inverter_input getNet] ne $data_inverted} {
  utl::error FLW 973 "[$inverter getName]/A is not on [$data_inverted getName]"
}
lassign [center $inverter] fix_x fix_y
puts "Metal fix: [$register getName] D from [$inverter getName], input [$data_inverted getName]"

# SPARE GATE
# One AO22 serves: (data_inverted & select_n) | (data_inverted & register_zero_n) is low for a
# read of VERSION, and the existing inverter then drives bit 8 high. The free AO22 nearest the
# inverter is taken, from whichever group holds it.
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\w+)_ao22_\d+$} [$inst getName] -> group]} {
    continue
  }
  if {[[$inst findITerm Y] getNet] ne "NULL"} {
    continue
  }
  set tied 1
  foreach pin {A1 A2 B1 B2} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match spare_${group}_tie_*_low [$net getName]]} {
      set tied 0
    }
  }
  if {!$tied} {
    continue
  }
  lassign [center $inst] x y
  lappend candidates [list [expr {abs($x - $fix_x) + abs($y - $fix_y)}] $inst $group]
}
if {[llength $candidates] == 0} {
  utl::error FLW 974 "no free AO22 spare"
}
lassign [lindex [lsort -integer -index 0 $candidates] 0] distance spare group
set tie [[$spare findITerm A1] getNet]
puts [format "Metal fix: spare %s of group %s, %.1f um from the inverter" [$spare getName] $group \
  [expr {double($distance) / $dbu}]]
lassign [center $spare] spare_x spare_y

# Of nets with the same function, the one whose driver lies nearest the spare.
proc nearest_net {names x y} {
  set best ""
  foreach name $names {
    set net [find_net $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center [$iterm getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 975 "no driven net among $names"
  }
  return $best
}
set select_n [nearest_net [dict get $plan select_n] $spare_x $spare_y]
set register_zero_n [nearest_net [dict get $plan register_zero_n] $spare_x $spare_y]
puts "Metal fix: select [$select_n getName], register zero [$register_zero_n getName]"

# WIRE BEFORE
proc net_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}
set lengths_before {}
foreach net [$block getNets] {
  dict set lengths_before [$net getName] [net_length $net]
}

# EDITS
# Spare cells and their tie nets are dont_touch, and the database refuses to connect or cut
# their pins while the mark is set, so it is lifted around each edit.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marks [list $inst [$inst isDoNotTouch]]
  foreach object [list $old $net] {
    if {$object ne "NULL"} {
      lappend marks $object [$object isDoNotTouch]
    }
  }
  foreach {object mark} $marks {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach {object mark} $marks {
    $object setDoNotTouch $mark
  }
}

global_route -start_incremental

set fixed [odb::dbNet_create $block metal_fix_version]
move_pin [$spare findITerm A1] $data_inverted
move_pin [$spare findITerm B1] $data_inverted
move_pin [$spare findITerm A2] $select_n
move_pin [$spare findITerm B2] $register_zero_n
move_pin [$spare findITerm Y] $fixed
move_pin $inverter_input $fixed
set changed [list $data_inverted $select_n $register_zero_n $tie $fixed]

# The select and register-zero nets only gain a pin, so their wires stay and the router adds a
# branch. The others lose or change pins and are routed anew.
foreach net [list $data_inverted $tie $fixed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# DETAILED ROUTE
# A diode or a repeater would be a new cell, so antennas may be cured with metal alone
# (METAL_FIX_ROUTE_OPTIONS from the make include).
detailed_route -output_drc $::env(REPORTS_DIR)/metal_fix_drc.rpt {*}$::env(METAL_FIX_ROUTE_OPTIONS) -verbose 1

# MARKERS
# The base keeps markers between notch-edge pins and the notch, which no wire mends and the
# sign-off checker does not count. The fix may leave those and no other: every marker after the
# route must be one that the base's last route left (METAL_FIX_BASE_MARKERS), by type, nets and box.
source [file join [file dirname [info script]] markers.tcl]
set before_markers [read_markers $::env(METAL_FIX_BASE_MARKERS)]
set after_markers [read_markers $::env(REPORTS_DIR)/metal_fix_drc.rpt]
set new_markers [new_markers $before_markers $after_markers]
set notch [expr {[llength $after_markers] - [llength $new_markers]}]
set others [llength $new_markers]
puts "Metal fix: $notch markers of the base, $others others"
if {$others > 0} {
  utl::error FLW 976 "the fix left $others new markers: [join $new_markers {; }]"
}

# REPORT
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  utl::error FLW 977 "the fix left $cells_after cells, $cells_before before"
}
set report [open $::env(REPORTS_DIR)/metal_fix.txt w]
puts $report "register [$register getName]"
puts $report "inverter [$inverter getName]"
puts $report "group $group"
puts $report "spare [$spare getName] [[$spare getMaster] getName]"
puts $report "select_n [$select_n getName]"
puts $report "register_zero_n [$register_zero_n getName]"
puts $report "cells $cells_before $cells_after"
puts $report "markers $notch of the base, $others others"
foreach net $changed {
  set name [$net getName]
  set before [expr {[dict exists $lengths_before $name] ? [dict get $lengths_before $name] : 0}]
  puts $report [format "net %s %d pins %.3f um before %.3f um after" $name [llength [$net getITerms]] \
    [expr {double($before) / $dbu}] [expr {double([net_length $net]) / $dbu}]]
}
set moved {}
set changed_names [lmap net $changed {$net getName}]
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $changed_names || ![dict exists $lengths_before $name]} {
    continue
  }
  if {[net_length $net] != [dict get $lengths_before $name]} {
    lappend moved $name
  }
}
puts $report "other nets changed length [llength $moved] [join $moved { }]"
close $report

# OUTPUTS
# The result stands in for the fill stage of the variant, whose final report and GDS merge
# then run as for the base.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
