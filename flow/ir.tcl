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
# An estimate before the workload exists: every input toggles in one cycle of five, and each macro takes the
# specification's power at full rate.
set_power_activity -input -activity 0.2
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
  with_output_to_variable result {
    analyze_power_grid -net $net -voltage_file $report_dir/$net.voltage.csv
  }
  regexp {Worstcase IR drop: *([0-9.e+-]+)} $result -> drop
  puts $report [format "%s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {$drop * 1e3}] \
    [expr {100 * $drop / $supply}] $supply]
}
close $report
puts [read [open $report_dir/ir.txt]]
