foreach lib $::env(CHECK_POWER_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(CHECK_POWER_NETLIST)
link_design $::env(CHECK_POWER_TOP)
read_sdc $::env(CHECK_POWER_SDC)
if {$::env(CHECK_POWER_SPEF) ne ""} {
  read_spef $::env(CHECK_POWER_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no parasitic annotation report"
  }
  puts "PARASITICS $unannotated $partial [llength [get_cells *]]"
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
