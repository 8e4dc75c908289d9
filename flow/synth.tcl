# Synthesis: the flow's own synthesis script (ORFS's scripts/synth.tcl) with clock gates inferred ahead of the
# flip-flop mapping. A register group that shares a clock and an enable gets one integrated clock gate in place
# of a hold multiplexer on each bit, so that its flops take no clock edge while the group holds
# (doc/plan.rst, clock gates). The script is read at run time and run with one line added; if the line that it
# is added before is missing, synthesis stops.
set orfs_synth $::env(SCRIPTS_DIR)/synth.tcl
set anchor "# Technology mapping of flip-flops"
set in [open $orfs_synth]
set script [read $in]
close $in
if {[string first $anchor $script] < 0} {
  error "$orfs_synth has no line '$anchor', so the clock gates have no place to go"
}

# Groups of fewer than CLOCK_GATE_MIN_FLOPS flops keep their multiplexers: a gate's clock pin loads its net
# with about four flops' clock-pin capacitance. The test enable is tied low here and joined to scan_en by the
# scan stage (flow/scan.tcl), so that shift clocks every flop.
proc infer_clock_gates {} {
  clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(CLOCK_GATE_CELL)
}

set script [string map [list $anchor "infer_clock_gates\n$anchor"] $script]
uplevel #0 $script
