set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow setup.tcl]
source $eco_dir/common.tcl
source $flow_dir/settings/route.tcl
stage_start eco_route 7_2_route.odb
read_db $build_dir/7_1_shift.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]

# PINS WITHOUT ACCESS
# The router can stop on a pin without an access point on a net that the ECO did not touch (DRT-1231). In route-3
# the flow's post-route repair stopped so twice, the second time after the first pin's net had lost its wires, so
# an attempt after such a stop routes every net again on its guides: the flow's global route for the nets that
# the ECO left alone and the ECO's incremental one for the rest. The make rule keeps the pins of the stop.
if {[file exists $report_dir/no_access.txt]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "ECO after a stop on pins without access, $cleared nets lost their wires and are routed on their guides"
}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1
step_done detailed_route
set violations [detailed_route_num_drvs]
puts "ECO $violations violations after detailed routing"
if {$violations > 0} {
  write_db $build_dir/7_2_route-failed.odb
  error "detailed routing left $violations violations, see $report_dir/drc.rpt"
}
stage_finish
