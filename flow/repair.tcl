source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/grt.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/repair.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/repair_common.tcl
stage_start repair 5_3_repair.odb
set ::clock_tree_built 1
load_repair_stage $build_dir/5_2_shift.odb {SS FF} $project_dir/constraints/rac_func.sdc

# REPAIR
# The design is extracted after the shift-mode hold repair (the few nets that it changed have no wires yet), and
# slew, capacitance, setup at SS and hold at FF are repaired in functional mode on the extracted parasitics. Only
# the new and changed cells are placed, and the nets that they touch lose their wires and get new guides.
extract 5_3_repair_input
report_stage_timing $report_dir
foreach report {summary setup_paths hold_paths setup_endpoints} {
  file rename -force $report_dir/$report.txt $report_dir/${report}_before.txt
}

set before [snapshot]
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
step_done repair
report_stage_timing $report_dir

place_and_guide_changes $before
stage_finish
