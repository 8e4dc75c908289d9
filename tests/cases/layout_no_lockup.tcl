# expect: FAIL chains traced clean: chain 7 passes from clk to ring_clk without a lockup latch
# The lockup latch of chain 7 is removed and its loads take its input net.
set latch [lindex [dict get [trace_scan_chains $block $scan_chains $scan_sync_first_stage] 7 lockups] 0]
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $latch} {
    $iterm disconnect
    $iterm connect $input
  }
}
odb::dbInst_destroy $latch
