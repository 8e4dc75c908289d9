# expect: flops, not inverted, against
# expect: SCAN SHIFT FAIL: 1 of 8 chains
# The links into flops 200 and 400 of chain 5 are swapped in the netlist copy. The chain then skips flops 200 to
# 399, which shift in a loop of their own.
set flops [dict get $trace 5 flops]
set first [[lindex $flops 200] findITerm SI]
set second [[lindex $flops 400] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
