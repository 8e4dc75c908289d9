set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow setup.tcl]
source $eco_dir/common.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/grt.tcl
source $flow_dir/settings/repair.tcl
source $flow_dir/repair_common.tcl
source $flow_dir/swap_common.tcl
use_kit $::env(ECO_KIT)
stage_start eco_shift 7_1_shift.odb
set ::clock_tree_built 1

# SHIFT MODE
# As the flow's shift-mode stage (flow/repair_shift.tcl), after the functional repair: hold in shift mode, where
# clk and ring_clk are timed in phase, is repaired at the raised capacitance. The case holds the scan flops' SE
# pins rather than the scan_en port, so that the registers behind the clock gates stay timed.
load_repair_stage $build_dir/7_1_repair.odb {SS FF} $project_dir/constraints/rac_shift.sdc
set block [ord::get_db_block]

# PARASITICS
# As in the functional repair: the frozen design's extraction with the raised capacitance for the nets that it
# holds, and placement estimates with the kit's scaled wire RC for the nets that the ECO made or changed. The SDC
# is read again after them, since its port budgets count from the mean clock arrival.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints $project_dir/constraints/rac_shift.sdc
puts "ECO scan enable held at 1 on [hold_scan_enables] scan flops"

proc shift_hold {name} {
  set violators [llength [sta::find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0]]
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $::report_dir/hold_paths_$name.txt
  puts [format "ECO shift hold %s: WNS %.1f ps, %d violating endpoints" $name \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $violators]
}

# REPAIR
shift_hold before
set before [snapshot]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
step_done repair
shift_hold after
place_and_guide_changes $before
stage_finish
