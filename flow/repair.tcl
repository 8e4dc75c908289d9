# Functional repair on a routed database: the flow's stage after the shift-mode repair, and the kit-update ECO's
# repair on its routed database (ECO_KIT). REPAIR_STAGE names the stage, REPAIR_IN and REPAIR_OUT the databases in
# the build folder; REPAIR_SPEF, when set, is an extraction of REPAIR_IN to read in place of a new one.
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/repair.tcl
source $flow_dir/settings/slew.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/repair_common.tcl
source $flow_dir/slew_split.tcl
if {[info exists ::env(ECO_KIT)]} {
  source $project_dir/eco/common.tcl
  use_kit $::env(ECO_KIT)
}
stage_start $::env(REPAIR_STAGE) $::env(REPAIR_OUT)
set ::clock_tree_built 1
load_repair_stage $build_dir/$::env(REPAIR_IN) {SS FF} $project_dir/constraints/rac_func.sdc

# PARASITICS
read_repair_parasitics $project_dir/constraints/rac_func.sdc
report_stage_timing $report_dir
foreach report {summary setup_paths hold_paths setup_endpoints} {
  file rename -force $report_dir/$report.txt $report_dir/${report}_before.txt
}
report_check_types -max_slew -violators > $report_dir/slew_before.txt

# REPAIR
# repair_design mends slew and capacitance on its Steiner estimate of a net, which lies under the routed wire of a
# net that the router took round the macros, so the loads that are slow on the extraction itself are split off
# behind buffers as well (flow/slew_split.tcl). Setup is repaired at SS with the kit update's loss as margin, and
# hold at FF with scan_en free.
set before [snapshot]
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
lassign [split_slow_loads $slew_limit $slew_split_margin $slew_split_span $slew_split_size $slew_split_cell 1 \
           $report_dir/splits.txt] nets buffers drivers
puts "REPAIR $buffers buffers split slow loads off $nets nets, $drivers drivers sized"
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_hold_with_scan 5
step_done repair
report_stage_timing $report_dir
report_check_types -max_slew -violators > $report_dir/slew_after.txt

place_and_guide_changes $before
stage_finish
