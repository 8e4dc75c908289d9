source [file join [file dirname [info script]] setup.tcl]
foreach name {VIEW VIEWS_DB VIEWS_OUT VIEWS_LIBERTY VIEWS_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set view $::env(VIEW)
set database $::env(VIEWS_DB)
set out_dir $::env(VIEWS_OUT)
set liberty_dir $::env(VIEWS_LIBERTY)
set rc_dir $::env(VIEWS_RC)
if {![file exists $database]} {
  error "no database $database"
}
file mkdir $out_dir
set clock_tree_built [expr {[info exists ::env(VIEWS_CLOCK_TREE)] && $::env(VIEWS_CLOCK_TREE)}]

# The flow's choice of Liberty files at one corner, each taken from the Liberty folder under its own name or
# without its .gz, so that an updated kit's copies serve as well as the installed files.
proc view_libraries {corner} {
  foreach installed [library_files $corner] {
    set name [file tail $installed]
    set found [glob -nocomplain -directory $::liberty_dir $name [regsub {\.gz$} $name ""]]
    if {![llength $found]} {
      error "no [regsub {\.gz$} $name ""] in $::liberty_dir"
    }
    read_liberty [lindex $found 0]
  }
  puts "VIEWS Liberty at $corner from $::liberty_dir"
}

# The views leave out cells without a function, which have no timing view and no simulation model.
proc remove_physical_cells {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "VIEWS left out $removed taps, fillers and decaps"
}

# An old file is removed first, so that a writer that fails leaves nothing behind.
proc fresh {path} {
  file delete $path
  return $path
}

proc routed_nets {} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  return $routed
}

# The functional constraints without set_driving_cell, because write_timing_model would count the driver of the
# clock ports into every arc of the model.
proc view_constraints {} {
  set source [open $::project_dir/constraints/rac_func.sdc]
  set lines [split [read $source] \n]
  close $source
  set copy $::out_dir/rac_func_views.sdc
  set out [open $copy w]
  puts $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
  close $out
  return $copy
}

switch -glob $view {
  lef {
    read_db $database
    set written [fresh $out_dir/rac.lef]
    write_abstract_lef -bloat_occupied_layers $written
  }

  netlist {
    read_db $database
    remove_physical_cells
    set written [fresh $out_dir/rac.v]
    write_verilog $written
  }

  sdc-* {
    # One mode a session, since a session holds the constraints of one mode.
    set mode [string range $view 4 end]
    if {$mode ni {func shift}} {
      error "no mode $mode: the modes are func and shift"
    }
    view_libraries SS
    read_db $database
    read_constraints $project_dir/constraints/rac_$mode.sdc
    if {$clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    set written [fresh $out_dir/rac_$mode.sdc]
    write_sdc -no_timestamp $written
  }

  spef {
    read_db $database
    set routed [routed_nets]
    if {$routed == 0} {
      error "$database has no routed signal net, so there is nothing to extract"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules
    puts "VIEWS extraction rules $rc_dir/rcx_patterns.rules"
    set written [fresh $out_dir/rac.spef]
    write_spef $written
    puts "VIEWS extracted $routed routed nets"
  }

  lib-* {
    # One corner a session, with that corner's Liberty alone.
    set corner [string toupper [string range $view 4 end]]
    if {$corner ni {SS TT FF}} {
      error "no corner $corner"
    }
    view_libraries $corner
    read_db $database
    remove_physical_cells
    read_constraints [view_constraints]
    if {$clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    # A database before routing has no SPEF and takes estimated parasitics, but a named SPEF must be there.
    set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
    if {$spef ne ""} {
      if {![file exists $spef]} {
        error "no SPEF $spef"
      }
      read_spef $spef
      puts "VIEWS parasitics from $spef"
    } else {
      source $rc_dir/setRC.tcl
      estimate_parasitics -placement
      puts "VIEWS parasitics estimated from placement with $rc_dir/setRC.tcl"
    }
    set written [fresh $out_dir/rac_[string tolower $corner].lib]
    write_timing_model -library_name rac_[string tolower $corner] -cell_name rac $written
  }

  default {
    error "no view $view"
  }
}
# Some writers only report a failure as information, so the file itself is checked.
if {![file exists $written] || [file size $written] == 0} {
  error "$view: nothing written to $written"
}
puts "VIEWS $view written to $written"
