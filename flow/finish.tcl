source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/finish.tcl
source $flow_dir/clock_report.tcl
stage_start finish 6_final.odb
set ::clock_tree_built 1
load_stage $build_dir/5_7_swap.odb {SS FF}

# FILLERS
# Decaps go first, so that the space beside the cells carries capacitance between the rails. Each threshold
# voltage has its own implant, and a gap beside a cell takes fillers of that cell's flavour.
set fillers {}
foreach vt {L R SL} {
  foreach master $filler_masters {
    lappend fillers [regsub {_L$} $master _$vt]
  }
}
filler_placement $fillers
check_placement -verbose
check_supplies $report_dir
step_done fillers

# PORTS
check_port_buffers

# FINAL VIEWS
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
write_sdc -no_timestamp $build_dir/6_final.sdc

# Extraction drops the router's patches from the wires, so the database is written before it.
stage_finish

# REPORTS
# Parasitics come from the platform's extraction rules, one pass for each corner loaded.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_stage_timing $report_dir
report_clock_tree $report_dir/clock_tree.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/electrical.txt
puts "FINISH [regexp -all -line {VIOLATED} [read [open $report_dir/electrical.txt]]] pins over a slew or capacitance limit"
