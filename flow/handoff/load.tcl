foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design ccb

# parasitics, then the constraints against the built tree
# The SPEF is read again after the constraints: a load set after the first
# read is timed wrongly until then.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# macros left out of the mean clock arrival
# The sign-off's SDC procedures find them as block masters in the database, which sta
# has not, and would count their clock pins as registers. It gets the same
# answer from these stand-ins.
namespace eval ::ord {}
proc ::ord::get_db {} {
  return ::handoff::database
}
namespace eval ::handoff {
  proc database {method} {
    return ::handoff::macros
  }
  proc macros {method} {
    return [lmap name $::env(HANDOFF_MACROS) { interp alias {} ::handoff::$name {} ::handoff::macro $name }]
  }
  proc macro {name method} {
    return [expr {$method eq "isBlock" ? 1 : $name}]
  }
}

source $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
if {![info exists ::env(HANDOFF_SPEF_ONCE)]} {
  read_spef $::env(HANDOFF_SPEF)
}
