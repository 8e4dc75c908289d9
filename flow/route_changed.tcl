# Detailed route of a database whose changed nets have guides and no wires: the flow's post-route repair and the
# kit-update ECO. ROUTE_STAGE names the stage, ROUTE_IN and ROUTE_OUT the databases in the build folder.
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl

# NETS AWAY FROM THEIR ACCESS POINTS
# Nets whose wire meets a pin with shapes on a routing layer at a point that a gcell line separates from the
# pin's preferred access point, on the contact's side inclusive.
proc gcell_between {lines contact access} {
  foreach line $lines {
    if {($contact <= $access && $contact <= $line && $line < $access) ||
        ($contact > $access && $access < $line && $line <= $contact)} {
      return 1
    }
  }
  return 0
}

proc wire_points {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set last [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      lappend points [list {*}$last [[$decoder getLayer] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA && $last ne ""} {
      set via [$decoder getTechVia]
      lappend points [list {*}$last [[$via getBottomLayer] getName]] [list {*}$last [[$via getTopLayer] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA && $last ne ""} {
      set via [$decoder getVia]
      lappend points [list {*}$last [[$via getBottomLayer] getName]] [list {*}$last [[$via getTopLayer] getName]]
    }
  }
  return $points
}

proc nets_off_access {block} {
  set grid [$block getGCellGrid]
  set lines_x [$grid getGridX]
  set lines_y [$grid getGridY]
  set routing_layers {M2 M3 M4 M5 M6 M7}

  # Master pins with shapes on a routing layer
  set upper {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $upper [$master getName]]} {
      continue
    }
    set terms {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $routing_layers} {
            lappend terms [$mterm getName]
            break
          }
        }
      }
    }
    dict set upper [$master getName] [lsort -unique $terms]
  }

  set nets {}
  set pins {}
  set wires {}
  foreach inst [$block getInsts] {
    set terms [dict get $upper [[$inst getMaster] getName]]
    if {$terms eq ""} {
      continue
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] ni $terms || $net eq "NULL" || [$net getWire] eq "NULL" ||
          [dict exists $nets [$net getName]]} {
        continue
      }
      set access [lindex [$iterm getPrefAccessPoints] 0]
      if {$access eq ""} {
        continue
      }
      lassign [$access getPoint] access_x access_y
      incr access_x $origin_x
      incr access_y $origin_y
      set shapes [$iterm getGeometries]
      if {![dict exists $wires [$net getName]]} {
        dict set wires [$net getName] [wire_points [$net getWire]]
      }
      foreach point [dict get $wires [$net getName]] {
        lassign $point x y layer
        if {$x == $access_x && $y == $access_y} {
          continue
        }
        set on_pin 0
        foreach shape $shapes {
          lassign $shape shape_layer rect
          if {[$shape_layer getName] eq $layer && $x >= [$rect xMin] && $x <= [$rect xMax] &&
              $y >= [$rect yMin] && $y <= [$rect yMax]} {
            set on_pin 1
            break
          }
        }
        if {!$on_pin} {
          continue
        }
        if {[gcell_between $lines_x $x $access_x] || [gcell_between $lines_y $y $access_y]} {
          dict set nets [$net getName] $net
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$net getName]"
          break
        }
      }
    }
  }
  return [list [dict values $nets] $pins]
}

stage_start $::env(ROUTE_STAGE) $::env(ROUTE_OUT)
read_db $build_dir/$::env(ROUTE_IN)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]

# PINS WITHOUT ACCESS
# The router can stop on a pin without an access point on a net that the change did not touch (DRT-1231). An
# attempt after such a stop routes every net again on its guides: the flow's global route for the nets that were
# left alone and the incremental one for the rest. The make rule keeps the pins of the stop in no_access.txt.
set route_all [file exists $report_dir/no_access.txt]
if {$route_all} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "ROUTE every net: $cleared nets lost their wires and are routed on their guides"
}

# WIRES OFF THE ACCESS POINTS
# A detailed route can leave a wire that meets a pin only on the pin's own M2 shape, away from its access point
# (the D, SI and SE pins of the scan flops). Routed again, a worker whose box ends on a gcell line between that
# contact and the access point takes the pin as a terminal with no access point and stops on DRT-1231, so those
# nets lose their wires too and are routed with the changed ones.
if {!$route_all} {
  lassign [nets_off_access $block] nets pins
  set out [open $report_dir/off_access_pins.txt w]
  puts $out [join $pins \n]
  close $out
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ROUTE [llength $nets] nets meet a pin away from its access point and lost their wires"
}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1
step_done detailed_route
set violations [detailed_route_num_drvs]
puts "ROUTE $violations violations after detailed routing"
if {$violations > 0} {
  write_db $build_dir/[file rootname $::env(ROUTE_OUT)]-failed.odb
  error "detailed routing left $violations violations, see $report_dir/drc.rpt"
}
stage_finish
