set ccb_dir [file dirname [file normalize [info script]]]
source [file join $ccb_dir .. lib flow.tcl]
source [file join $ccb_dir .. lib scan.tcl]
source [file join $ccb_dir .. lib restitch.tcl]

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
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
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

# macro clock pins, each on a buffer of its own
# only buffers are followed, so a pin never lands behind another clock gate.
# The buffer sits beside the pin and is fed from the parent of the nearest
# leaf, since a macro's clock pins on a leaf made that leaf 40 to 90 ps late,
# with over 150 ps of slew at its flops (run full-6).
set macro_nets [dict create]
foreach entry $::ccb_macro_clocks {
  lassign $entry inst_name pin net_name
  set inst [[block] findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {[dict exists $macro_nets $inst_name]} {
    $iterm connect [dict get $macro_nets $inst_name]
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e9
  foreach leaf [clock_leaves [[block] findNet $net_name]] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    lassign [inst_box $driver] dx0 dy0 dx1 dy1
    set distance [expr {abs(($dx0 + $dx1) / 2 - [to_um $pin_x]) + abs(($dy0 + $dy1) / 2 - [to_um $pin_y])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf under $net_name for $inst_name/$pin"
  }
  set parent [[[net_driver $best] findITerm A] getNet]
  set name clkbuf_macro_[dict size $macro_nets]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster [setting CCB_MACRO_CLOCK_BUFFER]] $name]
  set net [odb::dbNet_create [block] clknet_macro_[dict size $macro_nets]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  dict set macro_nets $inst_name $net
  puts [format "clock tree: %s/%s on %s, leaf %.1f um away" $inst_name $pin [$net getName] $best_distance]
}
global_connect

# one window of arrival for the flops and the PHY pin
source [file join $ccb_dir cts_balance.tcl]
detailed_placement
global_connect

# scan chains again, leaf by leaf
# the old links' buffers go, and the new links that jump between leaves get theirs
estimate_parasitics -placement
foreach {clock count} [setting CCB_SCAN_CHAINS] {
  scan_restitch $clock $count [setting CCB_SCAN_REACH]
}
estimate_parasitics -placement
repair_design_helper

# port budgets from the built tree, then repair
set ::clock_tree_built 1
read_sdc [setting CCB_FLOW_SDC]
# the scan ports came after synthesis and have their own file, which must be
# read again too, or their budgets stay at the ideal clock (-488 ps of hold)
read_sdc [file join $ccb_dir .. .. constraints ccb_scan.sdc]
estimate_parasitics -placement
report_clock_skew
# the kit's delay cells, which the platform's *xp* pattern bars with the weak
# cells, give hold repair several times a buffer's delay for each cell placed
set delay_cells [get_lib_cells -quiet [setting CCB_HOLD_DELAY_CELLS]]
if {![llength $delay_cells]} {
  error "no library cell matches CCB_HOLD_DELAY_CELLS"
}
unset_dont_use $delay_cells
repair_timing_helper
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

# repair buffers join the supply nets
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
