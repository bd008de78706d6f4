source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_more.odb 5_1_grt.sdc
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
# The parasitics are the sign-off's own extraction of this database, one SPEF
# for each corner (mk/flow.mk). The session extracts nothing itself: odb's wire
# ordering in extract_parasitics rewrites the wires that it reads, and a
# database written after it would carry the rewritten route.

# unchanged cells stay where they are, so that only new and resized cells
# move and the router reroutes only their nets
set eco_before [dict create]
foreach inst [[block] getInsts] {
  dict set eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The trim runs on the extraction alone, before any estimate is set
# (eco_clock.tcl), so that the repair times the data paths against the clock
# that the route will have. With an estimate set, every net that the trim
# changed stays marked for a new estimate, and the repair then stops at once
# (EST-0104, full-16). With no estimate set, the nets of a swapped cell keep
# their extracted parasitics while the incremental route is open.
#
# The trim runs inside an incremental global route, which gives its nets new
# guides, the delay buffers' new nets among them: a change made before the
# route is opened is not seen by it, and a pin disconnected and connected again
# does not mark its net either (EST-0026 at the delay buffers' inputs in a
# trial). The guides are loaded first, while every net has them: the estimate
# finds no global route (EST-0005) once new nets without guides are in the
# database.
if {![grt::have_routes]} {
  error "eco: no global route in the database"
}
set eco_spefs {slow SS fast FF}
foreach {corner name} $eco_spefs {
  read_spef -corner $corner [file join [setting CCB_ECO_PARASITICS] $name.spef]
}
set nets_before [dict create]
foreach net [[block] getNets] {
  dict set nets_before [$net getName] 1
}
global_route -start_incremental
source [file join [file dirname [file normalize [info script]]] eco_clock.tcl]
global_route -end_incremental -allow_congestion

set trimmed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_before $name] || [lindex [dict get $eco_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend trimmed $inst
  }
}
# eco_clock.tcl runs at the top level, so the names here are not its own
# (its 'before' once overwrote this stage's record of the cells); the trim's
# own counts bound the cells found
if {[llength $trimmed] > $ec_upsized + $ec_delayed} {
  error "eco: [llength $trimmed] cells changed by the trim, which counts $ec_upsized stronger cells and $ec_delayed delay buffers"
}
puts "eco: [llength $trimmed] cells of the trim"

# The estimate from the global route's guides is then set and the SPEFs are
# read again, so that the repair re-estimates each net it changes from its
# incremental route. Without it the resizer times a changed net by wire-load
# models, which the kit leaves empty (EST-0027), so that its new buffers looked
# free. That is the likely cause of the 208 ps of setup and the 150 slew misses
# that full-10 lost once they were routed. The estimate replaces every net's
# parasitics, so the extraction is read again after it, without the trim's
# nets (eco_spef.tcl), which keep the estimate of their new global route.
source [file join [file dirname [file normalize [info script]]] eco_spef.tcl]
set trim_nets [dict create]
foreach inst $trimmed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set trim_nets [$net getName] 1
    }
  }
}
set trim_old [dict filter $trim_nets script {net_name value} {dict exists $nets_before $net_name}]
estimate_parasitics -global_routing
foreach {corner name} $eco_spefs {
  set src [file join [setting CCB_ECO_PARASITICS] $name.spef]
  set dst [file join $::env(RESULTS_DIR) 5_3_eco_$name.spef]
  set left [eco_spef_without $src $dst $trim_nets]
  # every net of the trim that was there before it must be in the extraction
  set missing [dict keys [dict filter $trim_old script {net_name value} {expr {![dict exists $left $net_name]}}]]
  if {[llength $missing]} {
    error "eco: [llength $missing] nets of the trim not found in $src, such as [lindex $missing 0]"
  }
  read_spef -corner $corner $dst
  file delete $dst
}
puts "eco: [dict size $trim_nets] nets of the trim keep the estimate, [dict size $trim_old] of them left out of the extraction"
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
foreach entry $::ec_restore {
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
