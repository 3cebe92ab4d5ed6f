# Clock insertion delay and skew of one mode at one corner, registers and macros included
set platform $::env(PLATFORM_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set insertion_limit 350.0
set skew_limit 80.0
set derate 1.05
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# LIBRARIES AND LAYOUT
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib*] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_*.lib] 0]
}
set macros {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

# CONSTRAINTS AND PARASITICS
# Latencies are read without the derates and the late one is applied to the insertion delay,
# so skew is that of the tree alone.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
unset_timing_derate
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# MACRO CLOCK PINS
# Each macro clock pin is timed through one data pin of its own, since a register list holds
# one clock pin of each instance. The capture clock and its arrival are read off the path.
proc measure_macros {strict} {
  global macro_pins
  set macro_data {clk addr_in rclk raddr_in wclk waddr_in}
  set macro_pins {}
  foreach inst [get_cells * -filter "ref_name=~fake*"] {
    set name [get_full_name $inst]
    foreach {clock_pin data_pin} $macro_data {
      if {[get_pins -quiet -of_objects $inst -filter "lib_pin_name==$clock_pin"] eq ""} {
        continue
      }
      set data [lindex [get_pins -of_objects $inst -filter "lib_pin_name=~$data_pin*"] 0]
      sta::redirect_string_begin
      report_checks -path_delay min -to $data -format full_clock_expanded -digits 2 -group_path_count 1
      set text [sta::redirect_string_end]
      set capture ""
      set arrival ""
      foreach line [split $text "\n"] {
        regexp {clock (\S+) \(rise edge\)} $line -> capture
        if {[string first "$name/$clock_pin " $line] >= 0 && [regexp {^\s*\S+\s+(-?[\d.]+)\s+\^} $line -> time]} {
          set arrival $time
          set arrival_clock $capture
        }
      }
      if {$arrival eq ""} {
        if {$strict} {
          fail "$name/$clock_pin: no clock arrival found on the path to [get_full_name $data]"
        }
        continue
      }
      lappend macro_pins [list "$name/$clock_pin" $arrival_clock $arrival]
    }
  }
}

# REGISTER LATENCY
proc register_latency {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks $clock] -digits 2
  set report [sta::redirect_string_end]
  set section [string range $report [string first "rise -> rise" $report] end]
  if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\n\s+(-?[\d.]+)\s+skew} $section -> min max skew]} {
    return {}
  }
  return [list $min $max]
}

# TREES OF THE MODE
# A domain is the tree behind one controller. In shift scan_clk passes all three, so each is
# measured alone, with the arcs of the other two controllers' output cells disabled.
set controllers {
  tx   u_clock_control.u_tx_occ.u_mux.u_cell
  obs  u_clock_control.u_obs_occ.u_mux.u_cell
  pclk u_clock_control.u_pclk_mux.u_cell
}
set trees [dict get {
  func    {{tx_clk {}} {obs_clk {}} {pclk {}}}
  shift   {{scan_clk tx} {scan_clk obs} {scan_clk pclk}}
  capture {{tx_clk {}} {obs_clk {}} {scan_clk {}}}
} $mode]

proc measure {clock label} {
  global macro_pins mode corner derate insertion_limit skew_limit
  set registers [register_latency $clock]
  if {$registers eq ""} {
    fail "$label $mode $corner: no register latency reported"
    return
  }
  lassign $registers low high
  set macro_list {}
  foreach entry $macro_pins {
    if {[lindex $entry 1] eq $clock} {
      lappend macro_list [lindex $entry 2]
    }
  }
  set macro_text "no macros"
  if {[llength $macro_list] > 0} {
    set macro_low [tcl::mathfunc::min {*}$macro_list]
    set macro_high [tcl::mathfunc::max {*}$macro_list]
    set macro_text [format "%d macro pins %.1f to %.1f" [llength $macro_list] $macro_low $macro_high]
    set low [expr {min($low, $macro_low)}]
    set high [expr {max($high, $macro_high)}]
  }
  set insertion [expr {$high * $derate}]
  set skew [expr {$high - $low}]
  puts [format "%s %s %s: registers %.1f to %.1f ps, %s, insertion %.1f ps derated, skew %.1f ps" \
    $label $mode $corner [lindex $registers 0] [lindex $registers 1] $macro_text $insertion $skew]
  if {$insertion > $insertion_limit} {
    fail [format "insertion %s %s %s: %.1f ps over %.0f" $label $mode $corner $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "skew %s %s %s: %.1f ps over %.0f" $label $mode $corner $skew $skew_limit]
  }
}

measure_macros 1
foreach tree $trees {
  lassign $tree clock through
  if {$through eq ""} {
    measure $clock $clock
    continue
  }
  set disabled {}
  dict for {name cell} $controllers {
    if {$name ne $through} {
      lappend disabled [get_cells $cell]
    }
  }
  set_disable_timing $disabled
  measure_macros 0
  measure $clock "$clock/$through"
  unset_disable_timing $disabled
}

if {$failures == 0} {
  puts "PASS clock tree $mode $corner"
} else {
  puts "FAIL clock tree $mode $corner: $failures faults"
  exit 1
}
