source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set band_height [expr {round(10.8 * $dbu)}]

# SCAN FLOPS BY DOMAIN
array set flops {tx_clk {} obs_clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [domain_of_flop $inst]
  if {![info exists flops($domain)]} {
    utl::error FLW 920 "scan flop [$inst getName] is on no core clock"
  }
  lappend flops($domain) $inst
}
set tx_count [llength $flops(tx_clk)]
set obs_count [llength $flops(obs_clk)]
set pclk_count [llength $flops(pclk)]
if {$tx_count == 0 || $obs_count == 0} {
  utl::error FLW 921 "no scan flops on tx_clk or obs_clk"
}

# CHAIN LENGTHS
# All scan flops form one order, pclk first, then obs, then tx, and the chains are stretches of
# it whose lengths differ by one flop at most. A stretch that holds two clock trees crosses
# between them through a lockup latch. So the pclk flops head the chain that the obs flops
# begin, and the chain where the obs flops end runs on into the tx tree.
proc split_sizes {count parts} {
  set sizes {}
  for {set i 0} {$i < $parts} {incr i} {
    lappend sizes [expr {$count / $parts + ($i < $count % $parts ? 1 : 0)}]
  }
  return $sizes
}

set sizes [split_sizes [expr {$tx_count + $obs_count + $pclk_count}] $chain_count]
if {$pclk_count >= [lindex $sizes 0]} {
  utl::error FLW 922 "the pclk flops ($pclk_count) do not fit the head of one chain"
}
set tx_start [expr {$pclk_count + $obs_count}]
set position 0
foreach size $sizes {
  incr position $size
  if {$position >= $tx_start} {
    break
  }
}
set crossing_tx [expr {$position - $tx_start}]

# ORDER BY PLACE
# Flops are taken row band by row band, west to east and back.
proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 == 0 ? $x : -$x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

proc nearest {inst candidates} {
  set best_index 0
  set best_distance ""
  set index 0
  foreach candidate $candidates {
    set d [distance $inst $candidate]
    if {$best_distance eq "" || $d < $best_distance} {
      set best_distance $d
      set best_index $index
    }
    incr index
  }
  return [list $best_index $best_distance]
}

# The pclk and obs orders run either way, whichever makes the two crossings shortest. The
# crossing chain takes its tx flops from the one nearest the last obs flop onwards, and the tx
# order closes over the gap they leave.
set tx_order [serpentine $flops(tx_clk) $band_height]
set pclk_forward [serpentine $flops(pclk) $band_height]
set obs_forward [serpentine $flops(obs_clk) $band_height]
set best_cost ""
foreach pclk_order [list $pclk_forward [lreverse $pclk_forward]] {
  foreach obs_order [list $obs_forward [lreverse $obs_forward]] {
    set cost 0
    set tx_head 0
    if {$pclk_count > 0} {
      incr cost [distance [lindex $pclk_order end] [lindex $obs_order 0]]
    }
    if {$crossing_tx > 0} {
      lassign [nearest [lindex $obs_order end] $tx_order] tx_head tx_distance
      incr cost $tx_distance
    }
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best [list $pclk_order $obs_order $tx_head]
    }
  }
}
lassign $best pclk_order obs_order tx_head
set tx_head [expr {min($tx_head, $tx_count - $crossing_tx)}]
set tx_after [expr {$tx_head + $crossing_tx}]
set tx_order [concat [lrange $tx_order $tx_head [expr {$tx_after - 1}]] \
  [lrange $tx_order 0 [expr {$tx_head - 1}]] [lrange $tx_order $tx_after end]]

# CHAINS
# Chains are numbered from the tx end, so the pclk flops head the last one.
set order {}
foreach inst $pclk_order {
  lappend order [list pclk $inst]
}
foreach inst $obs_order {
  lappend order [list obs_clk $inst]
}
foreach inst $tx_order {
  lappend order [list tx_clk $inst]
}
set chains {}
set position 0
foreach size $sizes {
  set chains [linsert $chains 0 [lrange $order $position [expr {$position + $size - 1}]]]
  incr position $size
}

# STITCH HELPERS
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst neighbour} {
  set location [$neighbour getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

# A scan output comes tied low from synthesis: its tie cell, and a port buffer in front of it,
# go once nothing else reads them.
proc free_port_net {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  $driver disconnect
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 1} {
      free_port_net $input
    }
  }
}

# STITCH
# A lockup latch on the clock of the flop before a crossing is transparent while that clock is
# low and holds its output through the high phase, which covers the skew between the two trees
# in shift. It stands beside the flop after the crossing, so the long wire, if any, is the one
# into the latch.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set out_gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set scan_mode_net [port_net scan_mode]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-16s %7s %8s %9s  %s" chain trees length lockups wire_um "head / tail"]
set index 0
set lengths {}
set crossings {}
set lockup_count 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  set wire 0
  set trees {}
  set lockups 0
  set last ""
  foreach member $chain {
    lassign $member domain inst
    if {[lsearch -exact $trees $domain] < 0} {
      lappend trees $domain
    }
    if {$last ne "" && $domain ne $last_domain} {
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${index}_$lockups]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${index}_${lockups}_q]
      [$lockup findITerm Q] connect $previous
      place_beside $lockup $inst
      lappend crossings [format "%s from %s to %s, %.1f um from the last %s flop" [$lockup getName] \
        $last_domain $domain [expr {double([distance $last $inst]) / $dbu}] $last_domain]
      incr lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
    if {$last ne ""} {
      incr wire [distance $last $inst]
    }
    set last $inst
    set last_domain $domain
  }

  set out_net [port_net "scan_out\[$index\]"]
  free_port_net $out_net
  # Outside scan mode the pin reads low, as in the RTL, and not the last flop's data, which has
  # no reset and would leave the pin unknown after reset. A buffer stands between the gate and
  # the pin, like every other port's.
  set out_gate [odb::dbInst_create $block $out_gate_master scan_out_gate_$index]
  set gated_net [odb::dbNet_create $block scan_out_gate_${index}_y]
  [$out_gate findITerm A] connect $previous
  [$out_gate findITerm B] connect $scan_mode_net
  [$out_gate findITerm Y] connect $gated_net
  place_beside $out_gate $last
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $out_net
  place_beside $buffer $last

  set head_name [[lindex $chain 0 1] getName]
  set tail_name [$last getName]
  if {[string match *stage1* $tail_name]} {
    utl::error FLW 923 "chain $index ends on synchronizer stage $tail_name"
  }
  puts $report [format "%-6d %-16s %7d %8d %9.1f  %s / %s" $index [join $trees +] [llength $chain] \
    $lockups [expr {double($wire) / $dbu}] $head_name $tail_name]
  lappend lengths [llength $chain]
  incr lockup_count $lockups
  incr index
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $report [format "chains %d, scan flops %d (tx %d, obs %d, pclk %d), lockup latches %d, lengths %d to %d, spread %.1f%%" \
  [llength $chains] [expr {$tx_count + $obs_count + $pclk_count}] $tx_count $obs_count $pclk_count \
  $lockup_count $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
foreach crossing $crossings {
  puts $report $crossing
}
close $report
global_connect
puts "Scan stitch: [llength $chains] chains of $shortest to $longest flops, $lockup_count lockup latches"

# SPARE CELLS
# They come after the stitch, so that no spare flop joins a chain.
source [file join [file dirname [info script]] spares.tcl]
