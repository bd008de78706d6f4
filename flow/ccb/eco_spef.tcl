# A copy of a SPEF without the nets given, for the ECO stage (eco.tcl): the
# nets that the clock trim changed keep the estimate of their new global route,
# while every other net takes the extraction again. A read of a SPEF replaces
# the parasitics of the nets that it holds and leaves the rest as they were, so
# a net of the trim read from the whole file would carry its old wire, which
# for a net that a delay buffer split names loads that are no longer on it.
#
# src and dst are file names; nets is a dict whose keys are the odb names of the
# nets to leave out. Names are compared with every backslash taken out, on both
# sides, since the tree's net names in odb keep the escapes of the gated
# clocks' names, and through the SPEF's name map where it has one. Returns the
# dict of the odb names that were left out.
proc eco_spef_without {src dst nets} {
  set in [open $src r]
  set out [open $dst w]
  fconfigure $in -buffering full -buffersize 1048576
  fconfigure $out -buffering full -buffersize 1048576
  set wanted [dict create]
  foreach name [dict keys $nets] {
    dict set wanted [string map {\\ {}} $name] $name
  }
  set map [dict create]
  set left [dict create]
  set in_nets 0
  set open_net 0
  set skip 0
  set lines 0
  while {[gets $in line] >= 0} {
    incr lines
    if {[string match {\*END*} $line]} {
      set open_net 0
      if {$skip} {
        set skip 0
        continue
      }
    } elseif {$skip} {
      continue
    } elseif {[string match {\*D_NET*} $line]} {
      if {$open_net} {
        close $in
        close $out
        error "eco spef: line $lines of $src opens a net inside another: $line"
      }
      set in_nets 1
      set open_net 1
      if {![regexp {^\*D_NET\s+(\S+)} $line -> ref]} {
        close $in
        close $out
        error "eco spef: line $lines of $src unparsed: $line"
      }
      if {[dict exists $map $ref]} {
        set name [dict get $map $ref]
      } else {
        set name [string map {\\ {}} $ref]
      }
      if {[dict exists $wanted $name]} {
        dict set left [dict get $wanted $name] 1
        set skip 1
        continue
      }
    } elseif {!$in_nets && [regexp {^(\*[0-9]+)\s+(\S+)\s*$} $line -> index name]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $wanted $name]} {
        dict set map $index $name
      }
    }
    puts $out $line
  }
  close $in
  close $out
  if {$open_net} {
    error "eco spef: $src ends inside a net"
  }
  if {!$in_nets} {
    error "eco spef: no net in $src"
  }
  return $left
}
