source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/grt.tcl
source $flow_dir/clock_report.tcl
stage_start grt 5_1_grt.odb
set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb {SS FF}
set_wire_rc -clock -layer $clock_wire_layer

proc reroute_changed_nets {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report
}

# GLOBAL ROUTE
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
step_done global_route
estimate_parasitics -global_routing
report_stage_timing $report_dir
file rename -force $report_dir/summary.txt $report_dir/summary_before_repair.txt
file rename -force $report_dir/setup_paths.txt $report_dir/setup_paths_before_repair.txt

# REPAIR ON ROUTED ESTIMATES
# Slew and capacitance first, since the long nets found here are what the placement estimate missed. Each repair
# runs on fixed routes, and only the nets that it changed are routed again after legalisation.
repair_design
reroute_changed_nets $report_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold_with_scan 15
reroute_changed_nets $report_dir/congestion_repair_timing.rpt
step_done repair

# REPORTS
check_supplies $report_dir
if {[catch {check_placement -verbose} message]} {
  write_db $build_dir/5_1_grt-failed.odb
  error "check_placement: $message"
}
estimate_parasitics -global_routing
report_stage_timing $report_dir
report_clock_tree $report_dir/clock_tree.txt
stage_finish
