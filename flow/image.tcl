set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
read_db $build_dir/3_place.odb

# Macros and pins over the map of placement density. Single cells are not drawn below about 900 pixels across,
# and a picture of them that size takes a megabyte.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 0
gui::set_heatmap Placement rebuild
gui::fit

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 600 $build_dir/reports/place/layout.png
exit
