# Hold repair in shift mode on a routed database: the flow's stage after the detailed route, and the kit-update
# ECO's after its functional repair (ECO_KIT). REPAIR_STAGE names the stage, REPAIR_IN and REPAIR_OUT the databases
# in the build folder; REPAIR_SPEF, when set, is an extraction of REPAIR_IN to read in place of a new one.
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/repair.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/clock_balance.tcl
source $flow_dir/repair_common.tcl
source $flow_dir/swap_common.tcl
if {[info exists ::env(ECO_KIT)]} {
  source $project_dir/eco/common.tcl
  use_kit $::env(ECO_KIT)
}
stage_start $::env(REPAIR_STAGE) $::env(REPAIR_OUT)
set ::clock_tree_built 1

# SHIFT MODE
# Shift mode times clk and ring_clk as one group, in phase, with scan_en held high (rac_shift.sdc). Its hold paths
# (the scan inputs into the first flop of each chain, and clk's registers into the first stage of ring_clk's
# synchronizers, which are no scan flops) are timed in no other mode. A session holds the constraints of one
# mode, so the functional repair has a stage of its own (repair.tcl).
load_repair_stage $build_dir/$::env(REPAIR_IN) {SS FF} $project_dir/constraints/rac_shift.sdc

# PARASITICS
read_repair_parasitics $project_dir/constraints/rac_shift.sdc
puts "REPAIR scan enable held at 1 on [hold_scan_enables] scan flops"

# RING CLOCK TRIM
# ring_clk's root chain came out faster on routed wires than on the placement estimate that set its length
# (route-2: 23 ps before clk's mean), so buffers are added to it on the extracted arrivals. The ECO leaves the
# clock tree as the frozen design built it.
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

# REPORT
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

# REPAIR
report_shift_hold before
set before [snapshot]
global_route -start_incremental
if {![info exists ::env(ECO_KIT)]} {
  trim_ring_clock
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
step_done repair
report_shift_hold after
place_and_guide_changes $before
stage_finish
