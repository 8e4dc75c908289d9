# INPUTS
# The database under test (any stage from placement on), the floorplan database and the flow settings. A case
# file, when given, is sourced after both are read and may change them in memory.
foreach name {CHECK_DB CHECK_FLOORPLAN CHECK_SETTINGS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "$name is not set or names no file"
  }
}
source $::env(CHECK_SETTINGS)
source [file join [file dirname [file normalize [info script]]] scan_chains.tcl]
set failures {}
set passes 0

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
    puts "ok   $message"
  } else {
    lappend ::failures $message
    puts "FAIL $message"
  }
}

proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um2 {block master} {
  set micron [$block getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

set floorplan_block [load_block $::env(CHECK_FLOORPLAN)]
set block [load_block $::env(CHECK_DB)]
puts "database $::env(CHECK_DB)"
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# STARTING UTILIZATION
# Standard cells and macros over the core, taps left out, as the outline was sized.
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set area [expr {$area + [um2 $floorplan_block $master]}]
}
set core [$floorplan_block getCoreArea]
set micron [$floorplan_block getDbUnitsPerMicron]
set utilization [expr {$area / ([$core dx] / double($micron) * [$core dy] / double($micron))}]
expect {abs($utilization - $target_utilization) <= $utilization_tolerance} \
  [format "starting utilization %.2f%% against %.0f%% +- %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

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
