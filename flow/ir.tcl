source [file join [file dirname [info script]] setup.tcl]
stage_start ir 3_place.odb
read_libraries TT
read_db $build_dir/3_place.odb
read_constraints $project_dir/constraints/rac_func.sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# POWER
# An estimate before the workload exists: every data input toggles in one cycle of five, scan and resets stay
# still, and each macro takes the specification's power at full rate.
set_power_activity -input -activity 0.2
set_power_activity -input_ports [get_ports {scan_en scan_in[*] rst_n ring_rst_n}] -activity 0
report_power > $report_dir/power.txt
set limits [open $project_dir/signoff/rac.limits.toml]
regexp {macro_mw\s*=\s*\{([^\}]*)\}} [read $limits] -> macro_power
close $limits
foreach {master milliwatts} [string map {= " " , " "} $macro_power] {
  foreach inst [macro_instances $master] {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
  }
}

# STATIC DROP
# The M9 stripes are the block's supply pins, so the whole top layer feeds the grid.
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set report [open $report_dir/ir.txt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $report_dir/$net.voltage.csv
  set csv [open $report_dir/$net.voltage.csv]
  gets $csv
  set worst [expr {$net eq "VDD" ? $supply : 0.0}]
  while {[gets $csv line] >= 0} {
    set volts [lindex [split $line ,] end]
    set worst [expr {$net eq "VDD" ? min($worst, $volts) : max($worst, $volts)}]
  }
  close $csv
  set drop [expr {$net eq "VDD" ? $supply - $worst : $worst}]
  puts $report [format "%s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {$drop * 1e3}] \
    [expr {100 * $drop / $supply}] $supply]
}
close $report
puts [read [open $report_dir/ir.txt]]
