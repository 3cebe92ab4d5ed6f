# Worst slacks of the final layout under one mode's constraints at one corner
set platform $::env(PLATFORM_DIR)
set corner $::env(READBACK_CORNER)

# LIBRARIES AND LAYOUT
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib] 0]
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(READBACK_ODB)
read_spef $::env(READBACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(READBACK_SDC)

# WORST PATHS
proc worst {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format "%.2f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set output [open $::env(READBACK_OUT) w]
puts $output "setup all [worst -path_delay max]"
puts $output "hold all [worst -path_delay min]"
puts $output "setup inputs [worst -from [all_inputs] -path_delay max]"
puts $output "hold inputs [worst -from [all_inputs] -path_delay min]"
puts $output "setup outputs [worst -to [all_outputs] -path_delay max]"
puts $output "hold outputs [worst -to [all_outputs] -path_delay min]"
close $output
