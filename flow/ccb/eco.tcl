source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_trim.odb 5_1_grt.sdc
source [file join [file dirname [file normalize [info script]]] .. lib flow.tcl]

# timing against extracted parasitics, as at sign-off
# the flow SDC is read again with the tree built, so that the port budgets
# count from the clock's real arrival
set ::clock_tree_built 1
read_sdc [setting CCB_FLOW_SDC]
# the scan ports came after synthesis and have their own file, which must be
# read again too, or their budgets stay at the ideal clock (-488 ps of hold)
read_sdc [file join [file dirname [file normalize [info script]]] .. .. constraints ccb_scan.sdc]
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] final.tcl]

proc eco_unannotated {} {
  set report [file join $::env(RESULTS_DIR) 5_3_eco_annotation.txt]
  report_parasitic_annotation > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "eco: no count of unannotated drivers in $report"
  }
  return $count
}

# the tree's trim, from its own session (eco_trim.tcl)
set trimmed {}
set new_nets 0
set restore {}
set list [open [file join $::env(RESULTS_DIR) 5_3_eco_trim.txt]]
while {[gets $list line] >= 0} {
  # split, not list parsing, which would drop the backslashes of the tree's names
  set fields [split $line " "]
  switch [lindex $fields 0] {
    cell {
      set inst [[block] findInst [lindex $fields 1]]
      if {$inst eq "NULL"} {
        error "eco: no cell [lindex $fields 1] of the trim"
      }
      lappend trimmed $inst
    }
    net {
      incr new_nets
    }
    status {
      lappend restore [list [[block] findInst [lindex $fields 1]] [lindex $fields 2]]
    }
    default {
      error "eco: unread line of the trim's list: $line"
    }
  }
}
close $list
puts "eco: [llength $trimmed] cells of the trim"

# unchanged cells stay where they are, so that only new and resized cells
# move and the router reroutes only their nets; the trim's cells count as
# changed
set eco_before [dict create]
foreach inst [[block] getInsts] {
  dict set eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach inst $trimmed {
  dict unset eco_before [$inst getName]
}

# The estimate from the global route's guides is set under the extraction,
# so that the repair re-estimates each net it changes from its incremental
# route. Without it the resizer times a changed net by wire-load models, which
# the kit leaves empty (EST-0027), so that its new buffers look free. The
# trim's nets keep their extracted wire: a resized driver leaves its route as
# it was, and a delay buffer sits where the early sinks that it took were.
foreach {corner name} {slow SS fast FF} {
  read_spef -corner $corner [file join [setting CCB_ECO_PARASITICS] $name.spef]
}
set extracted [eco_unannotated]

# the estimate must cover every driver that the extraction covers: set after
# the trim's incremental route in one session, it once left every driver
# without parasitics and said nothing
estimate_parasitics -global_routing
set estimated [eco_unannotated]
puts "eco: $estimated drivers without parasitics on the estimate, $extracted on the extraction, $new_nets new nets of the trim"
if {$estimated > $extracted} {
  error "eco: the estimate leaves $estimated drivers without parasitics, the extraction $extracted"
}
foreach {corner name} {slow SS fast FF} {
  read_spef -corner $corner [file join [setting CCB_ECO_PARASITICS] $name.spef]
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# repair on the routed database
# the cells that the flow bars, as in the other stages; the session loads the
# database without them barred, and full-11's repair put in a NOR2x1p5
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin [setting CCB_ECO_SETUP_MARGIN] -verbose
# hold repair may use the kit's delay cells, as after the tree (cts_repair.tcl)
set delay_cells [get_lib_cells -quiet [setting CCB_HOLD_DELAY_CELLS]]
if {![llength $delay_cells]} {
  error "no library cell matches CCB_HOLD_DELAY_CELLS"
}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin [setting CCB_ECO_HOLD_MARGIN] -verbose
set_dont_use $delay_cells

# only cells the placer may move are locked, so that the macros, taps and
# clock gates keep their FIXED or FIRM status
set changed {}
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_before $name] || [dict get $eco_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# clock gates that the trim made stronger get their status back
foreach entry $restore {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
puts "eco: [llength $changed] cells added, resized or moved"

# nets whose pins changed lose their wires and are routed again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# a few grid cells over capacity are the detailed router's to clear, as after
# the main route; the stop came with the estimate set (full-11)
global_route -end_incremental -allow_congestion
# the trim's delay buffers and the repair's cells join the supply nets:
# global_connect skips held cells (ODB-0383), so the tree is let go for it, as
# in the global-route stage
foreach inst [[block] getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    $inst setDoNotTouch 0
  }
}
global_connect
hold_clock_tree
set unpowered {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered [$inst getName]
      break
    }
  }
}
if {[llength $unpowered]} {
  error "eco: [llength $unpowered] cells without a supply net, such as [lindex $unpowered 0]"
}
puts "eco: [dict size $touched] nets to route again"
write_db $::env(RESULTS_DIR)/5_3_eco_repair.odb
write_sdc $::env(RESULTS_DIR)/5_3_eco_repair.sdc
