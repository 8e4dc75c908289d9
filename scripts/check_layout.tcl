# INPUTS
# The database under test (odb or DEF, any stage from placement on), the floorplan database and the flow
# settings. A case file, when given, is sourced after all three are read and may change them in memory.
foreach name {CHECK_DB CHECK_FLOORPLAN CHECK_SETTINGS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "$name is not set or names no file"
  }
}
source $::env(CHECK_SETTINGS)
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/scripts/scan_chains.tcl
set failures {}
set passes 0

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
    puts "ok   $message"
  } else {
    fail $message
  }
}

# A DEF is read into a database of its own with the kit's LEFs, an odb as it is.
proc load_block {path} {
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    if {![info exists ::env(FLOW_HOME)]} {
      error "FLOW_HOME is not set, so the kit's LEFs for $path cannot be found"
    }
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
    foreach vt {L R SL} {
      lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master [list {*}$::context_masters $::bank_master $::log_master] {
      lappend lefs $lef_dir/$master.lef
    }
    foreach lef $lefs {
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
  } else {
    odb::read_db $db $path
  }
  return [[$db getChip] getBlock]
}

proc um {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc box_um {block box} {
  return [list [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]]
}

proc instances_of {block masters {pattern *}} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

set floorplan_block [load_block $::env(CHECK_FLOORPLAN)]
set block [load_block $::env(CHECK_DB)]
puts "database $::env(CHECK_DB)"
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# OUTLINE
# The outline was sized at RTL freeze to the starting utilization and has been held to that size since
# (frozen_core). The clock gates of release 1.2 took the hold multiplexers out of the netlist, so the
# utilization of the netlist in hand is printed beside the target and the outline is held to the frozen one.
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master getName] eq $tap_master} {
    continue
  }
  set area [expr {$area + [um $floorplan_block [$master getWidth]] * [um $floorplan_block [$master getHeight]]}]
}
lassign [box_um $floorplan_block [$floorplan_block getCoreArea]] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set utilization [expr {$area / ($core_width * $core_height)}]
lassign $frozen_core frozen_width frozen_height
expect {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001} \
  [format "core %.3f x %.3f um against the outline frozen at %.0f%% starting utilization, %.3f x %.3f um" \
    $core_width $core_height [expr {100 * $target_utilization}] $frozen_width $frozen_height]
puts [format "note starting utilization of this netlist %.2f%%" [expr {100 * $utilization}]]
set ratio [expr {$core_width / $core_height}]
expect {abs($ratio - $aspect_ratio) <= 0.02 * $aspect_ratio} [format "core aspect ratio %.3f against %.3f" $ratio $aspect_ratio]

# MACROS
lassign [box_um $block [$block getCoreArea]] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
lassign [box_um $block [$block getDieArea]] die_left die_bottom die_right die_top
set flush 0.05                              ;# one M4 track
set roles [dict create \
  request_context  [instances_of $block $context_masters $request_context_pattern] \
  response_context [instances_of $block $context_masters $response_context_pattern] \
  bank             [instances_of $block $bank_master] \
  log              [instances_of $block $log_master]]
set bank_row [dict get $roles bank]
if {[llength $bank_row]} {
  set row_left [lindex [box_um $block [[lindex $bank_row 0] getBBox]] 0]
  set row_right [lindex [box_um $block [[lindex $bank_row end] getBBox]] 2]
}

foreach {role side orients} $macro_rules {
  set macros [dict get $roles $role]
  if {[llength $macros] != [llength $orients]} {
    fail "$role: [llength $macros] macros, expected [llength $orients]"
    continue
  }
  foreach inst $macros orient $orients {
    set name "$role [$inst getName]"
    lassign [box_um $block [$inst getBBox]] left bottom right top
    expect {[$inst getOrient] eq $orient} "$name orientation [$inst getOrient], expected $orient"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} "$name is fixed"
    expect {$left >= $core_left && $right <= $core_right && $bottom >= $core_bottom && $top <= $core_top} \
      "$name inside the core"
    switch $side {
      north { expect {$core_top - $top <= $flush} "$name flush with the north core edge" }
      south { expect {$bottom - $core_bottom <= $flush} "$name flush with the south core edge" }
    }
    switch $role {
      request_context  { expect {$right <= $core_left + $core_width / 3} "$name in the west third" }
      response_context { expect {$right <= $row_left} "$name west of the bank row" }
      log              { expect {$core_right - $right <= $flush} "$name in the east corner" }
    }
  }
}

# The bank row is centred within a tenth of the core width.
if {[llength $bank_row] == 4} {
  set offset [expr {($row_left + $row_right) / 2 - ($core_left + $core_right) / 2}]
  expect {abs($offset) <= 0.1 * $core_width} [format "bank row centre %.1f um from the core centre" $offset]
}

# CHANNELS
# A pair's first macro is mirrored, so its pins face the second's across the channel.
if {[llength $bank_row]} {
  set macro_height [um $block [[[lindex $bank_row 0] getMaster] getHeight]]
  set channel_needed [expr {$channel_cells_area / ($macro_height * $channel_utilization) + 2 * $macro_halo}]
  foreach {role first second} [list bank 0 1 bank 2 3 response_context 0 1 request_context 0 1] {
    set pair [dict get $roles $role]
    if {[llength $pair] <= $second} continue
    set gap [expr {[um $block [[[lindex $pair $second] getBBox] xMin]] - [um $block [[[lindex $pair $first] getBBox] xMax]]}]
    expect {$gap >= $channel_needed - 0.001} [format "%s %d-%d channel %.3f um against %.3f um" $role $first $second $gap $channel_needed]
  }
}

# KEEP-OUTS
# No row and no standard cell may reach into a macro's halo. The halos are compared in database units, with one
# unit of slack on each side.
set macros [concat {*}[dict values $roles]]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc in_keepout {box} {
  foreach keepout $::keepouts {
    lassign $keepout left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      return 1
    }
  }
  return 0
}
set intrusions 0
foreach row [$block getRows] {
  incr intrusions [in_keepout [$row getBBox]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  incr intrusions [in_keepout [$inst getBBox]]
}
expect {[llength $macros] == 9 && $intrusions == 0} "$intrusions rows or cells inside the [format %.2f $macro_halo] um macro halos"

# PINS
# Each port belongs to one group, lies on its group's edge and follows the group's order along that edge.
proc port_position {block bterm} {
  set box [$bterm getBBox]
  return [list [um $block [expr {([$box xMin] + [$box xMax]) / 2}]] [um $block [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set grouped {}
set group_span {}
foreach group $pin_groups {
  lassign $group name edge ports
  set ordered {}
  foreach port $ports {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getName] eq $port} {
        lappend ordered $bterm
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base bit] && $base eq $port} {
        dict set bits $bit $bterm
      }
    }
    foreach bit [lsort -integer [dict keys $bits]] {
      lappend ordered [dict get $bits $bit]
    }
  }
  set wrong_edge {}
  set out_of_order {}
  set previous -1e9
  foreach bterm $ordered {
    dict set grouped [$bterm getName] $name
    lassign [port_position $block $bterm] x y
    switch $edge {
      west  { set on [expr {abs($x - $die_left) < 0.2}]; set along $y }
      east  { set on [expr {abs($x - $die_right) < 0.2}]; set along $y }
      south { set on [expr {abs($y - $die_bottom) < 0.2}]; set along $x }
      north { set on [expr {abs($y - $die_top) < 0.2}]; set along $x }
    }
    if {!$on} {
      lappend wrong_edge [$bterm getName]
    }
    if {$along <= $previous} {
      lappend out_of_order [$bterm getName]
    }
    set previous $along
    dict lappend group_span $name $along
  }
  expect {[llength $ordered] > 0 && ![llength $wrong_edge]} \
    "$name: [llength $ordered] pins on the $edge edge[expr {[llength $wrong_edge] ? ", not [join [lrange $wrong_edge 0 3] ", "]" : ""}]"
  expect {![llength $out_of_order]} \
    "$name: pins in order[expr {[llength $out_of_order] ? ", not [join [lrange $out_of_order 0 3] ", "]" : ""}]"
}

set ungrouped {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $grouped [$bterm getName]]} {
    lappend ungrouped [$bterm getName]
  }
}
expect {![llength $ungrouped]} "every signal port in a pin group[expr {[llength $ungrouped] ? ", not [join [lrange $ungrouped 0 3] ", "]" : ""}]"

# The request tap takes the north half of the west edge and the response tap the south half.
set middle [expr {($die_bottom + $die_top) / 2}]
if {[dict exists $group_span request_tap] && [dict exists $group_span response_tap]} {
  expect {[tcl::mathfunc::min {*}[dict get $group_span request_tap]] > $middle} "request tap in the north half"
  expect {[tcl::mathfunc::max {*}[dict get $group_span response_tap]] < $middle} "response tap in the south half"
} else {
  fail "the tap pin groups are missing from the settings"
}

# ROUTING LAYERS
# The settings may not allow a signal above the specification's top layer, and no pin or signal wire may lie
# there. A placed database has no wires yet, so only its pins count.
set limits [open $project_dir/signoff/rac.limits.toml]
set locked_top [regexp -inline {top_layer\s*=\s*"(M[0-9]+)"} [read $limits]]
close $limits
if {[llength $locked_top] != 2} {
  fail "no top_layer in signoff/rac.limits.toml"
} else {
  set locked_top [lindex $locked_top 1]
  set tech [[$block getDataBase] getTech]
  set top_level [[$tech findLayer $locked_top] getRoutingLevel]
  foreach setting {max_signal_layer max_allowed_layer} {
    set layer [$tech findLayer [set $setting]]
    expect {$layer ne "NULL" && [$layer getRoutingLevel] <= $top_level} "$setting [set $setting] at or below $locked_top"
  }
  set above {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  set routed 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    incr routed
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
        lappend above [$net getName]
        break
      }
    }
  }
  expect {![llength $above]} \
    "no signal pin or wire above $locked_top, $routed routed nets[expr {[llength $above] ? ", not [join [lrange $above 0 3] ", "]" : ""}]"
}

# SLVT SHARE
# Every standard cell with a function counts, so taps, fillers and decaps are left out.
set slvt_share_limit 0.25                   ;# the specification's limit
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
expect {$cells > 0 && $share <= $slvt_share_limit} \
  [format "SLVT share %.2f%% (%d of %d cells) against at most %.0f%%" [expr {100 * $share}] $slvt $cells \
    [expr {100 * $slvt_share_limit}]]

# SCAN CHAINS
set trace [trace_scan_chains $block $scan_chains $scan_sync_first_stage]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set entry [dict get $trace $chain]
  lappend lengths [dict get $entry length]
  puts [format "chain %d: %d flops, %d inversions, %d lockup latches" $chain [dict get $entry length] \
    [dict get $entry inversions] [llength [dict get $entry lockups]]]
}
set problems [dict get $trace problems]
set total [tcl::mathop::+ {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
expect {$total > 0 && $total == [dict get $trace scan_flops]} \
  "$scan_chains chains hold $total of [dict get $trace scan_flops] scan flops"
expect {$shortest > 0 && $longest <= $shortest * (1 + $scan_balance)} \
  [format "chain lengths %d to %d, %.2f%% apart against %.0f%%" $shortest $longest \
    [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}] [expr {100 * $scan_balance}]]
expect {![llength $problems]} "chains traced clean[expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"

# RESULT
puts "[llength $failures] failed, $passes passed"
if {[llength $failures]} {
  exit 1
}
