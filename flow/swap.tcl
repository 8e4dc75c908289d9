# Threshold swaps on a routed database: the flow's last stage before finishing, and the kit-update ECO's, on the
# updated kit (ECO_KIT). SWAP_STAGE names the stage, SWAP_IN and SWAP_OUT the databases in the build folder.
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/db_util.tcl
if {[info exists ::env(ECO_KIT)]} {
  source $project_dir/eco/common.tcl
  use_kit $::env(ECO_KIT)
}
set routed_db $build_dir/$::env(SWAP_IN)
set routed_spef [file rootname $routed_db].spef
stage_start $::env(SWAP_STAGE) $::env(SWAP_OUT)
set ::clock_tree_built 1
load_stage $routed_db {SS FF}
set block [ord::get_db_block]

# THRESHOLD SWAPS ON THE ROUTED WIRES
# The repair before routing works on estimates for the nets that it changes, and some nets came out of the
# router much longer, above all the bank write data in the channels (route-4). The last misses are taken by
# threshold swaps timed on the extraction of the routed design: a swap keeps the footprint, the pins and every
# wire. The extraction drops the router's patches from this session's database, so the swaps are applied to a
# fresh copy of the routed database, which is the one written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $routed_spef
foreach corner {ss ff} {
  read_spef -corner $corner $routed_spef
}
read_constraints $project_dir/constraints/rac_func.sdc
report_stage_timing $report_dir
file rename -force $report_dir/summary.txt $report_dir/summary_before.txt
file rename -force $report_dir/setup_paths.txt $report_dir/setup_paths_before.txt

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The router's callbacks on a swapped cell crash without its data (GRouteDbCbk::instItermsDirty), so the
# incremental global route is opened, though no net is routed again. Only master changes reach the routed copy
# below, so the repair may not swap pins: on the ECO of route-9 one pin swap left the session at -16.8 ps of
# setup at SS where the written database read -115.0 ps. On route-9's own database the stage wrote the same
# database with and without pin swaps allowed, since it swapped none.
global_route -start_incremental
set swap_setup_margin 10                    ;# ps
repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin $swap_setup_margin -repair_tns 100

# The last pass of the repair may also size a cell up (route-5: one buffer from BUFx3 to BUFx4f), which would
# need new wires. Such a cell goes back to its own size in the flavour that the repair chose, is held, and the
# swaps run again.
set database [$block getDataBase]
for {set round 1} {1} {incr round} {
  set resized {}
  foreach inst [$block getInsts] {
    set was [$database findMaster [dict get $masters [$inst getName]]]
    if {![same_footprint $was [$inst getMaster]]} {
      lappend resized $inst
    }
  }
  if {![llength $resized]} {
    break
  }
  if {$round > 3} {
    error "threshold swaps still resize [llength $resized] cells after three rounds"
  }
  foreach inst $resized {
    set was [[$database findMaster [dict get $masters [$inst getName]]] getName]
    set flavour [regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {}]
    set back [regsub {_ASAP7_75t_[A-Z]+$} $was _ASAP7_75t_$flavour]
    if {[$database findMaster $back] eq "NULL" || ![same_footprint [$database findMaster $was] [$database findMaster $back]]} {
      set back $was
    }
    set cell [get_cells [$inst getName]]
    puts "SWAP [$inst getName] sized to [[$inst getMaster] getName], set to $back and held"
    replace_cell $cell $back
    set_dont_touch $cell
  }
  repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin $swap_setup_margin -repair_tns 100
}
step_done swap

# HOLD BY SLOWER FLAVOURS
# A short path that the slow-load rounds made faster can miss hold at FF by a few ps (route-5: -1.2 ps on two
# paths through a sized driver and two split buffers into the bank-channel registers). A cell on such a path takes
# the next slower flavour of its footprint, SLVT to LVT or LVT to RVT, while the setup slack through it stays
# above the margin by the step's allowance; the wires stay as they are.
set hold_swap_allowance 15                  ;# ps of setup slack beyond the margin that a slower cell may take
set slower {SL L L R}
set held_paths 0
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavour] || ![dict exists $slower $flavour]} {
        continue
      }
      set target $stem[dict get $slower $flavour]
      set inst [$block findInst [get_full_name $cell]]
      if {[$database findMaster $target] eq "NULL" || [$inst isDoNotTouch] ||
          ![same_footprint [$inst getMaster] [$database findMaster $target]]} {
        continue
      }
      if {[get_property $pin slack_max] < $swap_setup_margin + $hold_swap_allowance} {
        continue
      }
      replace_cell $cell $target
      puts "SWAP [get_full_name $cell] from $master to $target for hold"
      incr changed
      break
    }
  }
  if {!$changed} {
    break
  }
  incr held_paths $changed
}
puts "SWAP $held_paths slower flavours for hold, [llength [find_timing_paths -path_delay min -slack_max 0 \
  -group_path_count 1000 -endpoint_path_count 1]] hold paths left"
step_done hold
report_stage_timing $report_dir

# APPLY TO THE ROUTED COPY
set routed [load_block $routed_db]
set routed_database [$routed getDataBase]
set swaps [open $report_dir/swaps.txt w]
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
odb::write_db $routed_database $build_dir/$stage_database
set out [open $build_dir/logs/$stage_name.time w]
puts $out [format "%s %.1f s" $stage_name [expr {([clock milliseconds] - $stage_clock) / 1000.0}]]
close $out
