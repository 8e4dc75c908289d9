# SLOW LOADS ON ROUTED NETS
# A routed net that the router took round the macros on the lower metals can reach its far loads with a slew over
# the limit while its Steiner estimate stays under it. repair_design finds such a net on the extraction but
# rebuffers it on the estimate, and so leaves it as it was: on route-4 it found 36 nets and inserted 4 buffers,
# none of them on the 53 pins over the limit. Here the loads whose slew at SS is within margin (percent) of the
# limit (ps), or over it, are taken off their net in groups along the group's longer side, no wider than span
# (um) and of at most size loads, each group behind a buffer of the given cell. The buffer sits at the group's
# centre, or halfway from the driver to it when the group lies further than span from the driver. With
# size_drivers, a driver whose own pin is that slow takes the next stronger drive of its cell. Returns the numbers
# of nets split, buffers inserted and drivers sized, and writes each buffer, its net, loads and place, and each
# sized driver to file. Pins on the clock network are left alone and listed.

# A master that the flow keeps out (FLOW_DONT_USE).
proc dont_use_master {name} {
  foreach pattern $::env(FLOW_DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_slow_loads {limit margin span size cell size_drivers file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
  set pin_report $::report_dir/slow_pins.txt
  report_check_types -max_slew -violators -corner ss > $pin_report
  set in [open $pin_report]
  set lines [split [read $in] \n]
  close $in
  set slow {}
  set weak {}
  set clock_pins {}
  foreach line $lines {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> name slew]} {
      error "split_slow_loads: unparsed line in $pin_report: $line"
    }
    # The database and the pin finder hold a bus bit of a register's name with its brackets escaped.
    set name [string map {[ \\[ ] \\]} $name]
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]]}]
    if {$iterm eq "NULL"} {
      error "split_slow_loads: $name is not a pin of an instance"
    }
    # The clock network keeps the tree's own buffers: a split there would unbalance the tree, and a slow clock
    # pin is the tree's to mend.
    if {[llength [get_property [get_pins $name] clocks]]} {
      lappend clock_pins $name
      continue
    }
    # A slow driver's own pin takes a stronger drive of its cell; only loads are taken off a net.
    if {[$iterm getIoType] eq "INPUT"} {
      dict lappend slow [[$iterm getNet] getName] [list $iterm $name]
    } else {
      dict set weak [[$iterm getInst] getName] 1
    }
  }
  # Later checks in this session read the limit itself again.
  set_max_transition $limit [current_design]

  set out [open $file w]
  foreach name $clock_pins {
    puts $out "$name left: on the clock network"
  }
  set inserted 0
  set sized 0
  set present [llength [get_cells -quiet slew_split_*]]
  dict for {net_name iterms} $slow {
    set net [$block findNet $net_name]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getBBox]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [$bterm getBBox]
      }
    }
    if {$driver eq ""} {
      error "split_slow_loads: net $net_name has no driver"
    }
    lassign [box_centre $driver] dx dy
    set loads {}
    set xs {}
    set ys {}
    foreach load $iterms {
      lassign $load iterm name
      lassign [box_centre [[$iterm getInst] getBBox]] x y
      lappend loads [list $name $x $y]
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set groups {}
    set group {}
    set start 0
    foreach load [lsort -integer -index $axis $loads] {
      set at [lindex $load $axis]
      if {[llength $group] && ([llength $group] >= $size || $at - $start > $span * $dbu)} {
        lappend groups $group
        set group {}
      }
      if {![llength $group]} {
        set start $at
      }
      lappend group $load
    }
    lappend groups $group
    foreach group $groups {
      set cx 0
      set cy 0
      set pins {}
      set names {}
      foreach load $group {
        lassign $load name x y
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
        # One name at a time: a list of names reaches the pin finder with its escapes doubled.
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
          error "split_slow_loads: no pin $name"
        }
        lappend pins $pin
        lappend names $name
      }
      set cx [expr {$cx / [llength $group]}]
      set cy [expr {$cy / [llength $group]}]
      if {abs($cx - $dx) + abs($cy - $dy) > $span * $dbu} {
        set cx [expr {($cx + $dx) / 2}]
        set cy [expr {($cy + $dy) / 2}]
      }
      set name slew_split_$inserted
      insert_buffer -net $net_name -load_pins $pins -buffer_cell $cell \
        -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      puts $out [format "%s net %s loads %d at %.2f %.2f: %s" $name $net_name [llength $pins] \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [join $names]]
      incr inserted
    }
  }
  # Route-5: a NOR2x1 reached its two split buffers at 393 ps. The next drive of the same cell and flavour that
  # the flow may use takes its place.
  set database [$block getDataBase]
  foreach name [expr {$size_drivers ? [dict keys $weak] : {}}] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)x([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $master -> base drive flavour]} {
      error "split_slow_loads: no drive to read in $master of $name"
    }
    set stronger ""
    foreach next {2 3 4 5 6 8 10 12 16} {
      foreach suffix {"" f} {
        set candidate ${base}x$next${suffix}_ASAP7_75t_$flavour
        if {$stronger eq "" && $next > $drive && [$database findMaster $candidate] ne "NULL" &&
            ![dont_use_master $candidate]} {
          set stronger $candidate
        }
      }
    }
    if {$stronger eq ""} {
      puts $out "$name $master has no stronger drive"
      continue
    }
    replace_cell [get_cells $name] $stronger
    puts $out "$name sized from $master to $stronger"
    incr sized
  }
  close $out
  set now [llength [get_cells -quiet slew_split_*]]
  if {$now != $present + $inserted} {
    error "split_slow_loads: $inserted buffers meant beside $present from before, $now in the design"
  }
  return [list [dict size $slow] $inserted $sized]
}
