source [file join [file dirname [info script]] setup.tcl]
stage_start place 3_place.odb
load_stage $build_dir/2_pdn.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

# NETLIST CLEAN-UP
# Synthesis buffers go, since the placer sizes and buffers with real distances. Every switching port then gets a
# buffer of its own.
repair_tie_fanout -separation 0.54 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0.54 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
remove_buffers
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# Timing-driven for the tracker loop and the bank convergence, routability-driven for the 256-bit taps and the
# 512 bits of bank data that converge on the response checker.
global_placement -timing_driven -routability_driven -density $place_density

# ELECTRICAL AND TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer" -skip_vt_swap

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_problems [string trim [utl::teeStringEnd]]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.txt

with_output_to_variable summary {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}
puts $summary

if {$setup_problems ne ""} {
  write_db $build_dir/3_place-failed.odb
  error "check_setup found problems:\n$setup_problems"
}
stage_finish
