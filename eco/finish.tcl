set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow setup.tcl]
source $eco_dir/common.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/clock_report.tcl
use_kit $::env(ECO_KIT)
stage_start eco_finish 7_eco.odb
set ::clock_tree_built 1
load_stage $build_dir/$::env(ECO_FINISH_IN) {SS FF}
set block [ord::get_db_block]

# FILLERS
# As in the flow's finishing stage, decaps first and each gap in the flavour of the cell beside it. Fillers that
# the frozen database still holds go first, since a threshold swap may have changed their neighbours' flavour.
remove_fillers
set fillers {}
foreach vt {L R SL} {
  foreach master $filler_masters {
    lappend fillers [regsub {_L$} $master _$vt]
  }
}
filler_placement $fillers
check_placement -verbose
check_supplies $report_dir
step_done fillers

# NET NAMES
# A net that holds a port's name while the port is on another net would short to the port in the netlist, so it
# takes a new name.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne "NULL" && [$net getId] != [[$bterm getNet] getId]} {
    puts "ECO net [$net getName] renamed, since port [$bterm getName] is on [[$bterm getNet] getName]"
    $net rename "[$bterm getName]_driver"
  }
}

# FROZEN FRAME
# The outline, every pin shape and every macro must be where the frozen database has them.
set frozen [load_block $build_dir/6_final.odb]
set changes [frame_changes [layout_frame $frozen] [layout_frame $block]]
if {[llength $changes]} {
  write_db $build_dir/7_eco-failed.odb
  error "the ECO moved [llength $changes] parts of the frozen frame:\n[join [lrange $changes 0 19] \n]"
}
puts "ECO outline, [llength [$block getBTerms]] pins and the macros unchanged"

# BANNED CELLS
set found [banned_instances $block [read_banned $::env(ECO_KIT)/banned.txt]]
set left 0
dict for {kind names} $found {
  incr left [llength $names]
}
if {$left} {
  write_db $build_dir/7_eco-failed.odb
  error "$left banned instances are left: [format_kinds $found]"
}

# COUNTS
# Against the frozen database: cells without function are left out, and a net counts as rerouted when its wire
# differs in size or extent.
set before [cell_snapshot $frozen]
set after [cell_snapshot $block]
set added 0
set resized 0
set moved 0
dict for {name now} $after {
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  set was [dict get $before $name]
  incr resized [expr {[lindex $was 0] ne [lindex $now 0]}]
  incr moved [expr {[lrange $was 1 end] ne [lrange $now 1 end]}]
}
set removed 0
foreach name [dict keys $before] {
  incr removed [expr {![dict exists $after $name]}]
}
# A wire's bounding box comes back as an optional that Tcl cannot read, so a net's wire is known by its length and
# its number of shapes and vias.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire length] [$wire count]]
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set old [$frozen findNet [$net getName]]
  if {$old eq "NULL" || [wire_signature $old] ne [wire_signature $net]} {
    incr rerouted
  }
}
set counts [open $report_dir/counts.txt w]
puts $counts "cells added $added, removed $removed, resized $resized, moved $moved"
puts $counts "nets rerouted $rerouted"
puts $counts "banned instances replaced: [format_kinds [banned_instances $frozen [read_banned $::env(ECO_KIT)/banned.txt]]]"
close $counts
puts [string trim [read [open $report_dir/counts.txt]]]
step_done counts

# FINAL VIEWS
write_def $build_dir/7_eco.def
write_verilog $build_dir/7_eco.v
write_verilog -include_pwr_gnd $build_dir/7_eco_pg.v
write_sdc -no_timestamp $build_dir/7_eco.sdc

# Extraction drops the router's patches from the wires, so the database is written before it.
stage_finish

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/7_eco.spef
}
read_constraints $project_dir/constraints/rac_func.sdc
report_stage_timing $report_dir
report_clock_tree $report_dir/clock_tree.txt
