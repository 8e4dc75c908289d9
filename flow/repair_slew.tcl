source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/grt.tcl
source $flow_dir/settings/slew.tcl
source $flow_dir/repair_common.tcl
source $flow_dir/slew_split.tcl
# Two rounds, each followed by a detailed route of the changed nets: SLEW_STAGE names the stage, SLEW_IN and
# SLEW_OUT the databases in the build folder, and SLEW_SIZE_DRIVERS (0 or 1) whether a slow driver takes a
# stronger drive.
stage_start $::env(SLEW_STAGE) $::env(SLEW_OUT)
set ::clock_tree_built 1
load_repair_stage $build_dir/$::env(SLEW_IN) {SS FF} $project_dir/constraints/rac_func.sdc

# SLOW LOADS
# Every net was routed again after the last repair, and route-4 came out with 53 pins over the slew limit at SS,
# on nets that the router took round the macros. Those loads, and any within the margin of the limit, are split
# off their nets behind buffers, timed on the extraction of the routed design. The buffers are placed with the
# other cells held, and the nets that they touch lose their wires and get new guides, for the next stage's
# detailed route.
extract [file rootname $::env(SLEW_OUT)]_input
report_stage_timing $report_dir
foreach report {summary setup_paths hold_paths setup_endpoints} {
  file rename -force $report_dir/$report.txt $report_dir/${report}_before.txt
}
report_check_types -max_slew -violators > $report_dir/slew_before.txt

set before [snapshot]
global_route -start_incremental
lassign [split_slow_loads $slew_limit $slew_split_margin $slew_split_span $slew_split_size $slew_split_cell \
           $::env(SLEW_SIZE_DRIVERS) $report_dir/splits.txt] nets buffers drivers
puts "SLEW $buffers buffers split slow loads off $nets nets, $drivers drivers sized"
step_done split

# HOLD
# A buffer ahead of a slow load also takes the long wire's delay off short paths: in the first trial two scan
# links went from +0.6 to -2.2 ps of hold at FF. Hold is repaired again as in the functional repair, with scan_en
# left free so that the shift paths are mended too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
step_done hold
report_check_types -max_slew -violators > $report_dir/slew_after.txt
report_stage_timing $report_dir

place_and_guide_changes $before
stage_finish
