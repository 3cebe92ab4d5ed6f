# TIMING VIEW OF ONE MODE AND CORNER
# One corner is loaded a session, since with several the fast view takes the slow corner's
# clock-to-output. The constraints come without set_driving_cell, which the model would
# otherwise count into every arc.
set platform $::env(PLATFORM_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib] 0]
}
# The kit has one typical view of each macro, used at every corner.
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(VIEW_ODB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

set name albacore_duc_${mode}_[string tolower $corner]
write_timing_model -library_name $name -cell_name albacore_duc $::env(VIEW_DIR)/$name.lib
puts "wrote $name.lib"

# MEAN CLOCK ARRIVAL
# Without the clock ports' driving cells and derates, for the integration notes. The stand-alone
# constraints take their reference pins from flow/handoff_references.tcl instead.
set arrival_file [open $::env(VIEW_DIR)/$name.arrival w]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  puts $arrival_file [format "%s %.2f %s" $clock [mean_clock_arrival $clock] [get_full_name $reference]]
}
close $arrival_file
puts "wrote $name.arrival"
