# SCAN CLOCK FEEDS
# The tree builder balances the three controllers' scan_clk inputs against each other. That
# delays scan_clk by about 90 ps on its 123 um way to the tx controller and pads the other two
# to match, so shift misses the insertion budget. Each controller input instead gets a buffer of
# its own beside the scan_clk pin, driving one wire straight to it, and the built feed is removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]

# The pin's own driver sees the three feed inputs, so they are kept light. The tx feed takes a
# BUFx12 (1.2 fF), which drove the long wire 1.8 ps sooner than a BUFx16f (2.3 fF) once the pin's
# share is counted. The obs and pclk trees have more than 80 ps in hand, so a BUFx4 serves them.
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set short_feed_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

set feed_buffers {}
set controller_inputs {}
set pending [list $scan_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend feed_buffers $inst
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } else {
      lappend controller_inputs $iterm
    }
  }
}
if {[llength $controller_inputs] != 3} {
  utl::error FLW 931 "scan_clk reaches [llength $controller_inputs] cells past its buffers, not the three controllers"
}

set port_box [$scan_port getBBox]
set port_x [$port_box xCenter]
set feed_y [expr {round(2.16 * $dbu)}]
set index 0
foreach iterm $controller_inputs {
  set name scan_clk_feed_$index
  set master $feed_master
  if {![string match *u_tx_occ* [[$iterm getInst] getName]]} {
    set master $short_feed_master
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$port_x + round(($index - 1) * 1.08 * $dbu)}] $feed_y
  $buffer setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block ${name}_out]
  $feed_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $feed_net
  [$buffer findITerm A] connect $scan_net
  [$buffer findITerm Y] connect $feed_net
  puts "Scan clock feed: $name drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  incr index
}
set feed_nets {}
foreach inst $feed_buffers {
  lappend feed_nets [[$inst findITerm Y] getNet]
}
foreach inst $feed_buffers {
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $feed_nets] {
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "Scan clock feed: [llength $feed_buffers] tree buffers removed"
global_connect

# The feed buffers are wired by hand, so repair keeps them as they are. Their nets take a name of
# their own, since a netlist cannot hold a wire and a cell of one name.
set_dont_touch [get_cells scan_clk_feed_*]
set_dont_touch [get_nets scan_clk_feed_*_out]

# PORT BUFFERS
# Every input port that switches must reach the logic through a buffer; the clock pins reach
# their trees. Repair before the tree removed the port buffers of apb_sel and apb_enable, so
# each input whose net still reaches a cell other than a buffer gets one again beside its pin,
# which then drives all its loads. Repair removed two of these again in the first routed run, so
# they are kept as they are.
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {tx_clk obs_clk pclk scan_clk}} {
    continue
  }
  set loads [$net getITerms]
  set bare 0
  foreach iterm $loads {
    if {![is_buffer [$iterm getInst]]} {
      set bare 1
    }
  }
  if {!$bare || [llength $loads] == 0} {
    continue
  }
  set name [string map {[ _ ] _} "port_buffer_[$bterm getName]"]
  set buffer [odb::dbInst_create $block $port_master $name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set_dont_touch [get_cells $name]
  puts "Port buffer: $name drives [llength $loads] loads"
}
global_connect

# TREE TRUNKS
# The first levels below each fast controller drive nets of up to 130 um across the L. The builder
# sizes them from its own estimate and once gave the tx tree's second level a BUFx8 where a BUFx16f
# had served, which cost 9 ps at every register. The top three levels take BUFx16f.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach controller {u_tx_occ u_obs_occ} {
  set output [[$block findInst u_clock_control.$controller.u_mux.u_cell] findITerm Y]
  set level [list [$output getNet]]
  for {set depth 1} {$depth <= 3} {incr depth} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![is_buffer $inst]} {
          continue
        }
        if {[[$inst getMaster] getName] ne [$trunk_master getName]} {
          puts "Tree trunk: [$inst getName] [[$inst getMaster] getName] to [$trunk_master getName]"
          $inst swapMaster $trunk_master
        }
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set level $next
  }
}

# CONSTRAINTS WITH THE TREE
# Port delays count from the mean clock arrival at the registers, which exists only once the tree
# is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
