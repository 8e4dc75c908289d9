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

# Liberty of every threshold voltage in use and of the macros, at one corner (SS, TT or FF).
proc read_libraries {corner} {
  set nldm $::platform_dir/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $nldm/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  foreach master [list {*}$::context_masters $::bank_master $::log_master] {
    read_liberty $nldm/$master.lib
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

proc load_stage {db} {
  read_libraries SS
  read_db $db
  read_constraints $::project_dir/constraints/rac_func.sdc
  source $::platform_dir/setRC.tcl
  # The kit gives M8 and M9 no resistance, which the grid analysis needs.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::env(FLOW_DONT_USE)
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
