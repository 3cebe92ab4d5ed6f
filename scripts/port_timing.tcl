# Flat port timing of the final layout in one mode and corner, in the terms of a timing model
set platform $::env(PLATFORM_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set output $::env(CHECK_OUT)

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
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
# The mode's clocks, cases, derates and loads, and the exceptions that a model holds: false and
# multicycle paths named by their start alone. A model drops every delay bound and every
# exception with -through or -to. Port budgets go, since each port is timed from 0 below, and
# so does the driving cell, which the views leave out too.
set source [open $::env(CHECK_SDC)]
set kept {}
foreach line [split [read $source] "\n"] {
  if {[regexp {^(set_driving_cell|set_input_delay|set_output_delay|source )} $line]} continue
  if {[regexp {\[at_mean_arrival } $line]} continue
  if {[regexp {^set_(max_delay|min_delay)} $line]} continue
  if {[regexp {^set_(false_path|multicycle_path)} $line] && [regexp {\s-(to|through)\s} $line]} continue
  lappend kept $line
}
close $source
set filtered [file rootname $output].sdc
set handle [open $filtered w]
puts $handle [join $kept "\n"]
close $handle
set ::clock_tree_built 1
read_sdc $filtered

# The clocks' uncertainty is the top's and stays out of a model.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# A generated clock on an inner pin reaches the model through its master's port, so its figures go
# under that port, merged with the master's own.
set masters {}
foreach line $kept {
  if {[regexp {^create_generated_clock\s.*-name\s+(\S+)\s.*-source\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]} $line -> name port]} {
    dict set masters $name $port
  }
}
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [expr {[dict exists $masters $name] ? [dict get $masters $name] : [get_name [lindex [get_property $clock sources] 0]]}]
  lappend clocks $name $port [get_property $clock period]
}
set clock_ports [lmap {name port period} $clocks {set port}]
set inputs [lsort [lmap port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set name
}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
set results {}

# The worst path over every path group, recovery checks included.
proc worst {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return ""
  }
  return $path
}

# CHECKS AT THE INPUTS
# Setup is the data arrival less the capture clock's early arrival plus the setup time, with the
# derates; hold the late capture arrival plus the hold time less the early data arrival.
# An input counts from the port's own clock. Counted from a generated clock, it would start after
# that clock's source latency, which the model holds inside its arcs.
foreach {clock port period} $clocks {
  set launch $clock
  if {[dict exists $masters $clock]} {
    foreach {other other_port other_period} $clocks {
      if {$other_port eq $port && ![dict exists $masters $other]} {
        set launch $other
      }
    }
  }
  set_input_delay 0 -clock $launch [get_ports $inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]
  foreach input $inputs {
    set path [worst -from [get_ports $input] -to [get_clocks $clock] -path_delay max]
    if {$path ne ""} {
      lappend results [format "setup %s %s %.2f" $input $port [expr {$period - [get_property $path slack]}]]
    }
    set path [worst -from [get_ports $input] -to [get_clocks $clock] -path_delay min]
    if {$path ne ""} {
      lappend results [format "hold %s %s %.2f" $input $port [expr {-[get_property $path slack]}]]
    }
  }
  unset_input_delay -clock $launch [get_ports $inputs]
  unset_output_delay -clock $clock [get_ports $outputs]
}

# DELAYS TO THE OUTPUTS AND CLOCK TREES
# A model's delays carry no derate, since the top derates them as any cell's, so they are
# measured without.
unset_timing_derate
foreach {clock port period} $clocks {
  set_output_delay 0 -clock $clock [get_ports $outputs]
  foreach out $outputs {
    set path [worst -to [get_ports $out] -from [get_clocks $clock] -path_delay max]
    if {$path ne ""} {
      lappend results [format "late %s %s %.2f" $out $port [get_property $path arrival]]
    }
    set path [worst -to [get_ports $out] -from [get_clocks $clock] -path_delay min]
    if {$path ne ""} {
      lappend results [format "early %s %s %.2f" $out $port [get_property $path arrival]]
    }
  }
  unset_output_delay -clock $clock [get_ports $outputs]

  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks $clock] -digits 3
  set text [sta::redirect_string_end]
  foreach edge {rise fall} {
    set section [string range $text [string first "$edge -> $edge" $text] end]
    if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\n} $section -> low high]} {
      puts "FAIL no $edge latency of $clock"
      exit 1
    }
    lappend results [format "tree_%s %s %s %.2f %.2f" $edge $port $port $low $high]
  }
}

# MERGED FIGURES
# Where two clocks come in at one port, the model keeps the worse figure of each.
set merged {}
foreach line $results {
  set fields [split $line]
  set key [lrange $fields 0 2]
  set values [lrange $fields 3 end]
  if {![dict exists $merged $key]} {
    dict set merged $key $values
    continue
  }
  set old [dict get $merged $key]
  switch [lindex $fields 0] {
    early {set values [list [expr {min([lindex $old 0], [lindex $values 0])}]]}
    tree_rise - tree_fall {
      set values [list [expr {min([lindex $old 0], [lindex $values 0])}] [expr {max([lindex $old 1], [lindex $values 1])}]]
    }
    default {set values [list [expr {max([lindex $old 0], [lindex $values 0])}]]}
  }
  dict set merged $key $values
}
set results {}
dict for {key values} $merged {
  lappend results [join [concat $key [lmap value $values {format %.2f $value}]]]
}

set handle [open $output w]
puts $handle [join $results "\n"]
close $handle
puts "port timing $mode $corner: [llength $results] figures"
