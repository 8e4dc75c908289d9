# Procedures of the threshold-swap stages: the flow's swap.tcl and the kit-update ECO's hold stages
# (eco/swap_hold.tcl). A swap keeps a cell's footprint, its pins and every wire.

# HOLD BY SLOWER FLAVOURS
# A cell on a path whose hold slack at the fast corner is under the target (0 ps unless given) takes the next
# slower flavour of its footprint, SLVT to LVT or LVT to RVT, while the setup slack at its output stays above the
# margin by the allowance (hold_candidate says which cell). A guard, a dict from a pin to its setup slack in
# another mode, holds those pins to the same bound; a pin that it does not name had more than the bound there.
# The cells of a path are found by walking back from its endpoint through the input of least slack of the given
# property (slack_min for hold, slack_max for setup), not by expanding the path: OpenSTA stopped in PathExpanded
# (signal 6) on the first hold path that it expanded on the kit-update ECO of route-9, in the swap stage and in a
# fresh session alike. Returns the drivers' output pins from the launch to the endpoint.
proc path_drivers {endpoint property} {
  set drivers {}
  set pin $endpoint
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    lappend drivers $driver
    set cell [get_cells -of_objects $driver]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      break
    }
    set next ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set slack [get_property $input $property]
      if {$slack eq "INF"} {
        continue
      }
      if {$next eq "" || $slack < $least} {
        set next $input
        set least $slack
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
  }
  return [lreverse $drivers]
}

# The first cell of a hold path, from its launch, that may take a slower flavour: as {cell master target}, "taken"
# when a cell of the path was chosen already this round, or "" when none may. Combinational cells come first; a
# flip-flop only when flops is 1 and no combinational cell may (the shift-mode misses of route-9's ECO ran from
# ring FIFO registers through RVT cells alone), and then its data inputs must have the setup slack as well, since
# a slower flip-flop also needs more setup time.
proc hold_candidate {drivers flops bound guard chosen} {
  set database [[ord::get_db_block] getDataBase]
  set slower {SL L L R}
  foreach pin $drivers {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $chosen [get_full_name $cell]]} {
      return taken
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavour] || ![dict exists $slower $flavour]} {
      continue
    }
    set target $stem[dict get $slower $flavour]
    set inst [sta::sta_to_db_inst $cell]
    set sequential [[$inst getMaster] isSequential]
    if {$sequential && (!$flops || ![string match *DF* $master])} {
      continue
    }
    if {!$sequential && $flops} {
      continue
    }
    if {[$database findMaster $target] eq "NULL" || [$inst isDoNotTouch] ||
        ![same_footprint [$inst getMaster] [$database findMaster $target]]} {
      continue
    }
    set checked [list $pin]
    if {$sequential} {
      set checked [flop_signal_pins $cell]
    }
    set fits 1
    foreach other $checked {
      set slack [get_property $other slack_max]
      set name [get_full_name $other]
      if {($slack ne "INF" && $slack < $bound) || ([dict exists $guard $name] && [dict get $guard $name] < $bound)} {
        set fits 0
        break
      }
    }
    if {$fits} {
      return [list $cell $master $target]
    }
  }
  return ""
}

# The data inputs and outputs of a flip-flop: every signal pin but the clock.
proc flop_signal_pins {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] in {input output} && ![llength [get_property $pin clocks]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Rounds of hold swaps, each choosing its cells before it swaps any. Returns the number of swaps.
proc hold_by_flavours {margin allowance {guard {}} {slack_target 0}} {
  set bound [expr {$margin + $allowance}]
  set swapped 0
  for {set round 1} {$round <= 20} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $slack_target -group_path_count 50 -endpoint_path_count 1] {
      lappend endpoints [get_property $path endpoint]
    }
    if {![llength $endpoints]} {
      break
    }
    set chosen {}
    foreach endpoint $endpoints {
      set drivers [path_drivers $endpoint slack_min]
      foreach flops {0 1} {
        set pick [hold_candidate $drivers $flops $bound $guard $chosen]
        if {$pick ne ""} {
          break
        }
      }
      if {[llength $pick] == 3} {
        dict set chosen [get_full_name [lindex $pick 0]] $pick
      }
    }
    if {![dict size $chosen]} {
      break
    }
    dict for {name change} $chosen {
      lassign $change cell master target
      replace_cell $cell $target
      puts "SWAP $name from $master to $target for hold"
    }
    incr swapped [dict size $chosen]
  }
  puts "SWAP $swapped slower flavours for hold, [llength [find_timing_paths -path_delay min -slack_max $slack_target \
    -group_path_count 1000 -endpoint_path_count 1]] hold paths under $slack_target ps left"
  return $swapped
}

# SETUP BY CLOCK FLAVOURS
# Where the data path of a setup miss (slack under the target, 0 ps unless given) has no faster flavour left, the
# clock may take up the difference: the buffer that drives the capturing cell's clock pin takes the next slower
# flavour, or the one that drives the launching register's clock pin the next faster, each keeping its footprint
# and wires. A swap stands only when the worst setup slack or, at the same worst slack, the total negative slack
# improves, and neither the worst hold slack nor the number of hold misses gets worse; otherwise it is undone. The
# launch is found by walking back from the endpoint through the input of least setup slack (path_drivers).
proc setup_path_launch {endpoint} {
  set drivers [path_drivers $endpoint slack_max]
  if {![llength $drivers]} {
    return ""
  }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  if {![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
    return ""
  }
  return $cell
}

# The cell that drives a cell's clock pin, or "".
proc clock_pin_driver {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] == 1} {
        return [get_cells -of_objects $driver]
      }
    }
  }
  return ""
}

proc timing_state {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]
}

proc try_clock_flavour {cell step why} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavour] || ![dict exists $step $flavour]} {
    return 0
  }
  set target $stem[dict get $step $flavour]
  set database [[ord::get_db_block] getDataBase]
  set inst [sta::sta_to_db_inst $cell]
  if {$target eq $master || [$database findMaster $target] eq "NULL" ||
      ![same_footprint [$inst getMaster] [$database findMaster $target]]} {
    return 0
  }
  lassign [timing_state] wns tns hold_wns hold_misses
  replace_cell $cell $target
  lassign [timing_state] wns_now tns_now hold_now misses_now
  set better [expr {$wns_now > $wns + 0.05 || ($wns_now >= $wns - 0.05 && $tns_now > $tns + 0.05)}]
  if {!$better || $hold_now < $hold_wns - 0.05 || $misses_now > $hold_misses} {
    replace_cell $cell $master
    return 0
  }
  puts [format "SWAP clock %s from %s to %s for %s: setup WNS %.1f to %.1f ps, TNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps" \
    [get_full_name $cell] $master $target $why $wns $wns_now $tns $tns_now $hold_wns $hold_now]
  return 1
}

proc setup_by_clock_flavours {{slack_target 0}} {
  set slower {SL L L R}
  set faster {R L L SL}
  set tried {}
  set swapped 0
  for {set round 1} {$round <= 40} {incr round} {
    set endpoint ""
    foreach path [find_timing_paths -path_delay max -slack_max $slack_target -group_path_count 50 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {![dict exists $tried [get_full_name $pin]]} {
        set endpoint $pin
        break
      }
    }
    if {$endpoint eq ""} {
      break
    }
    dict set tried [get_full_name $endpoint] 1
    set changed 0
    set capture ""
    if {![llength [get_ports -quiet [get_full_name $endpoint]]]} {
      set capture [clock_pin_driver [get_cells -of_objects $endpoint]]
    }
    if {$capture ne ""} {
      incr changed [try_clock_flavour $capture $slower "capture at [get_full_name $endpoint]"]
    }
    set launch [setup_path_launch $endpoint]
    if {$launch ne ""} {
      set driver [clock_pin_driver $launch]
      if {$driver ne ""} {
        incr changed [try_clock_flavour $driver $faster "launch from [get_full_name $launch]"]
      }
    }
    if {$changed} {
      dict unset tried [get_full_name $endpoint]
      incr swapped $changed
    }
  }
  puts "SWAP $swapped clock buffers took another flavour for setup"
  return $swapped
}

# Setup slack below a bound at each output of a combinational cell and each signal pin of a flip-flop, as a guard
# for another mode's session.
proc write_setup_guard {path bound} {
  set out [open $path w]
  set count 0
  foreach cell [get_cells *] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {![$master isCore] || ([$master isSequential] && ![string match *DF* [$master getName]])} {
      continue
    }
    if {[$master isSequential]} {
      set pins [flop_signal_pins $cell]
    } else {
      set pins [get_pins -of_objects $cell -filter "direction == output"]
    }
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $bound} {
        puts $out [format "%s %.2f" [get_full_name $pin] $slack]
        incr count
      }
    }
  }
  close $out
  puts "SWAP $count pins under $bound ps of setup slack written to [file tail $path]"
}

proc read_setup_guard {path} {
  set guard {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+) (-?[\d.]+)$} $line -> pin slack]} {
      close $channel
      error "cannot read '$line' in $path"
    }
    dict set guard $pin $slack
  }
  close $channel
  return $guard
}

# APPLY TO THE ROUTED COPY
# Extraction drops the router's patches from the session's database, so the master changes of the session are
# applied to a fresh copy of the routed database, which is written. masters holds each instance's master from
# before the session's changes. The list of swaps goes to the report folder.
proc apply_masters {masters routed_db out_db} {
  set block [ord::get_db_block]
  set routed [load_block $routed_db]
  set routed_database [$routed getDataBase]
  set swaps [open $::report_dir/swaps.txt w]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      error "the swap step added $name, which it must not"
    }
    set was [dict get $masters $name]
    if {$now eq $was} {
      continue
    }
    set target [$routed findInst $name]
    set master [$routed_database findMaster $now]
    if {$target eq "NULL" || $master eq "NULL" || ![same_footprint [$target getMaster] $master]} {
      error "cannot swap $name from $was to $now on the routed database"
    }
    if {![$target swapMaster $master]} {
      error "swapMaster refused $name to $now"
    }
    puts $swaps "$name $was $now"
    incr count
  }
  close $swaps
  puts "SWAP $count threshold swaps on the routed wires"
  odb::write_db $routed_database $out_db
}

proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# SHIFT MODE
# As in the flow's shift stage (flow/repair_shift.tcl): the case holds the scan flops' SE pins rather than the
# scan_en port, so that the registers behind the clock gates stay timed (OpenSTA passes no clock edge through a
# gate whose test enable is held at 1). Returns the number of pins held.
proc hold_scan_enables {} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend scan_enables $pin
    }
  }
  set_case_analysis 1 $scan_enables
  return [llength $scan_enables]
}
