source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/grt.tcl
source $flow_dir/repair_common.tcl
# Registers that the tree builder left on an upper net of the clock tree move to the nearest leaf buffer that the
# same net drives (5_6_slew_route.odb to 5_6_sinks.odb), ahead of the second slow-load round and its route.
stage_start clock_sinks 5_6_sinks.odb
load_repair_stage $build_dir/5_6_slew_route.odb {SS} $project_dir/constraints/rac_func.sdc

# UPPER-NET REGISTERS
# The tree builder hangs a few registers on a net that drives leaf buffers, not on a leaf net of their own: three
# in each of route-6 and route-7. Most sit beside the net's driver, but in route-7 u_rec_store.rq_hold_data[313]
# sat 24 um from its driver across the bank channel, and the sign-off run read 128.4 ps of clock slew on its
# clock pin at TT (60 allowed). Such a register goes to the leaf net of the nearest of the net's leaf buffers,
# where it takes the same clock stages as its neighbours.
proc clock_buffer {master} {
  expr {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set before [snapshot]
global_route -start_incremental
set report [open $report_dir/moved.txt w]
set moved 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[clock_buffer $master]} {
      # A buffer whose output reaches a clock pin is a leaf buffer here; the tree builder's dummy loads drive nothing.
      set out [output_net $inst]
      if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
        lappend leaves $inst
      }
    } elseif {[$master getType] eq "CORE" && ![string match {ICG*} [$master getName]] &&
              ![string match {CKINV*} [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {![llength $leaves]} {
    continue
  }
  foreach iterm $registers {
    set inst [$iterm getInst]
    set nearest [lindex $leaves 0]
    foreach leaf $leaves {
      if {[distance $leaf $inst] < [distance $nearest $inst]} {
        set nearest $leaf
      }
    }
    set target [output_net $nearest]
    $iterm disconnect
    $iterm connect $target
    set line [format "%s/%s from %s to %s (leaf buffer %s, %.1f um away)" [$inst getName] [[$iterm getMTerm] getName] \
                [$net getName] [$target getName] [$nearest getName] [um [distance $nearest $inst]]]
    puts $report $line
    puts "SINKS $line"
    incr moved
  }
}
close $report
puts "SINKS $moved registers moved from upper clock nets to leaf nets"
step_done sinks

place_and_guide_changes $before
stage_finish
