# CLOCK REFERENCES OF ONE MODE AND CORNER
# The mode's own constraints, driving cells included, as sign-off reads them. For each clock the
# register pin that the port budgets count from here, and the early and late rising arrival of
# every register clock pin, from which the stand-alone constraints take their reference pins.
set platform $::env(PLATFORM_DIR)
set corner $::env(REFERENCE_CORNER)

# OpenROAD reads the SEQ files from REFERENCE_SEQ_DIR, with the clock gates' arcs of
# scripts/clock_gate_liberty.py, and the DEF in place of the router's database.
set seq_dir $platform/lib/NLDM
if {[info exists ::env(REFERENCE_SEQ_DIR)]} {
  set seq_dir $::env(REFERENCE_SEQ_DIR)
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
if {[info exists ::env(REFERENCE_ODB)]} {
  read_db $::env(REFERENCE_ODB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(REFERENCE_DEF)
}
read_spef $::env(REFERENCE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)

set output [open $::env(REFERENCE_OUT) w]

# GENERATED CLOCKS
# Their pins as the netlist names them, for the stand-alone files.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    puts $output [format "generated %s %s" [get_name $clock] [get_full_name $source]]
  }
}

# REFERENCE PINS, REGISTERS AND TREE
# Macros and clock gates are no sinks of the tree and cannot be a reference. The timer credits the
# common part of two clock paths (CRPR), and an output delay's capture path is its reference pin's,
# so each register names the driver of its clock net, and each driver its own parent in the tree.
proc rising_arrival {name pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($name \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  if {$rise_early ne "---"} {
    return [list $rise_early $rise_late]
  }
  return [list $fall_early $fall_late]
}

proc tree_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    return [lindex $drivers 0]
  }
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $drivers] == 0 && [llength $ports] == 1} {
    return [lindex $ports 0]
  }
  error "clock net [get_full_name $net] has no single driver"
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [at_mean_arrival $name]
  if {![dict exists $reference -reference_pin]} {
    puts $output "ideal $name"
    continue
  }
  puts $output [format "reference %s %s" $name [get_full_name [dict get $reference -reference_pin]]]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set walk {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} continue
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} continue
    set times [rising_arrival $name $pin]
    if {![llength $times]} continue
    set driver [tree_driver [get_nets -of_objects $pin]]
    lassign $times early late
    puts $output [format "arrival %s %s %.3f %.3f %s" $name [get_full_name $pin] [expr {$early - $rise}] [expr {$late - $rise}] [get_full_name $driver]]
    lappend walk $driver
  }

  # Walk up from the drivers of the register nets to the clock's source.
  set seen {}
  while {[llength $walk]} {
    set driver [lindex $walk end]
    set walk [lrange $walk 0 end-1]
    set label [get_full_name $driver]
    if {[dict exists $seen $label]} continue
    dict set seen $label 1
    set parent "-"
    if {![llength [get_ports -quiet [get_full_name $driver]]] || [llength [get_pins -quiet [get_full_name $driver]]]} {
      foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
        if {$name in [lmap found [get_property $input clocks] {get_name $found}]} {
          set above [tree_driver [get_nets -of_objects $input]]
          set parent [get_full_name $above]
          lappend walk $above
          break
        }
      }
    }
    set times [rising_arrival $name $driver]
    if {![llength $times]} {
      error "no arrival of $name at $label"
    }
    lassign $times early late
    puts $output [format "node %s %s %.3f %.3f %s" $name $label [expr {$early - $rise}] [expr {$late - $rise}] $parent]
  }
}

# REGISTERS THAT LAUNCH TO THE OUTPUTS
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
  set cell [get_cells -of_objects [get_property $end startpoint]]
  foreach start [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
    puts $output [format "launch %s %s" [get_full_name [get_property $end endpoint]] [get_full_name $start]]
  }
}
close $output
puts "wrote $::env(REFERENCE_OUT)"
