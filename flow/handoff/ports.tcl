# worst path of each port at each clock pair, written as
# check port direction launch capture kind slack (ps)
proc write_port_paths {file} {
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set side -from
    } elseif {$direction eq "output"} {
      set side -to
    } else {
      continue
    }
    foreach end [find_timing_paths $side $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      if {[$end is_unconstrained]} continue
      set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
      set clocks {}
      foreach property {startpoint_clock endpoint_clock} {
        set clock [get_property $end $property]
        lappend clocks [expr {$clock in {NULL {}} ? "-" : [get_name $clock]}]
      }
      set kind [expr {[$end is_path_delay] ? "delay" : "clocked"}]
      set slack [format %.3f [sta::time_sta_ui [$end slack]]]
      puts $file [join [list $check [get_full_name $port] $direction {*}$clocks $kind $slack] \t]
    }
  }
}
