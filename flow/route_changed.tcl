# Detailed route of a database whose changed nets have guides and no wires: the flow's post-route repair and the
# kit-update ECO. ROUTE_STAGE names the stage, ROUTE_IN and ROUTE_OUT the databases in the build folder.
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl
stage_start $::env(ROUTE_STAGE) $::env(ROUTE_OUT)
read_db $build_dir/$::env(ROUTE_IN)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]

# PINS WITHOUT ACCESS
# The router can stop on a pin without an access point on a net that the change did not touch (DRT-1231). An
# attempt after such a stop routes every net again on its guides: the flow's global route for the nets that were
# left alone and the incremental one for the rest. The make rule keeps the pins of the stop in no_access.txt.
set route_all [file exists $report_dir/no_access.txt]
if {$route_all} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "ROUTE every net: $cleared nets lost their wires and are routed on their guides"
}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1
step_done detailed_route
set violations [detailed_route_num_drvs]
puts "ROUTE $violations violations after detailed routing"
if {$violations > 0} {
  write_db $build_dir/[file rootname $::env(ROUTE_OUT)]-failed.odb
  error "detailed routing left $violations violations, see $report_dir/drc.rpt"
}
stage_finish
