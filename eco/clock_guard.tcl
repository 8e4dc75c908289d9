# CLOCK NETWORK GUARD FOR THE SLOW-LOAD SPLIT
# The ECO leaves the clock tree as the frozen design built it, so a split buffer of split_slow_loads whose input
# lies on the clock network is taken out again, and a clock network driver that the split sized gets its master
# back (why: eco/README.rst, hazards). cells_before holds the names of the cells from before the split; the lines
# go to the end of the split's report file. Returns the number of buffers taken out and of drivers restored.
# On route-9 the split took the register tree's root buffer off the port net of clk (261.6 ps at SS on the raised
# extraction, 320 allowed at sign-off), ahead of the register tree and not of the gated tree; the repair's
# extraction still held the net before the split, so shift hold read -55.6 ps at FF and took 2,746 buffers.
proc undo_clock_splits {cells_before file} {
  set unsplit {}
  set lines {}
  foreach cell [get_cells -quiet slew_split_*] {
    set name [get_full_name $cell]
    if {![dict exists $cells_before $name] && [llength [get_property [get_pins $name/A] clocks]]} {
      lappend unsplit $cell
      lappend lines "$name taken out again: its input is on clock net [get_full_name [get_nets -of_objects [get_pins $name/A]]]"
    }
  }
  # remove_buffers with no argument would take out every buffer, the clock tree's among them.
  if {[llength $unsplit]} {
    remove_buffers {*}$unsplit
  }
  set restored 0
  set report [open $file]
  set report_lines [split [read $report] \n]
  close $report
  foreach line $report_lines {
    if {![regexp {^(\S+) sized from (\S+) to (\S+)$} $line -> name old new]} {
      continue
    }
    set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    if {[llength $outputs] != 1} {
      error "undo_clock_splits: cannot find the one output of the sized driver $name"
    }
    if {[llength [get_property $outputs clocks]]} {
      replace_cell [get_cells $name] $old
      lappend lines "$name back from $new to $old: its output is on the clock network"
      incr restored
    }
  }
  set report [open $file a]
  foreach line $lines {
    puts $report $line
    puts "ECO split undone: $line"
  }
  close $report
  return [list [llength $unsplit] $restored]
}
