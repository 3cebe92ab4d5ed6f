set platform $::env(PLATFORM_DIR)
set design_file $::env(CHECK_DEF)

set slvt_limit_pct 32.0

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {[string match *.def $design_file]} {
  read_def $design_file
} else {
  read_verilog $design_file
  link_design albacore_duc
}

# COUNT
# Well taps (CORE WELLTAP) and fill and decap cells (CORE SPACER) are physical only and are left out, as are
# macros. Tie cells count as standard cells.
set counts [dict create SL 0 R 0 L 0 other 0]
set left_out [dict create tap 0 fill 0 macro 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  switch -glob -- $type {
    CORE_WELLTAP { dict incr left_out tap }
    CORE_SPACER  { dict incr left_out fill }
    BLOCK*       { dict incr left_out macro }
    CORE -
    CORE_TIEHIGH -
    CORE_TIELOW -
    CORE_ANTENNACELL {
      if {[regexp {_ASAP7_75t_(SL|R|L)$} [$master getName] -> vt]} {
        dict incr counts $vt
      } else {
        dict incr counts other
      }
    }
    default      { dict incr left_out other }
  }
}

# SHARE
set cells 0
foreach count [dict values $counts] {
  incr cells $count
}
if {$cells == 0} {
  puts "FAIL vt share: no standard cell in $design_file"
  exit 1
}
set slvt [dict get $counts SL]
set share [expr {100.0 * $slvt / $cells}]
puts [format "vt share: %d of %d standard cells are SLVT (%.2f%%), limit %.0f%%" $slvt $cells $share $slvt_limit_pct]
puts [format "vt share: LVT %d, RVT %d, other %d" [dict get $counts L] [dict get $counts R] [dict get $counts other]]
puts [format "vt share: left out %d taps, %d fill and decap cells, %d macros, %d others" [dict get $left_out tap] \
  [dict get $left_out fill] [dict get $left_out macro] [dict get $left_out other]]
if {$share > $slvt_limit_pct} {
  puts "FAIL vt share"
  exit 1
}
puts "PASS vt share"
exit 0
