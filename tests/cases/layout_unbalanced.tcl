# expect: FAIL chain lengths
# expect: ok   8 chains hold
# Flops 100 to 299 of chain 0 move into chain 1 behind its 100th flop, so every flop stays on one chain.
set trace [trace_scan_chains $block $scan_chains $scan_sync_first_stage]
set first [dict get $trace 0 flops]
set second [dict get $trace 1 flops]
proc link {from to} {
  set si [$to findITerm SI]
  $si disconnect
  $si connect [[$from findITerm QN] getNet]
}
link [lindex $first 99] [lindex $first 300]
link [lindex $second 99] [lindex $first 100]
link [lindex $first 299] [lindex $second 100]
