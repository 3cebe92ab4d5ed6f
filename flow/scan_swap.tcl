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
