set platform $::env(PLATFORM_DIR)
set design_file $::env(CHECK_NETLIST)

# Fast clock port, controller instance and controller output cell. Names are matched with ? for the
# hierarchy separator, because the flat netlist keeps the hierarchy in escaped names with dots.
set domains {
  tx_clk  u_clock_control?u_tx_occ  u_clock_control?u_tx_occ?u_mux?u_cell
  obs_clk u_clock_control?u_obs_occ u_clock_control?u_obs_occ?u_mux?u_cell
}

# LIBRARIES
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
# OpenROAD needs the LEF views to link and can read a DEF. OpenSTA reads the Verilog netlist alone.
set with_lef [expr {[info commands read_lef] ne ""}]
if {$with_lef} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
}
if {[string match *.def $design_file]} {
  if {!$with_lef} {
    puts "FAIL a DEF needs OpenROAD: $design_file"
    exit 1
  }
  read_def $design_file
} else {
  read_verilog $design_file
  link_design albacore_duc
}

# REGISTER CELLS
# A cell is a register when one of its pins is a register clock. Clock gates are not, so the walk passes
# through them like any combinational cell.
set register_refs [dict create]

proc is_register {cell} {
  set ref [get_property $cell ref_name]
  if {![dict exists $::register_refs $ref]} {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set found 0
    foreach pin $inputs {
      if {[get_property $pin is_register_clock]} {
        set found 1
        break
      }
    }
    dict set ::register_refs $ref $found
  }
  return [dict get $::register_refs $ref]
}

# CLOCK WALK
# Follows a clock forward from one net through combinational cells and clock gates, and returns the register
# clock pins and macro pins that it reaches. A macro's write clock is no register clock in its timing view,
# so every macro pin that the clock reaches is taken as a sink. The walk does not pass stop_net.
set macro_refs {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

proc walk {start_net stop_net} {
  set clock_pins {}
  set queue [list $start_net]
  set seen [dict create [get_full_name $start_net] 1]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set net [lindex $queue $i]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock] || [get_property $cell ref_name] in $::macro_refs} {
        lappend clock_pins $pin
        continue
      }
      if {[is_register $cell]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next eq ""} {
          continue
        }
        set name [get_full_name $next]
        if {$name eq $stop_net || [dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        lappend queue $next
      }
    }
  }
  return $clock_pins
}

# DOMAINS
set total_behind 0
set total_own 0
set total_offenders 0
set broken 0

foreach {port controller output_cell} $domains {
  set port_net [get_nets -quiet $port]
  set mux [get_cells -quiet $output_cell]
  if {$port_net eq "" || [llength $mux] != 1} {
    puts "FAIL $port: no port net or no single controller output cell $output_cell"
    set broken 1
    continue
  }
  set output_net [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
  set output_name [get_full_name $output_net]

  set behind_pins [walk $output_net ""]
  set behind [llength $behind_pins]
  set macro_pins 0
  foreach pin $behind_pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_refs} {
      incr macro_pins
    }
  }
  set own 0
  set offenders {}
  foreach pin [walk $port_net $output_name] {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[string match $controller?* $cell_name]} {
      incr own
    } else {
      lappend offenders [get_full_name $pin]
    }
  }

  foreach pin [lsort $offenders] {
    puts "FAIL $port reaches $pin without the controller"
  }
  puts "$port: $behind clock pins behind [get_full_name $mux] (net $output_name), $macro_pins of them on macros,\
    $own controller flops on the raw clock, [llength $offenders] offenders"
  if {$behind == 0} {
    puts "FAIL $port: no register behind the controller"
    set broken 1
  }
  incr total_behind $behind
  incr total_own $own
  incr total_offenders [llength $offenders]
}

# SUMMARY
puts "controller coverage: $total_behind clock pins behind the controllers,\
  $total_own controller flops, $total_offenders offenders"
if {$broken || $total_offenders > 0} {
  puts "FAIL controller coverage"
  exit 1
}
puts "PASS controller coverage"
exit 0
