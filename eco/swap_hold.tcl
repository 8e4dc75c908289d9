# Hold by slower flavours on the ECO's swapped database, in a session of its own for each mode, since a session
# holds the constraints of one mode: HOLD_MODE=func (7_1_vt.odb to 7_2_hold.odb) and then HOLD_MODE=shift
# (7_2_hold.odb to 7_3_hold_shift.odb). Shift mode times clk and ring_clk in phase (rac_shift.sdc).
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow setup.tcl]
source $eco_dir/common.tcl
source $flow_dir/swap_common.tcl
use_kit $::env(ECO_KIT)
set mode $::env(HOLD_MODE)
switch -- $mode {
  func {
    set routed_db $build_dir/7_1_vt.odb
    stage_start eco_hold 7_2_hold.odb
  }
  shift {
    set routed_db $build_dir/7_2_hold.odb
    stage_start eco_hold_shift 7_3_hold_shift.odb
  }
  default {
    error "HOLD_MODE is func or shift, not $mode"
  }
}
set ::clock_tree_built 1
read_corner_libraries {SS FF}
read_db $routed_db
source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# PARASITICS
# A threshold swap keeps every wire, so the frozen database's extraction at the raised capacitance (ECO_SPEF)
# describes this one too. The SDC comes after it, since its port budgets count from the mean clock arrival.
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints $project_dir/constraints/rac_$mode.sdc

if {$mode eq "shift"} {
  puts "SWAP scan enable held at 1 on [hold_scan_enables] scan flops"
}

proc mode_timing {name} {
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $::report_dir/hold_paths_$name.txt
  set lines [list [format "%s hold %s: WNS %.1f ps, %d violating endpoints at FF" $::mode $name \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [llength [sta::find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0]]]]
  if {$::mode eq "func"} {
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $::report_dir/setup_paths_$name.txt
    lappend lines [format "func setup %s: WNS %.1f ps, %d violating endpoints at SS" $name \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] \
      [llength [sta::find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]]
  }
  set out [open $::report_dir/summary_$name.txt w]
  puts $out [join $lines \n]
  close $out
  foreach line $lines {
    puts "SWAP $line"
  }
}

# HOLD BY SLOWER FLAVOURS
# With the margin and allowance of the flow's swap stage. In shift mode the functional session's setup slack at
# SS is the guard (reports/eco_hold/setup_guard.txt): a cell whose output had less there keeps its flavour.
set swap_setup_margin 10                    ;# ps, as in flow/swap.tcl
set hold_swap_allowance 15                  ;# ps
set guard {}
if {$mode eq "shift"} {
  set guard [read_setup_guard $build_dir/reports/eco_hold/setup_guard.txt]
}
set masters [instance_masters]
mode_timing before
# The router's callbacks on a swapped cell crash without its data, as in flow/swap.tcl.
global_route -start_incremental

# SETUP BY CLOCK FLAVOURS
# On route-9 the threshold swaps left bank 0's and bank 1's write data 16.2 ps short at SS with every cell of the
# data path already SLVT and the launching register an LVT flip-flop, whose SLVT twin the update bans. The clock
# buffers of those paths take another flavour instead (flow/swap_common.tcl), in functional mode, where hold is
# timed at FF beside setup at SS.
# Both steps aim a little above zero, since the swaps leave no other margin: the first trial on route-9 ended at
# +0.1 ps of setup and 0.0 ps of hold.
set setup_target 2                          ;# ps
set hold_target 1                           ;# ps
if {$mode eq "func"} {
  setup_by_clock_flavours $setup_target
  step_done clock
}
hold_by_flavours $swap_setup_margin $hold_swap_allowance $guard $hold_target
step_done hold
mode_timing after
if {$mode eq "func"} {
  write_setup_guard $report_dir/setup_guard.txt [expr {$swap_setup_margin + $hold_swap_allowance + 50}]
}

# No extraction ran, but the session's database holds an open incremental route, so the swaps reach a fresh copy.
apply_masters $masters $routed_db $build_dir/$stage_database
set out [open $build_dir/logs/$stage_name.time w]
puts $out [format "%s %.1f s" $stage_name [expr {([clock milliseconds] - $stage_clock) / 1000.0}]]
close $out
