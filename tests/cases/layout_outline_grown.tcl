# expect: FAIL core 225.936 x 149.040 um against the outline frozen
# The floorplan's core is widened by five sites, as if the outline had been sized again for a larger netlist.
set core [$floorplan_block getCoreArea]
set grown [odb::Rect]
$grown init [$core xMin] [$core yMin] [expr {[$core xMax] + round(5 * 0.432 * [$floorplan_block getDbUnitsPerMicron])}] [$core yMax]
$floorplan_block setCoreArea $grown
