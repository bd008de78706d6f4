source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_more.odb 5_1_grt.sdc
source [file join [file dirname [file normalize [info script]]] .. lib flow.tcl]

# timing against extracted parasitics, as at sign-off
# the flow SDC is read again with the tree built, so that the port budgets
# count from the clock's real arrival, and the scan ports' own file with it
set ::clock_tree_built 1
read_sdc [setting CCB_FLOW_SDC]
read_sdc [file join [file dirname [file normalize [info script]]] .. .. constraints ccb_scan.sdc]
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] final.tcl]

# The trim runs on the sign-off's own extraction (one SPEF a corner, mk/flow.mk)
# with no estimate set, inside an incremental global route that gives its nets
# new guides. The session ends there: an estimate set after such a route left
# every driver of the design without parasitics (runs/full-18.rst), so the
# repair starts in a session of its own from the written database.
if {![grt::have_routes]} {
  error "eco trim: no global route in the database"
}
foreach {corner name} {slow SS fast FF} {
  read_spef -corner $corner [file join [setting CCB_ECO_PARASITICS] $name.spef]
}
# eco_clock.tcl runs at the top level and has a 'before' of its own
set et_before [dict create]
foreach inst [[block] getInsts] {
  dict set et_before [$inst getName] [[$inst getMaster] getName]
}
set et_nets [dict create]
foreach net [[block] getNets] {
  dict set et_nets [$net getName] 1
}
global_route -start_incremental
source [file join [file dirname [file normalize [info script]]] eco_clock.tcl]
global_route -end_incremental -allow_congestion

# the trim's cells, and its new nets, which have no extracted wire; and the
# clock gates whose status comes back after the legalization
set trimmed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $et_before $name] || [dict get $et_before $name] ne [[$inst getMaster] getName]} {
    lappend trimmed $inst
  }
}
# eco_clock.tcl runs at the top level, so its own counts bound the cells found
if {[llength $trimmed] > $ec_upsized + $ec_delayed} {
  error "eco trim: [llength $trimmed] cells changed by the trim, which counts $ec_upsized stronger cells and $ec_delayed delay buffers"
}
set new_nets [dict create]
foreach inst $trimmed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $et_nets [$net getName]]} {
      dict set new_nets [$net getName] 1
    }
  }
}
set list [open [file join $::env(RESULTS_DIR) 5_3_eco_trim.txt] w]
foreach inst $trimmed {
  puts $list "cell [$inst getName]"
}
foreach name [dict keys $new_nets] {
  puts $list "net $name"
}
foreach entry $::ec_restore {
  lassign $entry inst status
  puts $list "status [$inst getName] $status"
}
close $list
puts "eco trim: [llength $trimmed] cells of the trim, [dict size $new_nets] new nets"
write_db $::env(RESULTS_DIR)/5_3_eco_trim.odb
