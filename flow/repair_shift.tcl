source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/grt.tcl
source $flow_dir/settings/repair.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/clock_balance.tcl
source $flow_dir/repair_common.tcl
stage_start repair_shift 5_2_shift.odb
set ::clock_tree_built 1

# SHIFT MODE
# Shift mode times clk and ring_clk as one group, in phase, with scan_en held high (rac_shift.sdc). Its hold paths
# (the scan inputs into the first flop of each chain, and clk's registers into the first stage of ring_clk's
# synchronizers, which are no scan flops) are timed in no other mode, so this stage repairs them on the shift
# constraints, after ring_clk's root is trimmed to clk's mean arrival. The functional repair follows in its own
# session (repair.tcl), because a session holds the constraints of one mode.
load_repair_stage $build_dir/5_route.odb {SS FF} $project_dir/constraints/rac_shift.sdc

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so with the SDC's case on the
# scan_en port the registers behind the clock gates would go untimed here (sign-off times them). The case holds
# the scan flops' SE pins instead, which selects their scan inputs as shift does and leaves the gates passing.
unset_case_analysis [get_ports scan_en]
set scan_enables {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *]] {
  if {[get_property $pin lib_pin_name] eq "SE"} {
    lappend scan_enables $pin
  }
}
set_case_analysis 1 $scan_enables
puts "REPAIR scan enable held at 1 on [llength $scan_enables] scan flops"

# RING CLOCK TRIM
# ring_clk's root chain came out faster on routed wires than on the placement estimate that set its length
# (route-2: 23 ps before clk's mean), so buffers are added to it on the extracted arrivals.
proc trim_ring_clock {} {
  set arrivals [register_arrivals]
  set core [mean_of [dict values [dict get $arrivals clk]]]
  set ring [mean_of [dict values [dict get $arrivals ring_clk]]]
  set count 0
  if {$core - $ring > $::clock_balance_tolerance} {
    set count [expr {int(round(($core - $ring) / $::ring_trim_step))}]
  }
  puts [format "REPAIR ring_clk at %.1f ps and clk at %.1f ps, %d buffers added at ring_clk's root" $ring $core $count]
  for {set index 1} {$index <= $count} {incr index} {
    set port_net [[[ord::get_db_block] findBTerm ring_clk] getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_balance_buffer $loads "ring_clock_trim_$index"
  }
}

# REPAIR
# The stage's report is its own: the stages' common report stops on unconstrained endpoints, and shift mode
# leaves the clock gates' test enables so, since the scan_en port has no budget in it.
proc report_shift_hold {name} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set said [utl::teeStringEnd]
  set out [open $::report_dir/unconstrained_$name.txt w]
  puts $out $said
  close $out
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $::report_dir/hold_paths_$name.txt
  set violators [llength [sta::find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0]]
  puts [format "REPAIR shift hold %s: WNS %.1f ps, %d violating endpoints, %d unconstrained endpoint lines" $name \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $violators [regexp -all -line {^  } $said]]
}

extract 5_2_shift_input
report_shift_hold before
set before [snapshot]
global_route -start_incremental
trim_ring_clock
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
step_done repair
report_shift_hold after
place_and_guide_changes $before
stage_finish
