source [file join [file dirname [file normalize [info script]]] .. lib flow.tcl]

# nets of a clock's buffer tree that drive registers or gates
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# macro clock pins onto the nearest leaf of their own tree
# only buffers are followed, so a pin never lands behind another clock gate
foreach entry $::ccb_macro_clocks {
  lassign $entry inst_name pin net_name
  set inst [[block] findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [inst_box $inst] x0 y0 x1 y1
  set best ""
  set best_distance 1e9
  foreach leaf [clock_leaves [[block] findNet $net_name]] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    lassign [inst_box $driver] dx0 dy0 dx1 dy1
    set distance [expr {abs(($dx0 + $dx1) / 2 - ($x0 + $x1) / 2) + abs(($dy0 + $dy1) / 2 - ($y0 + $y1) / 2)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [[block] findNet $net_name]
  }
  $iterm connect $best
  puts [format "clock tree: %s/%s on %s, %.1f um away" $inst_name $pin [$best getName] $best_distance]
}

# port budgets from the built tree, then repair
set ::clock_tree_built 1
read_sdc [setting CCB_FLOW_SDC]
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
