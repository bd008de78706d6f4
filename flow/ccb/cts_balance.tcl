# Trims the built tree so that every flop and the PHY clock pin of clk fall in
# one window of arrival. The builder balances its branches only coarsely: the
# gated branches of the unit and entry gates, the ungated root branch that
# carries the PHY pin, and single flops that it hangs on upper levels of a
# branch land up to 130 ps apart. Each round times the tree and puts a buffer
# in front of the clock pins that arrive early. The window closes at the
# latest sinks but a few, and of those only small leaves are moved up their
# branch, never across a clock gate.

proc clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] && [$inst findITerm A] ne "NULL"}]
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# arrival of the rising edge at every clk sink, in ps, by the net that feeds it
proc clock_groups {clock phy_master} {
  set scale [expr {[sta::unit_scale time] * 1e12}]
  set groups [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] ne $phy_master} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} continue
    set arrival [expr {[get_property $pin arrival_max_rise] * $scale}]
    set slew [expr {[get_property $pin slew_max] * $scale}]
    dict lappend groups [[$iterm getNet] getName] [list $iterm $arrival $slew]
  }
  return $groups
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# delay chains of the builder that leave their branch late
# the builder pads the short branches, the ungated one with the PHY pin among
# them, with chains of delay buffers against the gated ones, and overshoots
# (the root branch came out 20 ps after the median in full-6's tree). A chain
# loses as many buffers as its branch's median is late by buffer delays,
# rounded to the nearest.
proc delay_chain_end {net} {
  while {$net ne "NULL"} {
    set driver [net_driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      return $inst
    }
    if {![clock_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc delay_chain {last} {
  set chain [list $last]
  set inst $last
  while 1 {
    set driver [net_driver_iterm [[$inst findITerm A] getNet]]
    if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    set chain [linsert $chain 0 $inst]
  }
  return $chain
}

set clock_name [setting CCB_CLOCK_BALANCE_CLOCK clk]
set phy_master [setting CCB_PHY_MASTER d2d_phy]
set scale [expr {[sta::unit_scale time] * 1e12}]
estimate_parasitics -placement
set groups [clock_groups $clock_name $phy_master]
set all {}
set below [dict create]
dict for {net_name sinks} $groups {
  set last [delay_chain_end [[block] findNet $net_name]]
  foreach sink $sinks {
    lappend all [lindex $sink 1]
    if {$last ne ""} {
      dict lappend below [$last getName] [lindex $sink 1]
    }
  }
}
set overall [median $all]
set removed_delays {}
dict for {last_name arrivals} $below {
  set chain [delay_chain [[block] findInst $last_name]]
  if {[llength $chain] < 2} continue
  set first_out [get_property [get_pins [[lindex $chain 0] getName]/Y] arrival_max_rise]
  set second_out [get_property [get_pins [[lindex $chain 1] getName]/Y] arrival_max_rise]
  set step [expr {($second_out - $first_out) * $scale}]
  set late [expr {[median $arrivals] - $overall}]
  set count [expr {min(int(round($late / $step)), [llength $chain])}]
  if {$count <= 0} continue
  puts [format "clock balance: chain ending at %s is %.1f ps late, %d of its %d buffers of %.1f ps go" \
    $last_name $late $count [llength $chain] $step]
  foreach inst [lrange $chain 0 [expr {$count - 1}]] {
    lappend removed_delays [$inst getName]
  }
}
# each buffer's loads go over to its input net, and the buffer and its output
# net are deleted; remove_buffers is not used, since with a name it does not
# find it strips every buffer of the design, the tree too
foreach name $removed_delays {
  set inst [[block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set window [setting CCB_CLOCK_WINDOW]
set slew_limit [setting CCB_CLOCK_SLEW_LIMIT]
set delay_cell [[ord::get_db] findMaster [setting CCB_CLOCK_DELAY_BUFFER]]
set strong_cell [[ord::get_db] findMaster [setting CCB_CLOCK_STRONG_BUFFER]]
set added 0
set lifted 0
set resized 0

for {set round 1} {$round <= [setting CCB_CLOCK_BALANCE_ROUNDS]} {incr round} {
  estimate_parasitics -placement
  set groups [clock_groups $clock_name $phy_master]
  set arrivals {}
  dict for {net sinks} $groups {
    foreach sink $sinks {
      lappend arrivals [lindex $sink 1]
    }
  }
  set sorted [lsort -real $arrivals]
  if {$round == 1} {
    set high [lindex $sorted [expr {int([llength $sorted] * [setting CCB_CLOCK_WINDOW_TOP])}]]
    set low [expr {$high - $window}]
  }
  puts [format "clock balance round %d: %d sinks from %.1f to %.1f ps, median %.1f, window %.1f to %.1f" \
    $round [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [median $arrivals] $low $high]
  if {[lindex $sorted 0] >= $low && [lindex $sorted end] <= $high} break

  set changes 0
  dict for {net_name sinks} $groups {
    set net [[block] findNet $net_name]
    set driver [net_driver_iterm $net]
    if {$driver eq ""} continue
    set early {}
    set late {}
    set slow 0
    foreach sink $sinks {
      lassign $sink iterm arrival slew
      if {$arrival < $low} {
        lappend early $iterm
      } elseif {$arrival > $high} {
        lappend late $iterm
      }
      if {$slew > $slew_limit} {
        set slow 1
      }
    }
    set leaf [expr {[llength [$net getITerms]] == [llength $sinks] + 1}]
    set driver_inst [$driver getInst]

    # early pins get a buffer of their own beside them
    if {[llength $early] > 0} {
      set x 0
      set y 0
      foreach iterm $early {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $early]}]
        set y [expr {$y + $pin_y / [llength $early]}]
      }
      set name clkbal_${round}_$added
      set buffer [odb::dbInst_create [block] $delay_cell $name]
      set buffered [odb::dbNet_create [block] clknet_bal_${round}_$added]
      $buffered setSigType CLOCK
      foreach iterm $early {
        $iterm disconnect
        $iterm connect $buffered
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      incr added
      incr changes
    }

    # a late leaf of one or two pins, such as the PHY's own buffer, is fed
    # from its grandparent net. Larger leaves stay, because moving many of them
    # onto one upper net slowed that whole branch.
    if {[llength $late] > 0 && $leaf && [llength $sinks] <= 2 && [clock_buffer $driver_inst]} {
      set parent [[$driver_inst findITerm A] getNet]
      set parent_driver [expr {$parent eq "NULL" ? "" : [net_driver_iterm $parent]}]
      if {$parent_driver ne "" && [clock_buffer [$parent_driver getInst]]} {
        set grand [[[$parent_driver getInst] findITerm A] getNet]
        [$driver_inst findITerm A] disconnect
        [$driver_inst findITerm A] connect $grand
        incr lifted [llength $sinks]
        incr changes
      }
    }

    # a slow leaf gets the strongest buffer, then moves to the middle of its pins
    if {$slow && [clock_buffer $driver_inst]} {
      if {[$driver_inst getMaster] ne $strong_cell} {
        $driver_inst swapMaster $strong_cell
      } elseif {$leaf} {
        set x 0
        set y 0
        foreach sink $sinks {
          lassign [[lindex $sink 0] getAvgXY] found pin_x pin_y
          set x [expr {$x + $pin_x / [llength $sinks]}]
          set y [expr {$y + $pin_y / [llength $sinks]}]
        }
        $driver_inst setLocation [expr {int($x)}] [expr {int($y)}]
        $driver_inst setPlacementStatus PLACED
      }
      incr resized
      incr changes
    }
  }
  puts "clock balance round $round: $added buffers added, $lifted pins lifted, $resized slow leaf buffers resized or moved in all"
  if {$changes == 0} break
}

# buffers left without a load by the lifts
set removed 0
foreach inst [[block] getInsts] {
  if {![clock_buffer $inst]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL"} continue
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "clock balance: $removed buffers without a load removed"

# the balanced tree stays as it is through the repairs that follow, its new
# buffers joined to the supply nets before they are held (global_connect skips
# held cells: 227 of the balance's buffers had no supply in a trial tree)
global_connect
hold_clock_tree
