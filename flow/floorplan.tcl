source [file join [file dirname [info script]] setup.tcl]
stage_start floorplan 2_floorplan.odb
load_stage $build_dir/1_synth.odb
set block [ord::get_db_block]

# SCAN FLOPS
# The outline is sized on the scan netlist, since every flop takes its scan twin before placement.
source $flow_dir/scan.tcl
scan_replace

# AREAS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core holds the synthesized cells and the macros at the target utilization. The die adds a margin that keeps
# the outermost rails' vias inside it and the straps clear of the pins.
if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set core_width [expr {round(sqrt($core_area * $aspect_ratio) / $outline_step_x) * $outline_step_x}]
  set core_height [expr {round($core_area / $core_width / $outline_step_y) * $outline_step_y}]
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [format %.3f [expr {$core_margin + $core_width}]]
set core_top [format %.3f [expr {$core_margin + $core_height}]]
set die_width [format %.3f [expr {$core_right + $core_margin}]]
set die_height [format %.3f [expr {$core_top + $core_margin}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set m4_pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]

proc snap {value step direction} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $step}]]
}

# Macros side by side from x, each on a site boundary. A macro mirrored about y has its pins on its east edge,
# so a channel follows it. The lower edge lies on the M4 grid, which puts every pin on a track.
proc place_in_row {instances orients x y} {
  set x [snap $x $::site_width down]
  foreach inst $instances orient $orients {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
    if {$orient eq "MY"} {
      set x [expr {$x + $::channel}]
    }
    set x [snap $x $::site_width up]
  }
}

# BANK CHANNELS
# Each mirrored pair faces a shared channel that holds the pair's read-data registers, holding entries and hold
# buffers at the target utilization, plus a halo on each side.
set banks [macro_instances $bank_master]
set contexts_request [macro_instances $context_masters $request_context_pattern]
set contexts_response [macro_instances $context_masters $response_context_pattern]
set logs [macro_instances $log_master]
foreach {role count} {banks 4 contexts_request 2 contexts_response 2 logs 1} {
  if {[llength [set $role]] != $count} {
    error "found [llength [set $role]] macros for $role, expected $count"
  }
}
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set channel_cells_width [expr {$channel_cells_area / ($bank_height * $channel_utilization)}]
set channel [snap [expr {$channel_cells_width + 2 * $macro_halo}] $site_width up]

# MACROS
# Banks in slot order along the south edge, centred. The response context pair abuts the west end of the row
# back to back, and the request context pair sits on the north edge in the west third.
set south_y [snap $core_bottom $m4_pitch up]
set row_width [expr {4 * $bank_width + 2 * $channel}]
set bank_x [expr {$core_left + ($core_width - $row_width) / 2}]
place_in_row $banks {MY R0 MY R0} $bank_x $south_y

set context_width [um [[[lindex $contexts_response 0] getMaster] getWidth]]
set context_height [um [[[lindex $contexts_response 0] getMaster] getHeight]]
set pair_width [expr {2 * $context_width + $channel + $site_width}]
place_in_row $contexts_response {MY R0} [expr {[um [[[lindex $banks 0] getBBox] xMin]] - $pair_width}] $south_y
place_in_row $contexts_request {MY R0} [expr {$core_left + $core_width / 6 - $pair_width / 2}] \
  [snap [expr {$core_top - $context_height}] $m4_pitch down]

# The log sits in the north-east corner with its pins towards the verdict unit.
set log [lindex $logs 0]
set log_width [um [[$log getMaster] getWidth]]
set log_height [um [[$log getMaster] getHeight]]
place_in_row $logs {R0} [expr {$core_right - $log_width}] [snap [expr {$core_top - $log_height}] $m4_pitch down]
check_macros

# PINS
# Ports of a group in the order given, each bus from bit 0 up.
proc group_ports {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend ports $port
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit] && $base eq $name} {
        dict set bits $bit $port
      }
    }
    foreach bit [lsort -integer [dict keys $bits]] {
      lappend ports [dict get $bits $bit]
    }
  }
  return $ports
}

# Pins spread evenly over [low, high] along an edge, each on a track of its layer.
proc place_group {names edge low high} {
  set ports [group_ports $names]
  if {$edge in {west east}} {
    set layer [[ord::get_db_tech] findLayer $::pin_layer_horizontal]
    set size {0.192 0.024}
  } else {
    set layer [[ord::get_db_tech] findLayer $::pin_layer_vertical]
    set size {0.024 0.192}
  }
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$edge in {west east}} {
    lassign [$grid getGridPatternY 0] offset count pitch
  } else {
    lassign [$grid getGridPatternX 0] offset count pitch
  }
  set offset [um $offset]
  set pitch [um $pitch]
  set step [expr {($high - $low) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set position [expr {$low + ($index + 0.5) * $step}]
    set position [format %.3f [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]]
    incr index
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $port -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
  }
  return [llength $ports]
}

# Taps on the west halves, verdict stream below the log, ring in the middle third of the north edge, and the
# clock, reset and scan pins on the south edge east of the bank row.
set edge_margin 2.0
set middle [expr {$die_height / 2}]
set bank_row_end [um [[[lindex $banks end] getBBox] xMax]]
set log_bottom [um [[$log getBBox] yMin]]
set placed 0
foreach group $pin_groups {
  lassign $group name edge ports
  switch $name {
    response_tap { set span [list $edge_margin [expr {$middle - $edge_margin}]] }
    request_tap  { set span [list [expr {$middle + $edge_margin}] [expr {$die_height - $edge_margin}]] }
    verdict      { set span [list $edge_margin [expr {$log_bottom - $macro_halo - $edge_margin}]] }
    ring         { set span [list [expr {$die_width / 3}] [expr {2 * $die_width / 3}]] }
    clocks_scan  { set span [list [expr {$bank_row_end + $macro_halo + $edge_margin}] [expr {$die_width - $edge_margin}]] }
  }
  incr placed [place_group $ports $edge {*}$span]
}
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed pins of [llength [$block getBTerms]]"
}

# ROWS AND TAPS
# Rows stop one halo short of every macro. Endcaps are tap cells too, so the short rows in the channels are tapped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORTS
set report [open $report_dir/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "channel %.3f um (cells %.3f um, halo %.3f um)" $channel $channel_cells_width $macro_halo]
foreach inst [concat $banks $contexts_response $contexts_request $logs] {
  set box [$inst getBBox]
  puts $report [format "%-50s %-20s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report
puts [read [open $report_dir/floorplan.txt]]
stage_finish
