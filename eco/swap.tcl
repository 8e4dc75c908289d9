set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow setup.tcl]
source $eco_dir/common.tcl
use_kit $::env(ECO_KIT)
stage_start eco_swap 7_3_swap.odb
set ::clock_tree_built 1
load_stage $build_dir/7_2_route.odb {SS FF}
set block [ord::get_db_block]

# THRESHOLD SWAPS ON THE ROUTED WIRES
# The repair before routing works on estimates for the nets that it changes, and some of those nets came out of
# the router much longer, above all the bank write data in the channels. The last misses are taken by threshold
# swaps timed on the extraction of the routed design: a swap keeps the footprint, the pins and every wire. The
# extraction drops the router's patches from this session's database, so the swaps are applied to a fresh copy
# of the routed database, which is the one written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_2_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/7_2_route.spef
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
# incremental global route is opened, though no net is routed again.
global_route -start_incremental
set swap_setup_margin 10                    ;# ps
repair_timing -setup -sequence vt_swap -setup_margin $swap_setup_margin -repair_tns 100
step_done swap
report_stage_timing $report_dir

# APPLY TO THE ROUTED COPY
set routed [load_block $build_dir/7_2_route.odb]
set database [$routed getDataBase]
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
  set master [$database findMaster $now]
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
puts "ECO $count threshold swaps on the routed wires"
odb::write_db $database $build_dir/$stage_database
set out [open $build_dir/logs/$stage_name.time w]
puts $out [format "%s %.1f s" $stage_name [expr {([clock milliseconds] - $stage_clock) / 1000.0}]]
close $out
