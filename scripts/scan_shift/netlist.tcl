# INPUTS
foreach name {SCAN_DB SCAN_OUT SCAN_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
source $::env(SCAN_SETTINGS)
source [file join [file dirname [file dirname [file normalize [info script]]]] scan_chains.tcl]
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# EXPECTED CHAINS
# The lengths and inversions come from the database as read, before any case edits the netlist copy.
set trace [trace_scan_chains $block $scan_chains $scan_sync_first_stage]
set expected [open $::env(SCAN_OUT)/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set entry [dict get $trace $chain]
  puts $expected "$chain [dict get $entry length] [dict get $entry inversions]"
  puts [format "chain %d: %d flops, %d inversions in the database" $chain [dict get $entry length] [dict get $entry inversions]]
}
close $expected
foreach problem [dict get $trace problems] {
  puts "trace: $problem"
}
if {[llength [dict get $trace problems]]} {
  error "the chains in $::env(SCAN_DB) do not trace clean"
}

if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  puts "case $::env(SCAN_CASE)"
  source $::env(SCAN_CASE)
}

# NETLIST
# Taps, fillers and decaps have no function and no simulation model.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(SCAN_OUT)/netlist.v
puts "netlist of [llength [$block getInsts]] instances"
