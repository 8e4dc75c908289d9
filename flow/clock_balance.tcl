# CLOCK BALANCE
# The tree builder balances each clock alone. These procedures measure the registers' clock arrival at the slow
# corner on whatever parasitics are loaded and delay ring_clk's registers by a chain at its root until their mean
# meets clk's.

# Mean of a list.
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# {clock {pin ps}} at the slow corner for every register, from the same walk that the SDC's port budgets use.
proc register_arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        if {$corner eq "ss" || [dict size $corners] == 1} {
          dict set found $clock $pin [expr {$seconds * 1e12}]
        }
      }
    }
  }
  return $found
}

# A buffer of the balance master ahead of the given load pins, placed at the first load.
proc insert_balance_buffer {loads name} {
  set iterm [sta::sta_to_db_pin [lindex $loads 0]]
  lassign [[$iterm getInst] getLocation] x y
  insert_buffer -buffer_cell $::clock_delay_buffer -load_pins $loads -location [list [um $x] [um $y]] \
    -buffer_name $name -net_name ${name}_net
}

# RING CLOCK ROOT
# In shift mode the tester drives ring_clk in phase with clk, and the two clocks time the ring FIFO and the ring
# ports together. ring_clk's small tree is delayed at its root by a chain of buffers until its registers' mean
# arrival meets clk's. In functional mode the added delay sits on a 5 ns clock.
proc balance_ring_clock {parasitics tag} {
  set added 0
  set step 20.0
  for {set round 1} {$round <= $::clock_balance_rounds} {incr round} {
    estimate_parasitics $parasitics
    set arrivals [register_arrivals]
    set core [mean_of [dict values [dict get $arrivals clk]]]
    set ring [mean_of [dict values [dict get $arrivals ring_clk]]]
    set deficit [expr {$core - $ring}]
    puts [format "BALANCE %s round %d: clk at %.1f ps, ring_clk at %.1f ps" $tag $round $core $ring]
    if {$round > 1 && $inserted > 0} {
      set step [expr {max(5.0, ($previous - $deficit) / $inserted)}]
    }
    set inserted [expr {int(floor(($deficit + $step / 2) / $step))}]
    if {$deficit <= $::clock_balance_tolerance || $inserted < 1} {
      break
    }
    set previous $deficit
    for {set count 0} {$count < $inserted} {incr count} {
      set port_net [[[ord::get_db_block] findBTerm ring_clk] getNet]
      set loads {}
      foreach iterm [$port_net getITerms] {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      insert_balance_buffer $loads "ring_clock_delay_${tag}_[incr added]"
    }
  }
  puts "BALANCE $tag: $added buffers at ring_clk's root"
  return $added
}

# MACRO CLOCK PINS
# A macro clock pin that comes more than the tolerance before clk's registers gets one more buffer ahead of its
# leaf driver in each round: the log macro's leaf took an early branch of the tree in the first trial (38 ps).
proc balance_macro_clocks {parasitics tag} {
  set added 0
  for {set round 1} {$round <= $::clock_balance_rounds} {incr round} {
    estimate_parasitics $parasitics
    set mean [mean_of [dict values [dict get [register_arrivals] clk]]]
    set early {}
    foreach pin [macro_clock_pins] {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set ps [expr {[dict get $arrival clk ss] * 1e12}]
      if {$mean - $ps > $::clock_balance_tolerance} {
        lappend early $pin
      }
    }
    puts [format "BALANCE %s round %d: clk at %.1f ps, %d macro clock pins early" $tag $round $mean [llength $early]]
    if {![llength $early]} {
      break
    }
    foreach pin $early {
      set leaf [[clock_net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
      set input [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]
      insert_balance_buffer [get_pins [$leaf getName]/$input] "clock_macro_delay_${tag}_[incr added]"
    }
  }
  puts "BALANCE $tag: $added buffers ahead of macro leaf drivers"
  return $added
}
