# expect: FAIL chains traced clean: chain 3 does not reach scan_out[3] (100 flops traced)
# expect: scan flops on no chain
# The link into the 101st flop of chain 3 is cut.
set flops [dict get [trace_scan_chains $block $scan_chains $scan_sync_first_stage] 3 flops]
[[lindex $flops 100] findITerm SI] disconnect
