source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [port_net scan_en]

# SWAP
# Each plain flop on a core clock becomes its scan twin of the same drive and threshold. The
# twin has only QN, as the flop had, so the stored value keeps its polarity. SI is looped to
# QN until the chains are stitched after global placement.
set swapped 0
set left_raw 0
set left_synchronizer 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match *stage1* $name]} {
    incr left_synchronizer
    continue
  }
  if {[domain_of_flop $inst] eq ""} {
    incr left_raw
    continue
  }

  set d [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set q [[$inst findITerm QN] getNet]
  set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] ${name}__scan]
  [$twin findITerm D] connect $d
  [$twin findITerm CLK] connect $clock
  [$twin findITerm QN] connect $q
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect $q
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

puts "Scan swap: $swapped flops swapped, $left_raw on raw clocks and $left_synchronizer synchronizer first stages left plain"

# CLOCK GATE TEST ENABLE
# Synthesis ties SE low on every clock gate, so in shift a gated register would get no clock
# while its functional enable is low. Each gate outside the clock controllers takes scan_en
# instead. The controllers' own gates keep SE low, since scan_en must not open them.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set gates_opened 0
set gates_kept 0
foreach inst $gates {
  if {[string match u_clock_control.* [$inst getName]]} {
    incr gates_kept
    continue
  }
  set se [$inst findITerm SE]
  set tie_net [$se getNet]
  $se disconnect
  $se connect $scan_enable
  incr gates_opened

  # Each tie cell serves one pin here, and goes with it.
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}
if {$gates_kept == 0} {
  utl::error FLW 911 "no clock gate found in u_clock_control"
}

puts "Scan swap: $gates_opened clock gates on scan_en, $gates_kept controller gates left with SE low"
