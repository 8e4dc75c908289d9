set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir [file normalize [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_dir/build/flow"}]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/settings.tcl
suppress_message STA 1212

proc stage_start {name database} {
  set ::stage_name $name
  set ::stage_database $database
  set ::stage_clock [clock milliseconds]
  set ::report_dir $::build_dir/reports/$name
  file mkdir $::report_dir
}

proc step_done {name} {
  puts [format "STEP %s done at %.0f s" $name [expr {([clock milliseconds] - $::stage_clock) / 1000.0}]]
}

proc stage_finish {} {
  set seconds [expr {([clock milliseconds] - $::stage_clock) / 1000.0}]
  write_db $::build_dir/$::stage_database
  set out [open $::build_dir/logs/$::stage_name.time w]
  puts $out [format "%s %.1f s" $::stage_name $seconds]
  close $out
  puts [format "STAGE %s done in %.1f s" $::stage_name $seconds]
}

# Liberty of every threshold voltage in use and of the macros, at one corner (SS, TT or FF). The kit holds a
# second, newer release of one library at FF whose arcs differ from the other corners, so each family takes the
# release that every corner has.
proc library_files {corner} {
  set nldm $::platform_dir/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob $nldm/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*]]
      lappend files [lindex $found 0]
    }
  }
  foreach master [list {*}$::context_masters $::bank_master $::log_master] {
    lappend files $nldm/$master.lib
  }
  return $files
}

proc read_libraries {corner} {
  foreach lib [library_files $corner] {
    read_liberty $lib
  }
}

# The SDC is read with its warnings captured, and any warning (an object that matches nothing, above all) stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set said [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $said]
  if {[llength $warnings]} {
    error "[file tail $sdc] gave [llength $warnings] warning(s):\n[join $warnings \n]"
  }
}

# Repair after the clock tree sees the slow corner for setup and the fast one for hold, each with its own
# Liberty. Earlier stages load the slow corner alone.
proc read_corner_libraries {corners} {
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach lib [library_files $corner] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}

# Stages after the clock tree set ::clock_tree_built first, so that the SDC's port budgets count from the
# tree's mean arrival.
proc load_stage {db {corners SS}} {
  if {$corners eq "SS"} {
    read_libraries SS
  } else {
    read_corner_libraries $corners
  }
  read_db $db
  read_constraints $::project_dir/constraints/rac_func.sdc
  source $::platform_dir/setRC.tcl
  # The kit gives M8 and M9 no resistance, which the grid analysis needs.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::env(FLOW_DONT_USE)
}

# TIMING AND AREA SUMMARY
# SS libraries, 5% derates with 10% on the macros, and the setup and hold uncertainty all come from the SDC. A
# problem found by check_setup stops the stage after the reports are written.
proc report_stage_timing {report_dir} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set setup_problems [string trim [utl::teeStringEnd]]
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/setup_paths.txt
  report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack -format end \
    -digits 1 > $report_dir/setup_endpoints.txt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/hold_paths.txt

  # SUMMARY
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  foreach kind {cell tap macro} {
    set count($kind) 0
    set area($kind) 0.0
  }
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getName] eq $::tap_master} {
      set kind tap
    } else {
      set kind cell
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [um [$master getWidth]] * [um [$master getHeight]]}]
  }

  set summary [open $report_dir/summary.txt w]
  puts $summary [format "setup WNS %.1f ps, TNS %.1f ps, %d violating endpoints" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max]]
  set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
  puts $summary [format "hold WNS %.1f ps, %d violating endpoints (%s)" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count min] $clocks]
  puts $summary [format "cells %d (%.1f um2), taps %d (%.1f um2), macros %d (%.1f um2), core %.1f um2" \
    $count(cell) $area(cell) $count(tap) $area(tap) $count(macro) $area(macro) $core_area]
  puts $summary [format "utilization %.2f%% with taps and macros" \
    [expr {100 * ($area(cell) + $area(tap) + $area(macro)) / $core_area}]]
  puts $summary [format "SLVT %d of %d cells, %.1f%%" $slvt $count(cell) [expr {100.0 * $slvt / $count(cell)}]]
  close $summary
  puts [read [open $report_dir/summary.txt]]

  if {$setup_problems ne ""} {
    write_db $::build_dir/$::stage_name-failed.odb
    error "check_setup found problems:\n$setup_problems"
  }
}

# Hold repair with scan_en free, so that the shift paths into every scan input are mended as well, and the
# functional case on scan_en restored after it.
proc repair_hold_with_scan {buffer_percent} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $buffer_percent
  set_case_analysis 0 [get_ports scan_en]
}

# Instances of the given masters whose names match the pattern, in dictionary order of their names.
proc macro_instances {masters {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Every macro fixed, inside the core, on the manufacturing grid and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend problems "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "[$inst getName] is outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && [$near xMin] < [$box xMax] && [$near xMax] > [$box xMin] &&
          [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
        lappend problems "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend problems "no macros found"
  }
  if {[llength $problems]} {
    error "illegal macros:\n[join $problems \n]"
  }
}

# Every supply pin on its net, and each net one connected grid.
proc check_supplies {report_dir} {
  global_connect
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/$net.unconnected.txt
  }
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins are on no net, first [lindex $unconnected 0]"
  }
}

# Every switching signal port on a net of its own, driven by or driving one buffer and nothing else, and no net
# that carries a port's name apart from that port. Clock ports wait for the tree, unread inputs have no net, and
# constant outputs are driven by tie cells.
proc check_port_buffers {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set problems {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports ||
        [llength [$net getITerms]] == 0} {
      continue
    }
    set named [$block findNet [$bterm getName]]
    if {$named ne "NULL" && [$named getId] != [$net getId]} {
      lappend problems "net [$named getName] is not on port [$bterm getName]"
    }
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] != 1 || [llength $iterms] != 1} {
      lappend problems "port [$bterm getName] shares its net with [expr {[llength $iterms] + [llength [$net getBTerms]] - 1}] other pins"
      continue
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match TIE* [$master getName]]} {
      lappend problems "port [$bterm getName] meets [$master getName]"
    }
  }
  if {[llength $problems]} {
    error "[llength $problems] port buffer problems, first: [join [lrange $problems 0 4] {; }]"
  }
}
