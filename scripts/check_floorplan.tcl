set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set spares_in_use [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : ""}]
if {$stage ni {placed final}} {
  puts "FAIL stage: CHECK_STAGE is $stage, not placed or final"
  exit 1
}

set target_utilization 0.53
set utilization_tolerance 0.03
set least_halo 1.0
set chain_count 16
set chain_spread 0.10
set lockup_reach 5.0
set top_signal_layer M7

set ::passed 0
set ::failed 0

proc note {name detail} {
  puts "NOTE $name: $detail"
}

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side [$die xMax]
set half [expr {$side / 2}]
set um [expr {double($dbu)}]

proc area_um2 {box} {
  global um
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $um / $um}]
}

# Fill and decap cells come with the route, so a final layout is counted without them.
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_fill $inst]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $um / $um}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die is the square box without its upper-right quarter.
set rows [$block getRows]
set core_margin [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
set def_text [read [open $def_file]]
regexp {DIEAREA([^;]*);} $def_text -> die_points
set corners [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $die_points]
set corners [lmap corner $corners {string trim $corner "() "}]
set corners [lmap corner $corners {list {*}$corner}]
set expected_corners [list [list 0 0] [list $side 0] [list $side $half] [list $half $half] \
  [list $half $side] [list 0 $side]]
set outline_ok [expr {[llength $corners] == 6}]
foreach corner $expected_corners {
  if {[lsearch -exact $corners $corner] < 0} {
    set outline_ok 0
  }
}
check outline $outline_ok "die corners $corners"

set in_notch {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box xMax] > $half && [$box yMax] > $half} {
    lappend in_notch [$inst getName]
  }
}
check "nothing in the notch" [expr {[llength $in_notch] == 0}] \
  "[llength $in_notch] instances [lrange $in_notch 0 5]"

# UTILIZATION
# Over the core's L: the die's L less a band of the core margin along its edges.
set m [expr {$core_margin / $um}]
set s [expr {$side / $um}]
set core_l_area [expr {0.75 * $s * $s - 4.0 * $s * $m + 4.0 * $m * $m}]
set utilization [expr {($cell_area + $macro_area) / $core_l_area}]
set utilization_text [format "%.3f of the core L (%.0f um2), target %.2f +- %.2f" $utilization \
  $core_l_area $target_utilization $utilization_tolerance]
# The target holds at placement. A final layout also holds the clock tree and the repair
# buffers, so its figure is printed and not judged.
if {$stage eq "placed"} {
  check utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    $utilization_text
} else {
  note utilization "$utilization_text, judged on the placed design only"
}

# MACRO KEEP-OUTS
# Each macro has a halo, and no row comes within it.
foreach inst $macros {
  set halo [$inst getHalo]
  set box [$inst getBBox]
  if {$halo eq "NULL"} {
    check "halo [$inst getName]" 0 "no halo"
    continue
  }
  set widths [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  set narrowest [expr {[tcl::mathfunc::min {*}$widths] / $um}]
  set keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  set intruders 0
  foreach row $rows {
    set r [$row getBBox]
    if {[$r xMin] < [lindex $keep_out 2] && [$r xMax] > [lindex $keep_out 0]
        && [$r yMin] < [lindex $keep_out 3] && [$r yMax] > [lindex $keep_out 1]} {
      incr intruders
    }
  }
  check "halo [$inst getName]" [expr {$narrowest >= $least_halo && $intruders == 0}] \
    [format "halo %.2f um, %d rows inside" $narrowest $intruders]
}

# MACRO ORIENTATION
# All pins of these macros lie on their west edge in R0. Facing pairs are MY then R0 from west
# to east, with nothing between them but the pin channel; the carrier delay is MY on the west edge.
proc of_master {insts name} {
  set found {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc facing_pairs {label insts} {
  for {set i 0} {$i + 1 < [llength $insts]} {incr i 2} {
    set west [lindex $insts $i]
    set east [lindex $insts [expr {$i + 1}]]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set ok [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"
      && [$west_box xMax] < [$east_box xMin] && [$west_box yMin] == [$east_box yMin]}]
    check "orientation $label pair [expr {$i / 2}]" $ok \
      "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
  }
  if {[llength $insts] % 2 == 1} {
    set last [lindex $insts end]
    check "orientation $label single" [expr {[$last getOrient] eq "MY"}] "[$last getName] [$last getOrient]"
  }
}

set history [of_master $macros fakeram_256x128]
facing_pairs "basis history" $history
set lower_left 0
foreach inst $history {
  set box [$inst getBBox]
  if {[$box xMax] <= $half && [$box yMin] < 4 * $dbu} {
    incr lower_left
  }
}
check "basis history on the south edge of the lower-left quarter" \
  [expr {$lower_left == min([llength $history], 4)}] "$lower_left of [llength $history]"

set carrier {}
set errors {}
foreach inst [of_master $macros fakeregfile_128x64] {
  if {[string match *carrier_delay* [$inst getName]]} {
    lappend carrier $inst
  } else {
    lappend errors $inst
  }
}
set p_matrices [of_master $macros fakeregfile_64x64]
facing_pairs "error buffer" $errors
facing_pairs "P matrix" $p_matrices
check "carrier delay count" [expr {[llength $carrier] == 1}] "[llength $carrier] found"
foreach inst $carrier {
  set box [$inst getBBox]
  check "orientation carrier delay" \
    [expr {[$inst getOrient] eq "MY" && [$box xMin] <= 2 * $dbu && [$box yMin] >= $half}] \
    "[$inst getName] [$inst getOrient] at ([expr {[$box xMin] / $um}], [expr {[$box yMin] / $um}])"
}
foreach inst [concat $errors $p_matrices] {
  set box [$inst getBBox]
  check "lower-right quarter [$inst getName]" [expr {[$box xMin] >= $half && [$box yMax] <= $half}] \
    "at ([expr {[$box xMin] / $um}], [expr {[$box yMin] / $um}])"
}

# PIN SIDES
# Each port's edge: west, north, south, or the notch edges (vertical at x = half, horizontal at y = half).
proc pin_place {bterm} {
  set box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$layer getName]]
}

proc edge_of {place} {
  global side half
  lassign $place x y x0 y0 x1 y1
  if {$x0 == 0} { return west }
  if {$y0 == 0} { return south }
  if {$y1 == $side && $x < $half} { return north }
  if {$x1 == $side && $y < $half} { return east }
  if {$x1 == $half && $y > $half} { return notch_vertical }
  if {$y1 == $half && $x > $half} { return notch_horizontal }
  return inside
}

proc port_rule {name} {
  global half
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  set near [expr {20 * $um}]
  if {[regexp {^dac_data\[(\d+)\]$} $name -> bit]} {
    if {$bit < 16} {
      return [list notch_vertical "\$y - $half <= $near"]
    }
    return [list notch_horizontal "\$x - $half <= $near"]
  }
  switch -glob $name {
    tx_clk - tx_rst_n { return [list notch_horizontal "\$x - $half <= 3 * $um"] }
    car_* { return [list west "\$y > $half"] }
    apb_* - pclk - presetn { return [list north "1"] }
    obs_* { return [list south "\$x > $half"] }
    scan_clk { return [list south "abs(\$x - $half) <= $um"] }
    scan_* { return [list south "abs(\$x - $half) <= 25 * $um"] }
  }
  return [list unknown "0"]
}

set misplaced {}
set above {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set place [pin_place $bterm]
  lassign $place x y
  set layer [lindex $place 6]
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
    lappend above "$name on $layer"
  }
  lassign [port_rule $name] edge condition
  if {[edge_of $place] ne $edge || ![expr $condition]} {
    lappend misplaced "$name on [edge_of $place] at ([expr {$x / $um}], [expr {$y / $um}]), wants $edge"
  }
}
check "pin sides" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] ports off their edge [lrange $misplaced 0 5]"

# ROUTING LAYERS
set config_text [read [open $config_file]]
set configured [regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config_text -> max_layer]
check "routing layer setting" [expr {$configured && $max_layer eq $top_signal_layer}] \
  "MAX_ROUTING_LAYER [expr {$configured ? $max_layer : {not set}}] in $config_file"
# A wire has no list of shapes in the database, so it is read with a decoder, path by path
# and via by via.
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired_nets
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$opcode <= $odb::dbWireDecoder_VWIRE || $opcode == $odb::dbWireDecoder_RECT} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend above "[$net getName] wired on [$layer getName]"
      break
    }
  }
}
if {$stage eq "final" && $wired_nets == 0} {
  lappend above "no signal net is wired in a final layout"
}
check "signals up to $top_signal_layer" [expr {[llength $above] == 0}] \
  "[llength $above] pins or nets above it[expr {$wired_nets > 0 ? " in $wired_nets wired nets" : ""}] [lrange $above 0 5]"

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI pins to the gate and buffer that drive scan_out[i]. A
# chain may pass from one clock tree to another only through a lockup latch named
# scan_lockup_*, on the tree before the crossing and beside the flop after it. A flop's clock
# tree is named by the net at its root: the clock pin is followed back through buffers,
# inverters and clock gates.
proc clock_tree_root {iterm} {
  set net [$iterm getNet]
  set key [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {[info exists ::clock_roots($key)]} {
    return $::clock_roots($key)
  }
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set driver [$output getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set ::clock_roots($key) $net
  return $net
}

proc tree_name {net} {
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

proc distance_um {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {(abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])) / $::um}]
}

# The next chain element reads the net at its SI pin, or at the D pin of a lockup latch, also
# behind buffers and inverters that repair put in. The repair after the clock tree leaves runs of
# six of them on some chains of the final layout, so the search goes 16 cells deep.
set ::chain_depth 16

# A scan output is held low outside scan mode by an AND gate whose other input is scan_mode,
# straight from its pin or through buffers and pairs of inverters.
proc scan_mode_gate {inst} {
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm B] getNet]
  set inverted 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_mode"} {
        return [expr {!$inverted}]
      }
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return 0
    }
    set master [[[$output getInst] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [[[$output getInst] findITerm A] getNet]
  }
  return 0
}

proc next_in_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < $::chain_depth} {incr depth} {
    set next_nets {}
    foreach candidate $nets {
      foreach iterm [$candidate getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* [$master getName]]} {
          return $iterm
        }
        if {$pin eq "D" && [string match DLL* [$master getName]]} {
          return $iterm
        }
        if {$pin eq "A" && ([regexp {^(BUF|INV|CKINV|HB)} [$master getName]] || [scan_mode_gate [$iterm getInst]])} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_nets $output
          }
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

proc drives_port {net port_net} {
  set nets [list $net]
  for {set depth 0} {$depth < $::chain_depth} {incr depth} {
    set next_nets {}
    foreach candidate $nets {
      if {$candidate eq $port_net} {
        return 1
      }
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && ([regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [scan_mode_gate $inst])} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_nets $output
          }
        }
      }
    }
    set nets $next_nets
  }
  return 0
}

set lengths {}
set chain_faults {}
set ::spares_in_chains {}
set crossing_faults {}
set crossings 0
set crossing_chains 0
set farthest_lockup 0.0
for {set i 0} {$i < $chain_count} {incr i} {
  set in_term [$block findBTerm "scan_in\[$i\]"]
  set out_term [$block findBTerm "scan_out\[$i\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    lappend chain_faults "chain $i has no scan ports"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set tree ""
  set latch ""
  set chain_crossings 0
  set last ""
  while {1} {
    set iterm [next_in_chain $net]
    if {$iterm eq ""} {
      break
    }
    set inst [$iterm getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      if {![string match scan_lockup_* [$inst getName]]} {
        lappend crossing_faults "chain $i has latch [$inst getName] outside the scan_lockup_* names"
      }
      if {$latch ne ""} {
        lappend crossing_faults "chain $i has two latches in a row at [$inst getName]"
      }
      set latch $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }

    incr length
    set flop_tree [clock_tree_root [$inst findITerm CLK]]
    if {$tree ne "" && $flop_tree ne $tree} {
      incr chain_crossings
      if {$latch eq ""} {
        lappend crossing_faults "chain $i passes from [tree_name $tree] to [tree_name $flop_tree] at [$inst getName] without a lockup latch"
      } elseif {[clock_tree_root [$latch findITerm CLK]] ne $tree} {
        lappend crossing_faults "chain $i has [$latch getName] on [tree_name [clock_tree_root [$latch findITerm CLK]]], not on [tree_name $tree]"
      } else {
        set reach [distance_um $latch $inst]
        set farthest_lockup [expr {max($farthest_lockup, $reach)}]
        if {$reach > $lockup_reach} {
          lappend crossing_faults [format "chain %d has %s %.1f um from the flop after it" $i \
            [$latch getName] $reach]
        }
      }
    } elseif {$latch ne ""} {
      lappend crossing_faults "chain $i has [$latch getName] where it stays in one clock tree"
    }
    set latch ""
    set tree $flop_tree
    set last $inst
    if {[string match spare_* [$inst getName]]} {
      lappend ::spares_in_chains [$inst getName]
    }
    set net [[$inst findITerm QN] getNet]
    if {$length > 100000} {
      break
    }
  }
  if {![drives_port $net [$out_term getNet]]} {
    lappend chain_faults "chain $i does not reach scan_out\[$i\]"
  }
  if {$latch ne ""} {
    lappend crossing_faults "chain $i ends on [$latch getName]"
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    lappend chain_faults "chain $i ends on synchronizer stage [$last getName]"
  }
  incr crossings $chain_crossings
  if {$chain_crossings > 0} {
    incr crossing_chains
  }
  lappend lengths $length
}
check "scan chain count" [expr {[llength $lengths] == $chain_count && [llength $chain_faults] == 0}] \
  "[llength $lengths] chains traced [lrange $chain_faults 0 5]"
check "scan chain crossings" [expr {[llength $lengths] == $chain_count && [llength $crossing_faults] == 0}] \
  [format "%d crossings in %d chains, lockup latches up to %.1f um from the next flop, limit %.1f, %d faults %s" \
    $crossings $crossing_chains $farthest_lockup $lockup_reach [llength $crossing_faults] [lrange $crossing_faults 0 5]]
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {double($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
  check "scan chain balance" [expr {$spread <= $chain_spread}] \
    [format "lengths %s, spread %.1f%% of the longest, limit %.0f%%" $lengths [expr {100 * $spread}] \
      [expr {100 * $chain_spread}]]
} else {
  check "scan chain balance" 0 "no chain has a flop"
}

# SPARE CELLS
# The spare groups hold about 1% of the standard cells. A group stands beside the APB registers,
# each configuration block, the sequencer and each band control, and the grid groups cover both
# arms of the L. Every spare is fixed, keeps its kit size, has its inputs on a tie of its own
# group and its output open, so none is in a scan chain, on a clock or buffered. A spare that a
# metal fix has taken is named in CHECK_SPARES_USED and must be connected instead: every input on
# a driven signal net that no spare tie drives, and its output driving a load.
set spare_share [list 0.0075 0.0125]
set spare_reach 15.0
set spare_kit {inv INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R dff DFFHQNx1_ASAP7_75t_R dffr DFFASRHQNx1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}
set spare_logic {apb {^u_apb_regs\.} configtx {^u_config_tx\.} configobs {^u_config_obs\.}
  sequencer {^u_rls_engine\.u_sequencer\.}}
foreach inst [$block getInsts] {
  if {[regexp {^u_rls_engine\.gen_band\\?\[(\d+)\\?\]\.u_band_control\.} [$inst getName] -> band]} {
    dict set spare_logic band$band [format {^u_rls_engine\.gen_band\\?\[%d\\?\]\.u_band_control\.} $band]
  }
}

set standard_cells 0
set spares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[is_fill $inst]} {
    continue
  }
  incr standard_cells
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}

proc spare_tie_driver {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [regexp {^spare_[a-z0-9]+_(tie|high)_\d+$} [[$driver getInst] getName]]}]
}

proc used_spare_faults {inst} {
  set name [$inst getName]
  set faults {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL"} {
      lappend faults "$name/$pin is open"
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
        lappend faults "$name/$pin drives nothing on [$net getName]"
      }
    } elseif {[spare_tie_driver $net] || [string match spare_*_tie_*_low [$net getName]]} {
      lappend faults "$name/$pin is on the tie [$net getName]"
    } elseif {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
      lappend faults "$name/$pin is on the undriven [$net getName]"
    }
  }
  return $faults
}

set spare_faults {}
set used_faults {}
set used_found {}
set spare_groups [dict create]
foreach inst $spares {
  set name [$inst getName]
  if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_\d+$} $name -> group kind]
      || ![dict exists $spare_kit $kind]} {
    lappend spare_faults "$name is no kit cell"
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $spare_kit $kind]} {
    lappend spare_faults "$name is [[$inst getMaster] getName]"
  }
  if {![$inst isFixed]} {
    lappend spare_faults "$name is [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  dict lappend spare_groups $group [list $kind [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$name in $spares_in_use} {
    lappend used_found $name
    lappend used_faults {*}[used_spare_faults $inst]
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getIoType] eq "OUTPUT" && $kind ni {tie high}} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend spare_faults "$name/$pin drives [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      lappend spare_faults "$name/$pin is open"
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {![string match spare_${group}_* $other_name]} {
        lappend spare_faults "$name/$pin shares [$net getName] with $other_name"
        break
      }
    }
    # The asynchronous set and clear are held inactive by the group's tie-high, all else low.
    set tie_kind [expr {$pin in {SETN RESETN} || $kind eq "high" ? "high" : "tie"}]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match spare_${group}_${tie_kind}_* [[$driver getInst] getName]]} {
      lappend spare_faults "$name/$pin is not on a $tie_kind cell of its group"
    }
  }
}
foreach name $::spares_in_chains {
  lappend spare_faults "$name is in a scan chain"
}

set share [expr {double([llength $spares]) / max($standard_cells, 1)}]
check "spare cell count" [expr {$share >= [lindex $spare_share 0] && $share <= [lindex $spare_share 1]}] \
  [format "%d spare cells in %d groups, %.2f%% of %d standard cells, limits %.2f%% to %.2f%%" \
    [llength $spares] [dict size $spare_groups] [expr {100 * $share}] $standard_cells \
    [expr {100 * [lindex $spare_share 0]}] [expr {100 * [lindex $spare_share 1]}]]

set group_faults {}
set upper_arm 0
set east_arm 0
dict for {group members} $spare_groups {
  set kinds [lsort -unique [lmap member $members {lindex $member 0}]]
  if {[llength $kinds] != [dict size $spare_kit]} {
    lappend group_faults "$group has only $kinds"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  dict set group_centres $group [list $x $y]
  if {$x < $half && $y >= $half} {
    incr upper_arm
  }
  if {$x >= $half && $y < $half} {
    incr east_arm
  }
}
set nearest 0.0
dict for {group pattern} $spare_logic {
  if {![dict exists $spare_groups $group]} {
    lappend group_faults "no group $group"
    continue
  }
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    lappend group_faults "no cell of $group's logic"
    continue
  }
  lassign [dict get $group_centres $group] x y
  set distance [expr {(abs($x - [tcl::mathop::+ {*}$xs] / [llength $xs])
    + abs($y - [tcl::mathop::+ {*}$ys] / [llength $ys])) / $um}]
  set nearest [expr {max($nearest, $distance)}]
  if {$distance > $spare_reach} {
    lappend group_faults [format "%s %.1f um from its logic" $group $distance]
  }
}
check "spare groups" [expr {[dict size $spare_groups] > 0 && $upper_arm > 0 && $east_arm > 0
    && [llength $group_faults] == 0}] \
  [format "%d groups, %d on the upper arm, %d on the east arm, named groups up to %.1f um from their logic, limit %.1f, %d faults %s" \
    [dict size $spare_groups] $upper_arm $east_arm $nearest $spare_reach [llength $group_faults] \
    [lrange $group_faults 0 5]]
check "spare cells apart" [expr {[llength $spares] > 0 && [llength $spare_faults] == 0}] \
  "[expr {[llength $spares] - [llength $used_found]}] fixed at kit size, inputs on their group's ties, outputs open, none in a chain, [llength $spare_faults] faults [lrange $spare_faults 0 5]"
if {[llength $spares_in_use] > 0} {
  foreach name $spares_in_use {
    if {$name ni $used_found} {
      lappend used_faults "$name is no spare of the layout"
    }
  }
  check "spare cells in use" [expr {[llength $used_faults] == 0}] \
    "[llength $used_found] of [llength $spares_in_use] listed found, inputs on driven signal nets off the ties, outputs driving loads, [llength $used_faults] faults [lrange $used_faults 0 5]"
}

# CLOCK GATE TEST ENABLE
# Every clock gate outside u_clock_control takes scan_en at SE, also behind the buffers and
# inverter pairs of its tree, so that its registers shift. The controllers' own gates keep SE
# tied low.
proc enable_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set driver [$output getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^(TIELO|TIEHI)} $master -> tie]} {
      return [list [expr {($tie eq "TIEHI") != $inverted ? "high" : "low"}] $net]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne "NULL" && $net eq $::scan_enable} {
    return [list [expr {$inverted ? "inverted scan_en" : "scan_en"}] $net]
  }
  return [list other [expr {$net eq "NULL" ? "no net" : [$net getName]}]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set gates_on_scan_enable 0
set controller_gates 0
set gate_faults {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [enable_source [[$inst findITerm SE] getNet]] source net
  if {[string match u_clock_control.* [$inst getName]]} {
    incr controller_gates
    if {$source ne "low"} {
      lappend gate_faults "[$inst getName] SE from $source, not tied low"
    }
  } elseif {$source eq "scan_en"} {
    incr gates_on_scan_enable
  } else {
    lappend gate_faults "[$inst getName] SE from $source [expr {$source eq {other} ? $net : {}}]"
  }
}
check "clock gate test enable" [expr {$gates_on_scan_enable > 0 && $controller_gates > 0 && [llength $gate_faults] == 0}] \
  "$gates_on_scan_enable gates on scan_en, $controller_gates controller gates tied low, [llength $gate_faults] faults [lrange $gate_faults 0 5]"

puts "$::passed passed, $::failed failed"
if {$::failed > 0} {
  exit 1
}
