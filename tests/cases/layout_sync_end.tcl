# expect: FAIL chains traced clean: chain
# expect: a synchronizer's first stage
# A synchronizer first stage is taken out of its chain and put back at the end of a chain of its own clock: the
# flop that ended the chain now drives its SI, and it drives the scan output path.
set trace [trace_scan_chains $block $scan_chains $scan_sync_first_stage]
set stage ""
for {set chain 0} {$chain < $scan_chains && $stage eq ""} {incr chain} {
  set flops [dict get $trace $chain flops]
  set last [lindex $flops end]
  foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {[string match $scan_sync_first_stage [$flop getName]] && [scan_clock_port $flop] eq [scan_clock_port $last]} {
      set stage $flop
      set after $next
      break
    }
  }
}
if {$stage eq ""} {
  error "no synchronizer first stage inside a chain of its clock"
}

set before [[$stage findITerm SI] getNet]
[$stage findITerm SI] disconnect
[$after findITerm SI] disconnect
[$after findITerm SI] connect $before
set stage_output [[$stage findITerm QN] getNet]
set end_output [[$last findITerm QN] getNet]
[$stage findITerm QN] disconnect
[$last findITerm QN] disconnect
[$last findITerm QN] connect $stage_output
[$stage findITerm QN] connect $end_output
[$stage findITerm SI] connect $stage_output
puts "moved [$stage getName] to the end of its chain"
