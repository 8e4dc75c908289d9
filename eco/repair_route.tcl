set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow setup.tcl]
source $eco_dir/common.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/grt.tcl
source $flow_dir/settings/repair.tcl
source $flow_dir/settings/slew.tcl
source $flow_dir/repair_common.tcl
source $flow_dir/slew_split.tcl
source $eco_dir/clock_guard.tcl
use_kit $::env(ECO_KIT)
stage_start eco_repair_route 7_4_repair.odb
set ::clock_tree_built 1

# REPAIR ON THE ROUTED ECO
# As the flow's post-route repair (flow/repair.tcl), on the ECO's routed and swapped database at the raised
# capacitance. The first repair reads the frozen design's extraction and estimates the nets that it changes from
# their placement; on route-9 the routed result then missed setup at SS by 69.3 ps before its threshold swaps and
# by 29.9 ps after them, on the long nets that the slow-load split had cut (bank 0's write data from
# u_rec_store.rq_held[0]). This stage reads the extraction of the routed ECO itself (ECO_ROUTE_SPEF, written by a
# session of its own, since extraction drops the router's patches), repairs slew, setup at SS with the flow's
# post-route margin and hold at FF, places the changed cells and gives the nets that they touch new guides. The
# first repair's splits left 24 pins over the slew limit at SS on the routed wires (worst 576.2 ps, on nets that
# its split buffers drive), so the slow loads are split off again here, off the clock network.
load_repair_stage $build_dir/7_3_swap.odb {SS FF} $project_dir/constraints/rac_func.sdc
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_ROUTE_SPEF)
}
# The port budgets count from the mean clock arrival, which the SDC takes when it is read.
read_constraints $project_dir/constraints/rac_func.sdc
report_stage_timing $report_dir
foreach report {summary setup_paths hold_paths setup_endpoints} {
  file rename -force $report_dir/$report.txt $report_dir/${report}_before.txt
}

set before [snapshot]
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set cells_before [cell_snapshot [ord::get_db_block]]
lassign [split_slow_loads $slew_limit $slew_split_margin $slew_split_span $slew_split_size $slew_split_cell 1 \
           $report_dir/splits.txt] nets buffers drivers
puts "ECO $buffers buffers split slow loads off $nets nets, $drivers drivers sized"
lassign [undo_clock_splits $cells_before $report_dir/splits.txt] unsplit restored
puts "ECO $unsplit split buffers taken off clock nets, $restored clock network drivers restored"
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
step_done repair
report_stage_timing $report_dir

place_and_guide_changes $before
stage_finish
