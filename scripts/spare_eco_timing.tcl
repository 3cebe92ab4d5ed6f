set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)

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
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# PATHS THROUGH THE LOAD
# The worst path through the load pin of the fixed net to each endpoint that it reaches, with
# every pin on it and its arrival. A load that no path is timed through gives no figure, so it
# fails.
set load [get_pins $::env(TIMING_THROUGH)]
if {[llength $load] != 1} {
  puts "FAIL no pin $::env(TIMING_THROUGH)"
  exit 1
}
set output [open $::env(TIMING_OUT) w]
set timed 0
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -through $load -path_delay $delay -group_path_count 8 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    incr timed
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $output [format "%s %s slack %.2f" $check $endpoint $slack]
    foreach point [get_property $path points] {
      puts $output [format "%s %s pin %s %.2f" $check $endpoint [get_full_name [get_property $point pin]] \
        [get_property $point arrival]]
    }
  }
}

# WHOLE DESIGN
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "FAIL no $check path in the design"
    exit 1
  }
  puts $output [format "design %s slack %.2f from %s to %s" $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $output
if {$timed == 0} {
  puts "FAIL no timed path through $::env(TIMING_THROUGH)"
  exit 1
}
puts "PASS timing: $timed paths through $::env(TIMING_THROUGH)"
