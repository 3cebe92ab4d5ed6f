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

# CHAIN COUNTS
# Every chain stays in one clock tree. The pclk flops head one obs chain, so the tx share of
# the 16 chains is chosen for the least spread of lengths.
proc split_sizes {count parts} {
  set sizes {}
  for {set i 0} {$i < $parts} {incr i} {
    lappend sizes [expr {$count / $parts + ($i < $count % $parts ? 1 : 0)}]
  }
  return $sizes
}

set best_spread 2.0
for {set tx_chains 1} {$tx_chains < $chain_count} {incr tx_chains} {
  set obs_chains [expr {$chain_count - $tx_chains}]
  set obs_sizes [split_sizes [expr {$obs_count + $pclk_count}] $obs_chains]
  if {[lindex $obs_sizes 0] <= $pclk_count} {
    continue
  }
  set sizes [concat [split_sizes $tx_count $tx_chains] $obs_sizes]
  set longest [tcl::mathfunc::max {*}$sizes]
  set spread [expr {double($longest - [tcl::mathfunc::min {*}$sizes]) / $longest}]
  if {$spread < $best_spread} {
    set best_spread $spread
    set best_tx_chains $tx_chains
  }
}
if {![info exists best_tx_chains]} {
  utl::error FLW 922 "the pclk flops ($pclk_count) do not fit the head of one obs chain"
}
set tx_sizes [split_sizes $tx_count $best_tx_chains]
set obs_sizes [split_sizes [expr {$obs_count + $pclk_count}] [expr {$chain_count - $best_tx_chains}]]

# ORDER BY PLACE
# Flops are taken row band by row band, west to east and back, and each chain is one stretch of
# that path.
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

set chains {}
set position 0
set tx_order [serpentine $flops(tx_clk) $band_height]
foreach size $tx_sizes {
  lappend chains [list tx_clk [lrange $tx_order $position [expr {$position + $size - 1}]]]
  incr position $size
}
set obs_order [concat [serpentine $flops(pclk) $band_height] [serpentine $flops(obs_clk) $band_height]]
set position 0
foreach size $obs_sizes {
  set domain [expr {$position == 0 && $pclk_count > 0 ? "pclk+obs_clk" : "obs_clk"}]
  lappend chains [list $domain [lrange $obs_order $position [expr {$position + $size - 1}]]]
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
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-13s %7s %9s  %s" chain domain length wire_um "head / tail"]
set index 0
foreach chain $chains {
  lassign $chain domain members
  set previous [port_net "scan_in\[$index\]"]
  set wire 0
  set last_box ""
  set member_index 0
  foreach inst $members {
    if {$domain eq "pclk+obs_clk" && $member_index == $pclk_count} {
      set tail [lindex $members [expr {$member_index - 1}]]
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$index]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$tail findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${index}_q]
      [$lockup findITerm Q] connect $previous
      place_beside $lockup $tail
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
    set box [$inst getBBox]
    if {$last_box ne ""} {
      incr wire [expr {abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
    }
    set last_box $box
    incr member_index
  }

  set out_net [port_net "scan_out\[$index\]"]
  free_port_net $out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  place_beside $buffer [lindex $members end]

  set tail_name [[lindex $members end] getName]
  if {[string match *stage1* $tail_name]} {
    utl::error FLW 923 "chain $index ends on synchronizer stage $tail_name"
  }
  puts $report [format "%-6d %-13s %7d %9.1f  %s / %s" $index $domain [llength $members] \
    [expr {double($wire) / $dbu}] [[lindex $members 0] getName] $tail_name]
  incr index
}

set lengths [lmap chain $chains {llength [lindex $chain 1]}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $report [format "chains %d, scan flops %d (tx %d, obs %d, pclk %d), lengths %d to %d, spread %.1f%%" \
  [llength $chains] [expr {$tx_count + $obs_count + $pclk_count}] $tx_count $obs_count $pclk_count \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
close $report
global_connect
puts "Scan stitch: [llength $chains] chains of $shortest to $longest flops"
