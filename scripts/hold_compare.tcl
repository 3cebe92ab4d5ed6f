# Hold slack of every endpoint as the flow times it: both corners in one session, the flow's
# constraints with every mode's clocks, and the flow's own parasitics for both corners.
set platform $::env(PLATFORM_DIR)
set out [open $::env(COMPARE_OUT) w]

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*] 0]
    }
    read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_*.lib] 0]
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(COMPARE_ODB)
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(COMPARE_SPEF)
}

set paths [sta::find_timing_paths -path_delay min -corner fast -group_count 10000000 \
  -endpoint_count 1 -slack_max 100]
foreach path $paths {
  set pin [get_full_name [$path pin]]
  set clock [get_name [$path target_clk]]
  puts $out [format "%s\t%s\t%.2f" $pin $clock [expr {[$path slack] * 1e12}]]
}
close $out
puts "hold compare: [llength $paths] endpoints"
