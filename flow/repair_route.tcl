source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/clock_report.tcl
stage_start repair_route 5_4_reroute.odb
set ::clock_tree_built 1
load_stage $build_dir/5_3_repair.odb {SS FF}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]

# ALL WIRES
# The repair stages leave the nets that they changed without wires. Routed beside the old wires, those nets stopped
# the router on pins without access points (DRT-1231) twice in route-3, on flops whose nets the repair had not
# touched. Every signal and clock net therefore loses its wires here and is routed again on its guides: the
# global route of the routing stage, and the incremental one of the repair stages for the changed nets.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "REPAIR wires of $destroyed nets removed, every net routed on its guides"

# DETAILED ROUTE
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "REPAIR $violations violations after detailed routing"
if {$violations > 0} {
  write_db $build_dir/5_4_reroute-failed.odb
  error "detailed routing left $violations violations, see $report_dir/drc.rpt"
}
check_supplies $report_dir
stage_finish

# REPORTS
# Extraction drops the router's patches from the wires, so it runs on a copy, after the database is written.
write_db $build_dir/5_4_reroute_copy.odb
exec env EXTRACT_DB=$build_dir/5_4_reroute_copy.odb EXTRACT_SPEF=$build_dir/5_4_reroute.spef \
  openroad -no_init -no_splash -threads [sta::thread_count] -exit $flow_dir/extract.tcl \
  > $build_dir/logs/extract_5_4_reroute.log 2>@1
file delete $build_dir/5_4_reroute_copy.odb
read_spef $build_dir/5_4_reroute.spef
report_stage_timing $report_dir
report_check_types -max_slew -max_capacitance -violators > $report_dir/electrical.txt
report_clock_tree $report_dir/clock_tree.txt
