# Database procedures of the flow's stages and the kit-update ECO.

# Two masters with the same size and the same pin shapes, as the flavours of one cell are, keep their wires.
proc same_footprint {first second} {
  set key "[$first getName] [$second getName]"
  if {[info exists ::footprint_cache($key)]} {
    return $::footprint_cache($key)
  }
  set same [expr {[$first getWidth] == [$second getWidth] && [$first getHeight] == [$second getHeight]}]
  foreach mterm [$first getMTerms] {
    if {!$same} break
    set other [$second findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      set same 0
      break
    }
    set shapes {}
    foreach term [list $mterm $other] {
      set boxes {}
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend shapes [lsort $boxes]
    }
    set same [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
  }
  set ::footprint_cache($key) $same
  return $same
}

# A second database in the session, for edits that must reach a copy that this session's extraction has not
# touched.
proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
