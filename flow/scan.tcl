# SCAN FLOPS
# Every plain flip-flop becomes the scan flip-flop of the same drive and threshold voltage, with the same pins and
# the same function while SE is low. Flops with an asynchronous set or reset have no scan twin and stay out.
proc scan_replace {} {
  set block [ord::get_db_block]
  set replaced 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R)$} $master -> drive vt]} {
      continue
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "no scan twin for $name ($master)"
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    incr replaced
  }
  puts "SCAN replaced $replaced flip-flops"
  return $replaced
}

# CLOCK DOMAINS
# The clock port behind a clock pin, through clock gates and buffers.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return ""
}

proc scan_position {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# CHAINS
# Flops are ordered along a serpentine through horizontal bands and cut into equal chains. The ring-domain flops
# close the last chain behind a lockup latch, which holds the last core flop's data through the high phase of clk.
# No chain may end on the first stage of a synchronizer.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set band [expr {[$block getDbUnitsPerMicron] * $::scan_band_height}]
  foreach domain {clk ring_clk} {
    set keyed($domain) {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [scan_clock_port [$inst findITerm CLK]]
    if {$domain ni {clk ring_clk}} {
      error "[$inst getName] is clocked from '$domain'"
    }
    lassign [scan_position $inst] x y
    set row [expr {int($y / $band)}]
    lappend keyed($domain) [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  foreach domain {clk ring_clk} {
    set ordered($domain) {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed($domain)]] {
      lappend ordered($domain) [lindex $entry 2]
    }
  }

  set flops [concat $ordered(clk) $ordered(ring_clk)]
  set total [llength $flops]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set length [expr {$total / $::scan_chains + ($chain < $total % $::scan_chains)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match $::scan_sync_first_stage [[lindex $members $last] getName]]} {
        break
      }
    }
    if {$last < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    lappend chains $members
  }

  set scan_en [[$block findBTerm scan_en] getNet]
  set clock_net [[$block findBTerm clk] getNet]

  # Synthesis ties the test enable of the clock gates that it infers low (flow/synth.tcl). Every clock gate's
  # test enable is joined to scan_en here, as the RTL's own gates are, so that shift clocks every flop.
  set gates_joined 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm SE]
    set tie_net [$enable getNet]
    if {$tie_net eq $scan_en} {
      continue
    }
    $enable disconnect
    $enable connect $scan_en
    incr gates_joined
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  puts "SCAN test enable of $gates_joined clock gates joined to scan_en"
  set lockup_master [[ord::get_db] findMaster $::scan_lockup_master]
  set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
  set lockups 0
  set chain 0
  foreach members $chains {
    # The scan input enters through an AND with scan_en, so the chain's first scan input pin is constant in
    # functional mode.
    set gate [odb::dbInst_create $block $gate_master "scan_in_gate_$chain"]
    $gate setLocation {*}[scan_position [lindex $members 0]]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    [$gate findITerm B] connect $scan_en
    set previous [odb::dbNet_create $block "scan_in_gated_$chain"]
    [$gate findITerm Y] connect $previous
    set previous_domain clk
    foreach flop $members {
      set domain [scan_clock_port [$flop findITerm CLK]]
      if {$domain ne $previous_domain} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
        $latch setLocation {*}[scan_position $flop]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$latch findITerm Q] connect $previous
        incr lockups
      }
      [$flop findITerm SE] connect $scan_en
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_[string map {. _ [ _ ] _ $ _ \\ _} [$flop getName]]_qn"]
      }
      set previous [$output getNet]
      set previous_domain $domain
    }

    # The scan output leaves its tie and takes the chain's last flop through an AND with scan_en, so it stays
    # low in functional mode, as before stitching.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    $gate setLocation {*}[scan_position [lindex $members end]]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_en
    set output [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $output
    $port connect $output
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
    incr chain
  }
  global_connect

  set lengths [lmap members $chains {llength $members}]
  puts "SCAN $total flops in [llength $chains] chains of [join $lengths {, }], $lockups lockup latches"
}
