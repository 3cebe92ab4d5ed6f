proc driver_of {net} {
  set iterm [$net getFirstOutput]
  return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "the design has no port $name"
  }
  return [$bterm getNet]
}

# CLOCK ROOT
# Follows a clock pin back through buffers, inverters and clock gates to the net that the clock
# mux drives, or to a port for the controllers' own flops.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $net
    }
  }
  return $net
}

# CLOCK DOMAIN
# A core clock is named by the functional clock port behind its mux. The search follows only the
# clock pin of a clock gate and stops at flops. A root on a port gives no domain: those flops run
# on the raw clock and stay out of the chains.
proc clock_domain {root} {
  if {$root eq "NULL" || [llength [$root getBTerms]] > 0} {
    return ""
  }
  set clock_ports {tx_clk obs_clk pclk}
  set frontier [list $root]
  set seen [dict create]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} {
          return [$bterm getName]
        }
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm CLK] getNet]
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Flops on one clock net share a domain, so each net is traced once.
proc domain_of_flop {inst} {
  global scan_net_domains
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    return ""
  }
  set key [$clock_net getName]
  if {![info exists scan_net_domains($key)]} {
    set scan_net_domains($key) [clock_domain [clock_root [$inst findITerm CLK]]]
  }
  return $scan_net_domains($key)
}
