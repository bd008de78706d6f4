source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_repair.odb 5_3_eco_repair.sdc

# the nets that the repair changed, then fill
# This step runs under jemalloc (mk/flow.mk): with the C library's allocator
# the router outgrew 48 GB and swap in full-10.
set_propagated_clock [all_clocks]

# Nets whose wire meets a pin away from its preferred access point lose their
# wires, since the router may find such a pin without an access point in one
# of its work areas and stop (flow/eco_pins.py).
set listed 0
set list [open [file join $::env(RESULTS_DIR) 5_3_eco_pins.txt]]
while {[gets $list name] >= 0} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr listed
  }
}
close $list
puts "eco: $listed wires removed whose net meets a pin away from its access point"

# A net whose pin the router found without an access point in its work area
# (DRT-1231, on a net that the repair did not touch) loses its wire too, and the
# stage starts again (mk/flow.mk): each line of the list names such a pin.
set reroute [file join $::env(RESULTS_DIR) 5_3_eco_reroute.txt]
if {[file exists $reroute]} {
  set list [open $reroute]
  while {[gets $list pin] >= 0} {
    set cut [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: the wire of [$net getName] is removed, since DRT-1231 named $pin"
  }
  close $list
}
detailed_route -droute_end_iter [expr {$::env(CCB_ROUTE_MORE_ITERATIONS) - 1}] -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_3_eco_route.odb
write_sdc $::env(RESULTS_DIR)/5_3_eco_route.sdc
