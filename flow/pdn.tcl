source [file join [file dirname [info script]] setup.tcl]
stage_start pdn 2_pdn.odb
load_stage $build_dir/2_floorplan.odb

proc strap {layer settings args} {
  add_pdn_stripe -grid core -layer $layer -width [dict get $settings width] -spacing [dict get $settings spacing] \
    -pitch [dict get $settings pitch] -offset [dict get $settings offset] {*}$args
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails feed the rows, M5 and M6 straps spread the current, and M7 straps lift it to an M8 and M9
# mesh whose M9 stripes are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
strap M5 $strap_m5
strap M6 $strap_m6
strap M7 $strap_m7
strap M8 $strap_m8
strap M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the kit's via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Every macro has its supply on horizontal M4 stripes, which the core's M5 straps take through V4.
define_pdn_grid -name macros -macro -cells [list {*}$context_masters $bank_master $log_master] \
  -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
# The kit gives M8 and M9 no resistance, which the grid analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/$net.unconnected.txt
}
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins are on no net, first [lindex $unconnected 0]"
}

stage_finish
