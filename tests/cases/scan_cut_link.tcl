# expect: chain 2: no shifted copy of the input at scan_out[2]
# expect: SCAN SHIFT FAIL: 1 of 8 chains
# The netlist copy loses the link into the 301st flop of chain 2, whose SI is left open.
[[lindex [dict get $trace 2 flops] 300] findITerm SI] disconnect
