# Database procedures that the flow's stages use as well.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow db_util.tcl]

# KIT
# The updated kit mirrors the platform's folders, so the flow's library_files and load_stage read it once
# platform_dir points there.
proc use_kit {folder} {
  foreach file {setRC.tcl rcx_patterns.rules lib/NLDM} {
    if {![file exists $folder/$file]} {
      error "the kit at $folder has no $file, run make kit first"
    }
  }
  set ::platform_dir [file normalize $folder]
}

# Banned masters from the kit's list, as a dict of {kind replacement inverted}.
proc read_banned {file} {
  set banned {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^cell (\S+) (\S+) (\S+) (\S+) (\S+)( inverted)?$} $line -> name kind flavour drive replacement inverted]} {
      dict set banned $name [list [string map {_ " "} $kind] $replacement [expr {$inverted ne ""}]]
    } elseif {![regexp {^layer M\d+ [\d.]+ \d+$} $line]} {
      close $channel
      error "cannot read '$line' in $file"
    }
  }
  close $channel
  if {![dict size $banned]} {
    error "$file lists no banned cell"
  }
  return $banned
}

proc banned_kinds {} {
  return {flip-flop latch {clock gate} XOR XNOR majority}
}

# Instances of banned masters, as a dict from kind to instance names.
proc banned_instances {block banned} {
  set found {}
  foreach kind [banned_kinds] {
    dict set found $kind {}
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master]} {
      dict lappend found [lindex [dict get $banned $master] 0] [$inst getName]
    }
  }
  return $found
}

proc format_kinds {found} {
  set parts {}
  dict for {kind names} $found {
    lappend parts "$kind [llength $names]"
  }
  return [join $parts ", "]
}

# Each banned instance takes its replacement from the kit's list. A replacement of the opposite polarity drives
# a new net, and an inverter of the cell's own flavour restores the old one. Returns the instances by kind.
proc replace_banned {block banned} {
  set database [$block getDataBase]
  set found [banned_instances $block $banned]
  dict for {kind names} $found {
    foreach name $names {
      set inst [$block findInst $name]
      lassign [dict get $banned [[$inst getMaster] getName]] kind replacement inverted
      set master [$database findMaster $replacement]
      if {$master eq "NULL" || ![$inst swapMaster $master]} {
        error "cannot replace $name by $replacement"
      }
      if {$inverted} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set output $iterm
          }
        }
        set net [$output getNet]
        set inverter_master [$database findMaster [regsub {^.*(_ASAP7_75t_[A-Z]+)$} $replacement {INVx1\1}]]
        set middle [odb::dbNet_create $block ${name}_eco_inverted]
        set inverter [odb::dbInst_create $block $inverter_master ${name}_eco_inverter]
        $output disconnect
        $output connect $middle
        [$inverter findITerm A] connect $middle
        [$inverter findITerm Y] connect $net
        $inverter setLocation {*}[$inst getLocation]
        $inverter setPlacementStatus PLACED
      }
      puts "ECO replaced $name ($kind) by $replacement[expr {$inverted ? " with an inverter" : ""}]"
    }
  }
  return $found
}

# SNAPSHOTS
# Cells without function (fillers, decaps, taps) are left out of every comparison.
proc counted_cell {inst} {
  return [expr {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[counted_cell $inst]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# OUTLINE, PINS AND MACROS
proc layout_frame {block} {
  set frame {}
  foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    dict set frame $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set frame pin:[$bterm getName] [lsort $boxes]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set frame macro:[$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $frame
}

proc frame_changes {before after} {
  set changes {}
  foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set was [expr {[dict exists $before $key] ? [dict get $before $key] : "none"}]
    set now [expr {[dict exists $after $key] ? [dict get $after $key] : "none"}]
    if {$was ne $now} {
      lappend changes "$key was {$was}, now {$now}"
    }
  }
  return $changes
}

# TIMING SUMMARY
# One corner a session, as sign-off times them, so the figures belong to that corner alone.
proc corner_summary {corner} {
  set check [expr {$corner eq "ss" ? "max" : "min"}]
  set name [expr {$corner eq "ss" ? "setup" : "hold"}]
  return [format "%s %s WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $name [string toupper $corner] \
    [sta::time_sta_ui [sta::worst_slack_cmd $check]] [sta::time_sta_ui [sta::total_negative_slack_cmd $check]] \
    [sta::endpoint_violation_count $check]]
}
