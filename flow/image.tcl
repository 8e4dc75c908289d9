set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stage $::env(IMAGE_STAGE)
read_db $build_dir/[dict get {place 3_place.odb finish 6_final.odb} $stage]

# Placement: macros and pins over the map of placement density. Single cells are not drawn below about 900 pixels
# across, and a picture of them that size takes a megabyte.
# Final: the signal routing on M2 to M7 with the macros, without the M8 and M9 power grid that would cover it.
gui::set_display_controls "Instances/StdCells/*" visible false
if {$stage eq "place"} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 0
  gui::set_heatmap Placement rebuild
} else {
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M1 M8 M9 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
gui::fit

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
file mkdir $build_dir/reports/$stage
save_image -area $area -width 600 $build_dir/reports/$stage/layout.png
exit
