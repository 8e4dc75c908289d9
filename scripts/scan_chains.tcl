# NETLIST WALK
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc scan_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc scan_is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Nets that carry scan_en, each with its polarity (1 when an odd number of inverters lies behind it).
proc scan_enable_nets {block} {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return {}
  }
  set found [dict create [$port getNet] 0]
  set pending [list [$port getNet] 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "A"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} continue
      set next [expr {$inverted ^ [string match INV* $master]}]
      foreach output [scan_outputs $inst] {
        if {![dict exists $found $output]} {
          dict set found $output $next
          lappend pending $output $next
        }
      }
    }
  }
  return $found
}

# The clock port behind a flop or latch, through buffers, inverters and clock gates.
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} break
    set gate [$driver getInst]
    set input [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Everything that the scan data on a net reaches before the next scan flop: {flop inversions latches} for every SI
# pin, and {port inversions latches} for every port. The data passes buffers, inverters, delay cells, latches and
# the AND gates that hold the scan ports still in functional mode, whose other input must be scan_en.
proc scan_reach {net enable_nets} {
  set flops {}
  set ports {}
  set seen [dict create $net 1]
  set pending [list $net 0 {}]
  while {[llength $pending]} {
    set pending [lassign $pending net inversions latches]
    foreach bterm [$net getBTerms] {
      lappend ports [list [$bterm getName] $inversions $latches]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set next_inversions $inversions
      set next_latches $latches
      if {[scan_is_flop $inst]} {
        if {$pin eq "SI"} {
          lappend flops [list $inst $inversions $latches]
        }
        continue
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      } elseif {[string match INV* $master] && $pin eq "A"} {
        incr next_inversions
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend next_latches $inst
      } elseif {[string match AND2* $master] && $pin in {A B}} {
        set other [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
        if {$other eq "NULL" || ![dict exists $enable_nets $other] || [dict get $enable_nets $other]} continue
      } else {
        continue
      }
      foreach output [scan_outputs $inst] {
        if {![dict exists $seen $output]} {
          dict set seen $output 1
          lappend pending $output $next_inversions $next_latches
        }
      }
    }
  }
  return [list $flops $ports]
}

# CHAIN TRACE
# Each chain is followed from scan_in[k] to scan_out[k], one SI pin and one QN at a time. The result gives each
# chain's flops in shift order, its inversions from port to port and its lockup latches, and a list of problems.
proc trace_scan_chains {block chains sync_first_stage} {
  set enable_nets [scan_enable_nets $block]
  set problems {}
  if {![dict size $enable_nets]} {
    lappend problems "no scan_en port"
  }
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      dict set scan_flops [$inst getName] 0
    }
  }
  set result [dict create]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops {}
    set inversions 0
    set lockups {}
    set ended 0
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    if {$net eq "NULL"} {
      lappend problems "chain $chain has no scan_in\[$chain\]"
    }
    set on_chain [dict create]
    while {$net ne "NULL"} {
      lassign [scan_reach $net $enable_nets] reached ports
      if {[llength $reached] > 1} {
        lappend problems "chain $chain forks after [llength $flops] flops"
        break
      }
      if {![llength $reached]} {
        foreach entry $ports {
          lassign $entry name port_inversions port_latches
          if {$name eq "scan_out\[$chain\]"} {
            set ended 1
            incr inversions $port_inversions
            lappend lockups {*}$port_latches
          }
        }
        break
      }
      lassign [lindex $reached 0] flop step_inversions step_latches
      set name [$flop getName]
      if {[dict exists $on_chain $name]} {
        lappend problems "chain $chain loops back to $name"
        break
      }
      dict set on_chain $name 1
      if {[dict exists $scan_flops $name]} {
        dict incr scan_flops $name
      }
      set enable [[$flop findITerm SE] getNet]
      if {$enable eq "NULL" || ![dict exists $enable_nets $enable] || [dict get $enable_nets $enable]} {
        lappend problems "chain $chain: $name has SE off scan_en"
      }
      if {[llength $flops] && ![llength $step_latches] &&
          [scan_clock_port [lindex $flops end]] ne [scan_clock_port $flop]} {
        lappend problems "chain $chain passes from [scan_clock_port [lindex $flops end]] to [scan_clock_port $flop] without a lockup latch"
      }
      # The SDFH flops have only QN, so each one inverts.
      incr inversions [expr {$step_inversions + 1}]
      lappend lockups {*}$step_latches
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {!$ended} {
      lappend problems "chain $chain does not reach scan_out\[$chain\] ([llength $flops] flops traced)"
    } elseif {[llength $flops] && [string match $sync_first_stage [[lindex $flops end] getName]]} {
      lappend problems "chain $chain ends on [[lindex $flops end] getName], a synchronizer's first stage"
    }
    dict set result $chain [dict create flops $flops length [llength $flops] inversions $inversions lockups $lockups]
  }

  if {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    lappend problems "scan_in\[$chains\] exists beyond the $chains chains"
  }
  set unchained {}
  set doubled {}
  dict for {name visits} $scan_flops {
    if {$visits == 0} {
      lappend unchained $name
    } elseif {$visits > 1} {
      lappend doubled $name
    }
  }
  if {[llength $unchained]} {
    lappend problems "[llength $unchained] scan flops on no chain, first [lindex $unchained 0]"
  }
  if {[llength $doubled]} {
    lappend problems "[llength $doubled] scan flops on more than one chain, first [lindex $doubled 0]"
  }
  dict set result problems $problems
  dict set result scan_flops [dict size $scan_flops]
  return $result
}
