# Procedures shared by the post-route repair stages (repair_shift.tcl and repair.tcl): extraction of the database
# in hand, the record of what a repair changed, and the placement and global routing of the changed cells and nets.

# A stage after the route loads the database with the corners named and the constraints of one mode.
proc load_repair_stage {db corners sdc} {
  read_corner_libraries $corners
  read_db $db
  read_constraints $sdc
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::env(FLOW_DONT_USE)
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock M4-$::max_signal_layer
  foreach {layer adjustment} $::repair_routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Extraction drops the router's patches from the wires, so it runs in a session of its own on a written copy.
# Every net takes a placement estimate first, which the SPEF replaces on the nets that it holds: the nets that a
# repair makes or changes are estimated again, where without it they had no wire at all (route-4's first trial
# buffered long nets as if they had none, and the routed result missed setup by 110.8 ps).
proc extract {name} {
  write_db $::build_dir/$name.odb
  exec env EXTRACT_DB=$::build_dir/$name.odb EXTRACT_SPEF=$::build_dir/$name.spef \
    openroad -no_init -no_splash -threads [sta::thread_count] -exit $::flow_dir/extract.tcl \
    > $::build_dir/logs/extract_$name.log 2>@1
  estimate_parasitics -placement
  read_spef $::build_dir/$name.spef
  file delete $::build_dir/$name.odb
}

# A repair stage's parasitics: REPAIR_SPEF when it is set (the ECO hands its own extraction on), else a new
# extraction of the database in hand, with placement estimates for the nets that have no wires yet. The SDC is
# read again after them, because its port budgets count from the mean clock arrival.
proc read_repair_parasitics {sdc} {
  if {[info exists ::env(REPAIR_SPEF)]} {
    estimate_parasitics -placement
    foreach corner {ss ff} {
      read_spef -corner $corner $::env(REPAIR_SPEF)
    }
  } else {
    extract [file rootname $::env(REPAIR_OUT)]_input
  }
  read_constraints $sdc
}

# Master and origin of every instance, and the pins of every net, to find what a repair changed.
proc snapshot {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# Nets whose pins changed, or that reach an instance that is new, resized or moved.
proc changed_nets {before} {
  lassign $before insts nets
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name] || [dict get $insts $name] ne [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
      dict set touched $name 1
    }
  }
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    set reaches_touched 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      lappend pins $inst_name/[[$iterm getMTerm] getName]
      if {[dict exists $touched $inst_name]} {
        set reaches_touched 1
      }
    }
    if {$reaches_touched || ![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [lsort $pins]} {
      lappend changed $net
    }
  }
  return [list [dict size $touched] $changed]
}

# Cells that the repair left alone stay where they are while the new and resized ones are legalised; the nets that
# reach a changed cell lose their wires and get new guides, for the detailed route of the last repair stage.
proc place_and_guide_changes {before} {
  lassign $before insts
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts $name] &&
        [dict get $insts $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  lassign [changed_nets $before] cells nets
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::report_dir/congestion.rpt
  puts "REPAIR $cells cells new, resized or moved, [llength $nets] nets to route again"
  check_supplies $::report_dir
  if {[catch {check_placement -verbose} message]} {
    write_db $::build_dir/[file rootname $::stage_database]-failed.odb
    error "check_placement: $message"
  }
}
