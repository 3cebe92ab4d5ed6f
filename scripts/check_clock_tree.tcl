# Clock insertion delay, skew and depth of every tree in one mode at one corner
set platform $::env(PLATFORM_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set insertion_limit 350.0
set skew_limit 80.0

# The project's aim is reported beside the limits and fails nothing: 15 ps of insertion kept in hand
# against the neighbors' 350 ps at SS, and 20 ps of skew.
set insertion_aim 335.0
set skew_aim 60.0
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

# TREES OF THE MODE
# A domain is the tree behind one controller, and its sinks are the registers and macro clock
# pins found behind the controller's output, through buffers and clock gates. The controllers'
# own pulse logic runs on the raw clock and is no part of it. In shift scan_clk passes all three
# controllers, and each tree is measured alone.
set trees [dict get {
  func    {{tx_clk {} tx} {obs_clk {} obs} {pclk {} pclk}}
  shift   {{scan_clk tx tx} {scan_clk obs obs} {scan_clk pclk pclk}}
  capture {{tx_clk {} tx} {obs_clk {} obs} {scan_clk {} pclk}}
} $mode]

# CLOCK NETWORK
# The network is walked by structure, so case analysis does not cut it. A cell passes the clock
# on unless it is a register or a macro, which end the walk as sinks.
proc passes_clock {cell} {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return 0
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return 0
    }
  }
  return 1
}

# Nets reached from one clock port, in the order of a breadth-first walk
proc clock_nets {port} {
  set queue [get_nets -of_objects [get_ports $port]]
  set seen [dict create [get_full_name [lindex $queue 0]] 1]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    foreach pin [get_pins -quiet -of_objects [lindex $queue $i] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![passes_clock $cell]} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net ne "" && ![dict exists $seen [get_full_name $net]]} {
          dict set seen [get_full_name $net] 1
          lappend queue $net
        }
      }
    }
  }
  return $queue
}

# A controller's output is the first net on its clock's way that scan_clk also reaches.
set scan_reach [dict create]
foreach net [clock_nets scan_clk] {
  dict set scan_reach [get_full_name $net] 1
}
set roots [dict create]
foreach {domain port} {tx tx_clk obs obs_clk pclk pclk} {
  foreach net [clock_nets $port] {
    if {[dict exists $scan_reach [get_full_name $net]]} {
      dict set roots $domain $net
      break
    }
  }
  if {![dict exists $roots $domain]} {
    fail "$domain: no controller output found between $port and scan_clk"
  }
}

# An arrival at a pin is the latest of any path, so the data pins of the cells that pass a clock
# (gate enables, mux selects) are cut, and an arrival at a sink is then the clock's alone.
set clock_inputs [dict create]
set passing [dict create]
foreach port {tx_clk obs_clk pclk scan_clk} {
  foreach net [clock_nets $port] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[passes_clock $cell]} {
        dict set clock_inputs [get_full_name $pin] 1
        dict set passing [get_full_name $cell] $cell
      }
    }
  }
}
set data_pins {}
dict for {name cell} $passing {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![dict exists $clock_inputs [get_full_name $pin]]} {
      lappend data_pins $pin
    }
  }
}
if {[llength $data_pins] > 0} {
  set_disable_timing $data_pins
}

# Sinks behind a controller's output, {pin depth macro}, where depth counts the cells passed
proc tree_sinks {root} {
  set sinks {}
  set queue [list [list $root 0]]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    lassign [lindex $queue $i] net depth
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![passes_clock $cell]} {
        lappend sinks [list $pin $depth [[[sta::sta_to_db_inst $cell] getMaster] isBlock]]
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend queue [list $next [expr {$depth + 1}]]
        }
      }
    }
  }
  return $sinks
}

# Insertion is the latest arrival at a sink with the late derate, skew the spread without it.
proc measure {label domain} {
  global mode corner derate insertion_limit skew_limit insertion_aim skew_aim roots
  set sinks [tree_sinks [dict get $roots $domain]]
  set registers {}
  set macros {}
  set depths {}
  set missing 0
  foreach sink $sinks {
    lassign $sink pin depth macro
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late > 1e6} {
      incr missing
      continue
    }
    if {$macro} {
      lappend macros $early $late
    } else {
      lappend registers $early $late
    }
    lappend depths $depth
  }
  if {[llength $registers] == 0} {
    fail "$label $mode $corner: no register behind the $domain controller"
    return
  }
  if {$missing > 0} {
    fail "$label $mode $corner: $missing sinks behind the $domain controller have no clock arrival"
  }
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  set text [format "%d registers %.1f to %.1f ps" [expr {[llength $registers] / 2}] $low $high]
  if {[llength $macros] > 0} {
    set macro_low [tcl::mathfunc::min {*}$macros]
    set macro_high [tcl::mathfunc::max {*}$macros]
    append text [format ", %d macro pins %.1f to %.1f" [expr {[llength $macros] / 2}] $macro_low $macro_high]
    set low [expr {min($low, $macro_low)}]
    set high [expr {max($high, $macro_high)}]
  } else {
    append text ", no macros"
  }
  set insertion [expr {$high * $derate}]
  set skew [expr {$high - $low}]
  puts [format "%s %s %s: %s, insertion %.1f ps derated, skew %.1f ps, depth %d to %d" $label $mode $corner \
    $text $insertion $skew [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
  set aim_misses {}
  if {$corner eq "slow" && $insertion > $insertion_aim} {
    lappend aim_misses [format "insertion %.1f ps over %.0f" $insertion $insertion_aim]
  }
  if {$skew > $skew_aim} {
    lappend aim_misses [format "skew %.1f ps over %.0f" $skew $skew_aim]
  }
  if {[llength $aim_misses] > 0} {
    puts [format "aim %s %s %s: missed, %s" $label $mode $corner [join $aim_misses ", "]]
  } else {
    puts [format "aim %s %s %s: met" $label $mode $corner]
  }
  if {$insertion > $insertion_limit} {
    fail [format "insertion %s %s %s: %.1f ps over %.0f" $label $mode $corner $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "skew %s %s %s: %.1f ps over %.0f" $label $mode $corner $skew $skew_limit]
  }
}

if {[dict size $roots] < 3} {
  puts "FAIL clock tree $mode $corner: $failures faults"
  exit 1
}
foreach tree $trees {
  lassign $tree clock through domain
  measure [expr {$through eq "" ? $clock : "$clock/$through"}] $domain
}

if {$failures == 0} {
  puts "PASS clock tree $mode $corner"
} else {
  puts "FAIL clock tree $mode $corner: $failures faults"
  exit 1
}
