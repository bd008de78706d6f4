foreach lib $::env(CHECK_POWER_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(CHECK_POWER_NETLIST)
link_design $::env(CHECK_POWER_TOP)
read_sdc $::env(CHECK_POWER_SDC)
if {$::env(CHECK_POWER_SPEF) ne ""} {
  read_spef $::env(CHECK_POWER_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no parasitic annotation report"
  }
  # a driver with no load has no wire to extract (the tree's dummy loads, unread
  # macro outputs, unread inputs), so only loaded drivers count as missing
  set listed 0
  set unloaded 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    incr listed
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      set net [$pin net]
    } elseif {[sta::find_port [sta::top_instance] $name] ni {"" NULL}} {
      set net [sta::find_net $name]
    } else {
      error "unannotated driver $name is neither a pin nor a port"
    }
    set loads 0
    if {$net ni {"" NULL}} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads == 0} {
      incr unloaded
    }
  }
  if {$listed != $unannotated + $partial} {
    error "the annotation report lists $listed drivers for $unannotated unannotated and $partial partly annotated"
  }
  puts "PARASITICS [expr {$unannotated + $partial - $unloaded}] $unloaded [llength [get_cells *]]"
}
set_propagated_clock [all_clocks]

set pins [expr {[llength [get_pins -hierarchical * -filter "direction != internal"]] + [llength [get_ports *]]}]
foreach {window vcd} $::env(CHECK_POWER_ACTIVITY) {
  sta::redirect_string_begin
  read_vcd -scope $::env(CHECK_POWER_SCOPE) $vcd
  set read [sta::redirect_string_end]
  puts $read
  if {![regexp {Annotated (\d+) pin activities} $read -> annotated]} {
    error "read_vcd of $vcd reported no annotation"
  }
  puts "ANNOTATED $window $annotated $pins"
  report_power
  puts "POWER $window [sta::design_power [sta::cmd_scene]]"
}
