# Clock skew trim on the routed database, timed on the sign-off's extraction.
# eco.tcl sources it after it has read the SPEFs and before it opens the
# incremental route for the repair, so that the repair times the data paths
# against the trimmed tree and the ECO route routes what it changed.
#
# The own skew check (checks/target/skew.tcl) takes the spread of the late
# rising arrival over every flop and the PHY's clock pin. The global route's
# estimate foretells that spread badly at its ends: on full-13's clean route
# it was 98.7 ps against 71.0 ps on its global route, with the earliest pin
# 39.5 ps before the global route's earliest (runs/full-13.rst), so the tree is
# trimmed once more here, where the arrivals are the sign-off's own.
#
# The arrivals are those of the slow corner, the worst of the corners loaded.
# A band of CCB_ECO_SKEW_BAND ps is placed over the sorted arrivals where it
# holds the most pins (the latest such place, since early pins are the easier
# to move), and in rounds:
# 1. the buffers and clock gates on the paths to the pins after the band get
#    the next stronger cell of their kind, one at a time, from the cell with
#    the largest share of late pins under it; a change stays only if the
#    latest pin under that cell comes earlier and no pin under it falls
#    before the band;
# 2. the pins before the band get a delay buffer in front of them, one buffer
#    for the early pins of each net, as the trim at global route does;
# 3. after the rounds, the drivers of pins whose slew is over
#    CCB_ECO_CLOCK_SLEW get stronger cells, by the rule of step 1.
# Changed and new cells are held from the repair, as the rest of the tree is.

source [file join [file dirname [file normalize [info script]]] .. lib flow.tcl]

set ec_clock [setting CCB_CLOCK_BALANCE_CLOCK clk]
set ec_phy [setting CCB_PHY_MASTER d2d_phy]
set ec_band [setting CCB_ECO_SKEW_BAND]
set ec_rounds [setting CCB_ECO_SKEW_ROUNDS]
set ec_delay_cell [setting CCB_CLOCK_DELAY_BUFFER]
set ec_delay_master [[ord::get_db] findMaster $ec_delay_cell]
if {$ec_delay_master eq "NULL"} {
  error "eco clock: no master $ec_delay_cell"
}
# the stronger cell of each kind; the tree's buffers are the kit's LVT cells
# and its clock gates came from synthesis as ICGx1 in RVT
set ec_ladder {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_L
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
  ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L
}
dict for {from to} $ec_ladder {
  if {[[ord::get_db] findMaster $to] eq "NULL"} {
    error "eco clock: no master $to"
  }
}

proc ec_ps {value} {
  return [expr {$value * [sta::unit_scale time] * 1e12}]
}

# the judged clock pins: flops and the PHY's, on the one clock
proc ec_sinks {} {
  global ec_clock ec_phy
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] ne $ec_phy} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $ec_clock} continue
    lappend sinks $pin
  }
  if {![llength $sinks]} {
    error "eco clock: no clock pin of $ec_clock"
  }
  return $sinks
}

proc ec_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "eco clock: no arrival at [get_full_name $pin]"
  }
  return [ec_ps $arrival]
}

proc ec_report {label sinks} {
  set arrivals [lsort -real [lmap pin $sinks {ec_arrival $pin}]]
  set n [llength $arrivals]
  puts [format "eco clock %s: %d pins, min %.1f, p1 %.1f, median %.1f, p99 %.1f, max %.1f ps; spread %.1f ps" \
    $label $n [lindex $arrivals 0] [lindex $arrivals [expr {int($n * 0.01)}]] \
    [lindex $arrivals [expr {$n / 2}]] [lindex $arrivals [expr {min($n - 1, int($n * 0.99))}]] \
    [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  return $arrivals
}

# the band's lower end: the latest start that holds the most pins
proc ec_band_low {arrivals band} {
  set n [llength $arrivals]
  set best -1
  set low [lindex $arrivals 0]
  set j 0
  for {set i 0} {$i < $n} {incr i} {
    set start [lindex $arrivals $i]
    while {$j < $n && [lindex $arrivals $j] <= $start + $band} {
      incr j
    }
    if {$j - $i >= $best} {
      set best [expr {$j - $i}]
      set low $start
    }
  }
  return $low
}

proc ec_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the cells of the tree between a pin and the clock's root, nearest first
proc ec_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [ec_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set input [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } else {
      break
    }
    lappend path $inst
    set net [$input getNet]
  }
  return $path
}

# in odb, with the incremental route not yet opened, so that the nets of a
# swapped cell keep their extracted parasitics; through the resizer with the
# route opened they lost them, and the latest pin seemed 75 ps earlier
proc ec_swap {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
}

set ::ec_restore {}
set ec_sinks [ec_sinks]
set ec_upsized 0
set ec_delayed 0
set arrivals [ec_report "on the extraction" $ec_sinks]
for {set round 1} {$round <= $ec_rounds} {incr round} {
  set low [ec_band_low $arrivals $ec_band]
  set high [expr {$low + $ec_band}]
  set late {}
  set early {}
  foreach pin $ec_sinks {
    set arrival [ec_arrival $pin]
    if {$arrival > $high} {
      lappend late $pin
    } elseif {$arrival < $low} {
      lappend early $pin
    }
  }
  puts [format "eco clock round %d: band %.1f to %.1f ps, %d pins after it, %d before it" \
    $round $low $high [llength $late] [llength $early]]
  if {![llength $late] && ![llength $early]} break

  # 1. the cells above the late pins, by their share of late pins
  if {[llength $late]} {
    set under [dict create]
    foreach pin $ec_sinks {
      foreach inst [ec_path [sta::sta_to_db_pin $pin]] {
        dict lappend under [$inst getName] $pin
      }
    }
    set late_under [dict create]
    foreach pin $late {
      foreach inst [ec_path [sta::sta_to_db_pin $pin]] {
        dict lappend late_under [$inst getName] $pin
      }
    }
    set candidates {}
    dict for {name pins} $late_under {
      set share [expr {double([llength $pins]) / [llength [dict get $under $name]]}]
      lappend candidates [list $name $share [llength $pins]]
    }
    set candidates [lsort -decreasing -real -index 1 [lsort -decreasing -integer -index 2 $candidates]]
    set kept 0
    set tried 0
    set all_before [lsort -real [lmap pin $ec_sinks {ec_arrival $pin}]]
    foreach candidate $candidates {
      lassign $candidate name share count
      set inst [[block] findInst $name]
      set from [[$inst getMaster] getName]
      if {![dict exists $ec_ladder $from]} continue
      set to [[ord::get_db] findMaster [dict get $ec_ladder $from]]
      set pins [dict get $under $name]
      set pin_late [dict get $late_under $name]
      set before [tcl::mathfunc::max {*}[lmap pin $pin_late {ec_arrival $pin}]]
      ec_swap $inst $to
      incr tried
      set after [tcl::mathfunc::max {*}[lmap pin $pin_late {ec_arrival $pin}]]
      set all_after [lsort -real [lmap pin $ec_sinks {ec_arrival $pin}]]
      # the stronger cell loads the net above it, which makes the cell's
      # neighbours later, so the latest and earliest pins of the whole clock
      # are judged too
      if {$after < $before - 0.5 && [lindex $all_after end] <= [lindex $all_before end] + 0.05 \
          && [lindex $all_after 0] >= min($low, [lindex $all_before 0])} {
        incr kept
        if {[$inst getPlacementStatus] ne "PLACED"} {
          # a clock gate keeps its status but must move if it grew; eco.tcl
          # gives it back after the legalization
          lappend ::ec_restore [list $inst [$inst getPlacementStatus]]
          $inst setPlacementStatus PLACED
        }
        puts [format "eco clock: %s %s to %s, %d of %d pins late, latest %.1f to %.1f ps" \
          $name $from [$to getName] $count [llength $pins] $before $after]
        set all_before $all_after
      } else {
        ec_swap $inst [[ord::get_db] findMaster $from]
      }
    }
    incr ec_upsized $kept
    puts "eco clock round $round: $kept of $tried cells made stronger"
  }

  # 2. early pins, after the changes above, get a delay buffer per net
  set early_nets [dict create]
  foreach pin $ec_sinks {
    if {[ec_arrival $pin] >= $low} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend early_nets [[$iterm getNet] getName] $pin
  }
  dict for {net_name pins} $early_nets {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + double($pin_x) / [llength $pins]}]
      set y [expr {$y + double($pin_y) / [llength $pins]}]
    }
    set buffer [odb::dbInst_create [block] $ec_delay_master clkeco_${round}_$ec_delayed]
    set output [odb::dbNet_create [block] clknet_eco_${round}_$ec_delayed]
    $output setSigType CLOCK
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr ec_delayed
  }
  puts [format "eco clock round %d: %d nets with pins before %.1f ps, %d delay buffers in all" \
    $round [dict size $early_nets] $low $ec_delayed]
  set arrivals [ec_report "round $round" $ec_sinks]
}

# 3. clock slew: the driver of each net with a judged pin over
# CCB_ECO_CLOCK_SLEW ps at the slow corner gets the next stronger cell, up to
# twice, from the net with the worst pin; a change stays only if the worst pin
# on the net gets sharper and the clock's pins stay inside the band, by the
# rule of step 1
set ec_slew_limit [setting CCB_ECO_CLOCK_SLEW]
proc ec_slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "eco clock: no slew at [get_full_name $pin]"
  }
  return [ec_ps [expr {max($rise, $fall)}]]
}
# the judged pins by the name of their net, and the worst of them on the net
# that a tree cell drives
set ec_sinks_by_net [dict create]
foreach pin $ec_sinks {
  dict lappend ec_sinks_by_net [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
proc ec_worst_slew {inst} {
  global ec_sinks_by_net
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "" || $net eq "NULL" || ![dict exists $ec_sinks_by_net [$net getName]]} {
    error "eco clock: [$inst getName] drives no judged clock pin"
  }
  set worst 0.0
  foreach pin [dict get $ec_sinks_by_net [$net getName]] {
    set worst [expr {max($worst, [ec_slew $pin])}]
  }
  return $worst
}
proc ec_slew_over {} {
  global ec_sinks ec_slew_limit
  set over 0
  set worst [dict create]
  foreach pin $ec_sinks {
    set slew [ec_slew $pin]
    if {$slew <= $ec_slew_limit} continue
    incr over
    set driver [ec_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq ""} continue
    set name [[$driver getInst] getName]
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
      dict set worst $name $slew
    }
  }
  return [list $over $worst]
}
set low [ec_band_low $arrivals $ec_band]
lassign [ec_slew_over] slew_over slew_nets
puts [format "eco clock slew: %d pins over %.1f ps on %d nets" $slew_over $ec_slew_limit [dict size $slew_nets]]
set ec_sharpened 0
foreach {name worst} [lsort -decreasing -real -stride 2 -index 1 $slew_nets] {
  set inst [[block] findInst $name]
  set kept_here 0
  for {set step 0} {$step < 2} {incr step} {
    set from [[$inst getMaster] getName]
    if {![dict exists $ec_ladder $from]} break
    set to [[ord::get_db] findMaster [dict get $ec_ladder $from]]
    set before [ec_worst_slew $inst]
    set all_before [lsort -real [lmap pin $ec_sinks {ec_arrival $pin}]]
    ec_swap $inst $to
    set after [ec_worst_slew $inst]
    set all_after [lsort -real [lmap pin $ec_sinks {ec_arrival $pin}]]
    if {$after < $before - 0.5 && [lindex $all_after end] <= [lindex $all_before end] + 0.05 \
        && [lindex $all_after 0] >= min($low, [lindex $all_before 0])} {
      if {[$inst getPlacementStatus] ne "PLACED"} {
        lappend ::ec_restore [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus PLACED
      }
      puts [format "eco clock slew: %s %s to %s, worst pin %.1f to %.1f ps" $name $from [$to getName] $before $after]
      incr kept_here
      if {$after <= $ec_slew_limit} break
    } else {
      ec_swap $inst [[ord::get_db] findMaster $from]
      break
    }
  }
  if {$kept_here} {
    incr ec_sharpened
  }
}
incr ec_upsized $ec_sharpened
lassign [ec_slew_over] slew_over slew_nets
puts [format "eco clock slew: %d drivers made stronger; %d pins on %d nets still over %.1f ps" \
  $ec_sharpened $slew_over [dict size $slew_nets] $ec_slew_limit]
set arrivals [ec_report "after the slew step" $ec_sinks]

# the new and changed cells are held from the repair, with the rest of the tree
foreach inst [[block] getInsts] {
  if {[string match clkeco_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setSigType CLOCK
  }
}
puts "eco clock: $ec_upsized cells made stronger, $ec_delayed delay buffers"
