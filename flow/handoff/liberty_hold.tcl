source [file join [file dirname [info script]] load.tcl]

# early less late arrival at each output
# write_timing_model holds an output's clock-to-output from the late arrival
# only, and no setting moves the launch clock alone, because a register that
# reaches an output may also capture an input. This model is therefore the
# corner's model with each output's clock-to-output arcs moved by the output's
# early less late arrival, timed without derates as the model is.
unset_timing_derate
worst_slack -max
set shifts {}
foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach edge {rise fall} {
    set arrivals {}
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        # Only register launches at a rising clock edge count, as in the model.
        # A tag that reads otherwise leaves an arc unmoved, which stops the session.
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ clk_src } [$path tag] -> clock]} continue
        set time [$path arrival]
        if {[dict exists $arrivals $clock $side]} {
          set time [tcl::mathfunc::$side $time [dict get $arrivals $clock $side]]
        }
        dict set arrivals $clock $side $time
      }
      $paths finish
    }
    dict for {clock times} $arrivals {
      if {[dict size $times] != 2} {
        error "$name $edge: $clock has no early or no late path"
      }
      dict set shifts $name $clock $edge [sta::time_sta_ui [expr {[dict get $times min] - [dict get $times max]}]]
    }
  }
}

# corner's model, clock-to-output moved
set file [open $::env(HANDOFF_LATE_LIB)]
set lines [split [read -nonewline $file] \n]
close $file
set moved {}
set pin ""
set clock ""
set type ""
set table ""
foreach line $lines {
  if {[regexp {^library \(} $line]} {
    set line "library (ccb_$::env(HANDOFF_CORNER)_hold) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set clock ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
  } elseif {[regexp {^\s*\w+\([^)]*\)\s*\{$} $line]} {
    set table ""
  } elseif {$type eq "rising_edge" && $table ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    if {![dict exists $shifts $pin $clock $table]} {
      error "$pin: clock-to-output from $clock without an early and a late path"
    }
    set shift [dict get $shifts $pin $clock $table]
    set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]$tail
    dict set moved $pin $clock $table 1
  }
  lappend out $line
}
dict for {pin clocks} $shifts {
  dict for {clock edges} $clocks {
    dict for {edge shift} $edges {
      if {![dict exists $moved $pin $clock $edge]} {
        error "$pin: no $edge clock-to-output from $clock in the model"
      }
    }
  }
}
set file [open $::env(HANDOFF_LIB) w]
puts $file [join $out \n]
close $file
puts "clock-to-output moved at [dict size $moved] outputs"
