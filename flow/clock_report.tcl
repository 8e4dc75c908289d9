# CLOCK LEAVES
# Output terminals of the tree buffers below a clock net that drive at least one register, without passing
# through a clock gate.
proc clock_leaf_drivers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set drives_register 0
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [macro_instances [list {*}$::context_masters $::bank_master $::log_master]] {
    foreach pin [get_pins [$inst getName]/*] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# INSERTION DELAY AND SKEW
# Latency of every register and macro clock pin at each corner, midway between its early and late arrival, from
# the same arrival walk that the SDC's port budgets use.
proc report_clock_tree {file} {
  # A full update, since an incremental one after repair left the macro clock pins without arrivals
  sta::find_timing -full_update
  set out [open $file w]
  puts $out [format "%-10s %-6s %8s %8s %8s %8s %8s" clock corner sinks min_ps mean_ps max_ps skew_ps]
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock [lsort [dict keys $registers]] {
    set times {}
    dict for {pin corners} [dict get $registers $clock] {
      dict for {corner seconds} $corners {
        dict lappend times $corner [expr {$seconds * 1e12}]
      }
    }
    foreach corner [lsort [dict keys $times]] {
      set values [dict get $times $corner]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $out [format "%-10s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] $low $mean $high \
        [expr {$high - $low}]]
    }
  }
  puts $out ""
  puts $out [format "%-44s %-6s %8s %8s" "macro clock pin" corner latency_ps "from_mean_ps"]
  foreach clock [lsort [dict keys $registers]] {
    set means {}
    dict for {pin corners} [dict get $registers $clock] {
      dict for {corner seconds} $corners {
        dict lappend means $corner $seconds
      }
    }
    foreach pin [macro_clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      dict for {name corners} [::clock_arrival::at_vertex $vertex rise] {
        if {$name ne $clock} {
          continue
        }
        dict for {corner seconds} $corners {
          set values [dict get $means $corner]
          set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
          puts $out [format "%-44s %-6s %8.1f %8.1f" [get_full_name $pin] $corner [expr {$seconds * 1e12}] \
            [expr {($seconds - $mean) * 1e12}]]
        }
      }
    }
  }

  # GATED GROUPS
  # Each clock gate with its leaf copies against the free registers of clk, by the leaf driver of each register.
  set groups {}
  dict for {pin corners} [dict get $registers clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    set group ""
    foreach candidate [[$iterm getNet] getITerms] {
      set inst [$candidate getInst]
      if {[$candidate getIoType] eq "OUTPUT" && [string match ICG* [[$inst getMaster] getName]]} {
        regsub {_leaf_[0-9]+$} [$inst getName] {} group
      }
    }
    dict for {corner seconds} $corners {
      dict lappend groups $corner $group [expr {$seconds * 1e12}]
    }
  }
  puts $out ""
  puts $out [format "%-6s %6s %10s %10s %-44s %10s %-44s" corner gates free_ps early_ps "earliest gate" late_ps \
    "latest gate"]
  dict for {corner pairs} $groups {
    set sums {}
    foreach {group ps} $pairs {
      dict lappend sums $group $ps
    }
    set free [expr {[tcl::mathop::+ {*}[dict get $sums ""]] / [llength [dict get $sums ""]]}]
    set early 0.0
    set late 0.0
    set earliest -
    set latest -
    dict for {group values} $sums {
      if {$group eq ""} {
        continue
      }
      set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $free}]
      if {$offset < $early} {
        set early $offset
        set earliest $group
      }
      if {$offset > $late} {
        set late $offset
        set latest $group
      }
    }
    puts $out [format "%-6s %6d %10.1f %10.1f %-44s %10.1f %-44s" $corner [expr {[dict size $sums] - 1}] $free $early \
      $earliest $late $latest]
  }
  close $out
  puts [read [open $file]]
}
