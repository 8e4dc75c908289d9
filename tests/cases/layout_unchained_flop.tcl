# expect: FAIL 8 chains hold
# expect: 1 scan flops on no chain
# The 500th flop of chain 5 is bypassed, so it is left on no chain.
set flops [dict get [trace_scan_chains $block $scan_chains $scan_sync_first_stage] 5 flops]
set skipped [lindex $flops 499]
set input [[$skipped findITerm SI] getNet]
[$skipped findITerm SI] disconnect
set next [[lindex $flops 500] findITerm SI]
$next disconnect
$next connect $input
