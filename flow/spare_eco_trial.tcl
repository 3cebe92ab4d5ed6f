source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# NET TO FIX
# The functional output of one tx read-data holding register, which feeds the APB read-data mux.
set register_pattern {^u_apb_regs\.u_tx_target\.held_data\\?\[5\\?\]}
set register ""
foreach inst [$block getInsts] {
  if {[regexp $register_pattern [$inst getName]]} {
    set register $inst
  }
}
if {$register eq ""} {
  utl::error FLW 960 "no register matches $register_pattern"
}
set driver ""
foreach iterm [$register getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set driver $iterm
  }
}
if {$driver eq ""} {
  utl::error FLW 961 "register [$register getName] drives no net"
}
set register_net [$driver getNet]

# The scan input that shares the net stays on the register, so the chain keeps its wire and only
# the functional load moves behind the spares.
set loads {}
foreach iterm [$register_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    lappend loads $iterm
  }
}
if {[llength $loads] == 0} {
  utl::error FLW 962 "net [$register_net getName] has no functional load"
}
set load_box [[[lindex $loads 0] getInst] getBBox]
set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
puts "Spare ECO: register [$register getName] net [$register_net getName], [llength $loads] functional loads"

# SPARE GROUP
# The group whose inverters lie nearest the mean place of the APB interface's cells.
set apb_x 0.0
set apb_y 0.0
set apb_count 0
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match u_apb_regs.* $name]} {
    set apb_x [expr {$apb_x + $x}]
    set apb_y [expr {$apb_y + $y}]
    incr apb_count
  } elseif {[regexp {^spare_(\w+)_inv_\d+$} $name -> group]} {
    dict lappend groups $group [list $inst $x $y]
  }
}
if {$apb_count == 0 || [dict size $groups] == 0} {
  utl::error FLW 963 "found $apb_count APB cells and [dict size $groups] spare groups"
}
set apb_x [expr {$apb_x / $apb_count}]
set apb_y [expr {$apb_y / $apb_count}]
set nearest ""
dict for {group members} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members])}]
  set distance [expr {hypot($x - $apb_x, $y - $apb_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $group
    set nearest_distance $distance
  }
}
puts [format "Spare ECO: group %s, %.1f um from the APB cells" $nearest [expr {$nearest_distance / $dbu}]]

# A group can be named instead, to measure the same fix with spares farther away.
if {[info exists ::env(SPARE_ECO_GROUP)] && $::env(SPARE_ECO_GROUP) ne ""} {
  set nearest $::env(SPARE_ECO_GROUP)
  if {![dict exists $groups $nearest]} {
    utl::error FLW 967 "no spare group $nearest"
  }
  puts "Spare ECO: group $nearest as named"
}

# SPARE INVERTERS
# Two inverters of the group that are still tied off with an open output, nearest the load.
set free {}
foreach member [dict get $groups $nearest] {
  lassign $member inst x y
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set tie [$input getNet]
  if {$tie eq "NULL" || ![string match spare_${nearest}_tie_*_low [$tie getName]] || [$output getNet] ne "NULL"} {
    continue
  }
  lappend free [list [expr {abs($x - $load_x) + abs($y - $load_y)}] $inst]
}
if {[llength $free] < 2} {
  utl::error FLW 964 "group $nearest has [llength $free] free inverters"
}
set spares [lmap entry [lrange [lsort -integer -index 0 $free] 0 1] {lindex $entry 1}]
puts "Spare ECO: inverters [join [lmap inst $spares {$inst getName}] { and }]"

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
# Spare cells and tie nets are dont_touch, and the database refuses to connect or cut their pins
# while the mark is set, so it is lifted around each edit and set again.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marks [list $inst [$inst isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend marks $old [$old isDoNotTouch]
  }
  if {$net ne "NULL"} {
    lappend marks $net [$net isDoNotTouch]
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

lassign $spares first second
set changed [list $register_net {*}[lmap inst $spares {[$inst findITerm A] getNet}]]
set middle [odb::dbNet_create $block spare_eco_inverted]
set output [odb::dbNet_create $block spare_eco_restored]
lappend changed $middle $output
set changed [lsort -unique $changed]

move_pin [$first findITerm A] $register_net
move_pin [$first findITerm Y] $middle
move_pin [$second findITerm A] $middle
move_pin [$second findITerm Y] $output
foreach load $loads {
  move_pin $load $output
}

foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# DETAILED ROUTE
# Antennas must be cured with metal alone, since a diode or a repeater would be a new cell. The
# make include passes the router's own option for that in SPARE_ECO_ROUTE_OPTIONS.
detailed_route -output_drc $::env(REPORTS_DIR)/spare_eco_drc.rpt {*}$::env(SPARE_ECO_ROUTE_OPTIONS) -verbose 1

# MARKERS
# Markers between a notch-edge pin and the notch stay, as after the route ECO of the flow: no wire
# mends them and the sign-off checker finds none there. Any other marker fails the trial.
set notch 0
set others {}
set sources ""
set drc [open $::env(REPORTS_DIR)/spare_eco_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    continue
  }
  if {![regexp {bbox = } $line]} {
    continue
  }
  if {[string match *obstruction:* $sources]} {
    incr notch
  } else {
    lappend others $sources
  }
}
close $drc
puts "Spare ECO: $notch markers at the notch, [llength $others] others"
if {[llength $others] > 0} {
  utl::error FLW 966 "the ECO route left [llength $others] markers: [join $others {; }]"
}

# RESULT
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  utl::error FLW 965 "the ECO left $cells_after cells, $cells_before before"
}
set report [open $::env(REPORTS_DIR)/spare_eco.txt w]
puts $report "register [$register getName]"
puts $report "group $nearest"
puts $report "spares [join [lmap inst $spares {$inst getName}] { }]"
foreach load $loads {
  puts $report "load [[$load getInst] getName]/[[$load getMTerm] getName]"
}
puts $report "cells $cells_before $cells_after"
puts $report "markers $notch at the notch, [llength $others] others"
set added 0
foreach net $changed {
  set name [$net getName]
  set before [expr {[dict exists $lengths_before $name] ? [dict get $lengths_before $name] : 0}]
  set after [net_length $net]
  set added [expr {$added + $after - $before}]
  puts $report [format "net %s %d pins %.3f um before %.3f um after" $name [llength [$net getITerms]] \
    [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
}
puts $report [format "wire added %.3f um" [expr {double($added) / $dbu}]]

# Other nets whose wires the router moved to make way.
set moved {}
set moved_length 0
set changed_names [lmap net $changed {$net getName}]
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $changed_names || ![dict exists $lengths_before $name]} {
    continue
  }
  set difference [expr {[net_length $net] - [dict get $lengths_before $name]}]
  if {$difference != 0} {
    lappend moved $name
    incr moved_length $difference
  }
}
puts $report [format "other nets rerouted %d, wire %.3f um, %s" [llength $moved] \
  [expr {double($moved_length) / $dbu}] [join $moved { }]]
foreach net $changed {
  puts $report "antenna [$net getName] [check_antennas -net [$net getName]]"
}
close $report

# OUTPUTS
# As in the final report: the database keeps the routing obstructions, the DEF goes without.
orfs_write_db $::env(RESULTS_DIR)/spare_eco.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/spare_eco.def
write_verilog $::env(RESULTS_DIR)/spare_eco.v -remove_cells [find_physical_only_masters]
