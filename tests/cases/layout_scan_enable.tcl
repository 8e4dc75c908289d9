# expect: has SE off scan_en
# One flop of chain 4 loses its scan enable.
set flops [dict get [trace_scan_chains $block $scan_chains $scan_sync_first_stage] 4 flops]
[[lindex $flops 500] findITerm SE] disconnect
