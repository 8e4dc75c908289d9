# Threshold swaps on a routed database: the flow's last stage before finishing, and the kit-update ECO's, on the
# updated kit (ECO_KIT). SWAP_STAGE names the stage, SWAP_IN and SWAP_OUT the databases in the build folder.
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/db_util.tcl
source $flow_dir/swap_common.tcl
if {[info exists ::env(ECO_KIT)]} {
  source $project_dir/eco/common.tcl
  use_kit $::env(ECO_KIT)
}
set routed_db $build_dir/$::env(SWAP_IN)
set routed_spef [file rootname $routed_db].spef
stage_start $::env(SWAP_STAGE) $::env(SWAP_OUT)
set ::clock_tree_built 1
load_stage $routed_db {SS FF}
set block [ord::get_db_block]

# THRESHOLD SWAPS ON THE ROUTED WIRES
# The repair before routing works on estimates for the nets that it changes, and some nets came out of the
# router much longer, above all the bank write data in the channels (route-4). The last misses are taken by
# threshold swaps timed on the extraction of the routed design: a swap keeps the footprint, the pins and every
# wire. The extraction drops the router's patches from this session's database, so the swaps are applied to a
# fresh copy of the routed database, which is the one written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $routed_spef
foreach corner {ss ff} {
  read_spef -corner $corner $routed_spef
}
read_constraints $project_dir/constraints/rac_func.sdc
report_stage_timing $report_dir
file rename -force $report_dir/summary.txt $report_dir/summary_before.txt
file rename -force $report_dir/setup_paths.txt $report_dir/setup_paths_before.txt

set masters [instance_masters]

# BANNED CELLS
# On the updated kit a banned cell takes its replacement first. Only a replacement of the same footprint reaches
# the routed copy; any other stops the stage there, since it would need new wires.
if {[info exists ::env(ECO_KIT)]} {
  set found [replace_banned $block [read_banned $::env(ECO_KIT)/banned.txt]]
  puts "SWAP banned instances replaced: [format_kinds $found]"
  step_done banned
}

# The router's callbacks on a swapped cell crash without its data (GRouteDbCbk::instItermsDirty), so the
# incremental global route is opened, though no net is routed again. Only master changes reach the routed copy
# below, so the repair may not swap pins: on the ECO of route-9 one pin swap left the session at -16.8 ps of
# setup at SS where the written database read -115.0 ps. On route-9's own database the stage wrote the same
# database with and without pin swaps allowed, since it swapped none.
global_route -start_incremental
set swap_setup_margin 10                    ;# ps
repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin $swap_setup_margin -repair_tns 100

# The last pass of the repair may also size a cell up (route-5: one buffer from BUFx3 to BUFx4f), which would
# need new wires. Such a cell goes back to its own size in the flavour that the repair chose, is held, and the
# swaps run again.
set database [$block getDataBase]
for {set round 1} {1} {incr round} {
  set resized {}
  foreach inst [$block getInsts] {
    set was [$database findMaster [dict get $masters [$inst getName]]]
    if {![same_footprint $was [$inst getMaster]]} {
      lappend resized $inst
    }
  }
  if {![llength $resized]} {
    break
  }
  if {$round > 3} {
    error "threshold swaps still resize [llength $resized] cells after three rounds"
  }
  foreach inst $resized {
    set was [[$database findMaster [dict get $masters [$inst getName]]] getName]
    set flavour [regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {}]
    set back [regsub {_ASAP7_75t_[A-Z]+$} $was _ASAP7_75t_$flavour]
    if {[$database findMaster $back] eq "NULL" || ![same_footprint [$database findMaster $was] [$database findMaster $back]]} {
      set back $was
    }
    set cell [get_cells [$inst getName]]
    puts "SWAP [$inst getName] sized to [[$inst getMaster] getName], set to $back and held"
    replace_cell $cell $back
    set_dont_touch $cell
  }
  repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin $swap_setup_margin -repair_tns 100
}
step_done swap

# HOLD BY SLOWER FLAVOURS
# A short path that the slow-load rounds made faster can miss hold at FF by a few ps (route-5: -1.2 ps on two
# paths through a sized driver and two split buffers into the bank-channel registers). Such a path takes slower
# flavours (flow/swap_common.tcl); the wires stay as they are. SWAP_HOLD=0 leaves this to a later session: on the
# kit-update ECO of route-9, OpenSTA stopped on the first hold path that it expanded after the setup swaps (signal
# 6 in PathExpanded), so the ECO repairs hold in sessions of its own (eco/swap_hold.tcl).
set hold_swap_allowance 15                  ;# ps of setup slack beyond the margin that a slower cell may take
if {![info exists ::env(SWAP_HOLD)] || $::env(SWAP_HOLD)} {
  hold_by_flavours $swap_setup_margin $hold_swap_allowance
  step_done hold
}
report_stage_timing $report_dir

# APPLY TO THE ROUTED COPY
apply_masters $masters $routed_db $build_dir/$stage_database
set out [open $build_dir/logs/$stage_name.time w]
puts $out [format "%s %.1f s" $stage_name [expr {([clock milliseconds] - $stage_clock) / 1000.0}]]
close $out
