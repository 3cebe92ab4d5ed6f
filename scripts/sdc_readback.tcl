# Worst setup and hold slack at each port of the final layout under one file of constraints at one corner
set platform $::env(PLATFORM_DIR)
set corner $::env(READBACK_CORNER)

# LIBRARIES AND LAYOUT
# OpenROAD reads the SEQ files from READBACK_SEQ_DIR, with the clock gates' arcs of
# scripts/clock_gate_liberty.py, since with the kit's own files it leaves gated registers untimed in shift.
set seq_dir $platform/lib/NLDM
if {[info exists ::env(READBACK_SEQ_DIR)]} {
  set seq_dir $::env(READBACK_SEQ_DIR)
}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] 0]
  }
  read_liberty [lindex [glob $seq_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib] 0]
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
# The router's timer reads its own database, OpenROAD the DEF with the kit's LEF.
if {[info exists ::env(READBACK_ODB)]} {
  read_db $::env(READBACK_ODB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(READBACK_DEF)
}
read_spef $::env(READBACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(READBACK_SDC)

# WORST PATHS
proc worst {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format "%.3f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set output [open $::env(READBACK_OUT) w]
puts $output "setup all [worst -path_delay max]"
puts $output "hold all [worst -path_delay min]"

# PORTS
# Clock ports start no data path of their own and are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
  if {$port in $clock_ports} continue
  puts $output "setup $port [worst -from [get_ports $port] -path_delay max]"
  puts $output "hold $port [worst -from [get_ports $port] -path_delay min]"
}
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
  puts $output "setup $port [worst -to [get_ports $port] -path_delay max]"
  puts $output "hold $port [worst -to [get_ports $port] -path_delay min]"
}
puts $output "end"
close $output
puts "wrote $::env(READBACK_OUT)"
