source [file join [file dirname [info script]] check.tcl]

# The timer reports a pin's arrival as the worst over all loaded corners, so
# each corner is timed in a session of its own, which this script starts on
# itself with CHECK_SKEW_CORNER set.
if {[info exists ::env(CHECK_SKEW_CORNER)]} {
  run_check clock_skew {
    set corner $::env(CHECK_SKEW_CORNER)
    set block [read_design]
    foreach lib [check_setting [string toupper $corner]_LIB_FILES] {
      read_liberty $lib
    }
    read_sdc [check_setting CHECK_SKEW_SDC]

    # the estimate leaves clock nets bare unless their clocks are propagated first
    set_propagated_clock [all_clocks]
    if {[info exists ::env(CHECK_SKEW_SPEF)] && $::env(CHECK_SKEW_SPEF) ne ""} {
      read_spef $::env(CHECK_SKEW_SPEF)
      puts "parasitics $::env(CHECK_SKEW_SPEF)"
    } else {
      source [check_setting SET_RC_TCL]
      estimate_parasitics -placement
      puts "parasitics estimated from placement"
    }

    # flops, and the clock pin of every PHY
    set sinks {}
    set macro_sinks {}
    set phy_master [check_setting CHECK_SKEW_PHY]
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      if {[$master getName] eq $phy_master} continue
      if {[$master isBlock]} {
        lappend macro_sinks $pin
      } else {
        lappend sinks $pin
      }
    }
    set phy_pins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $phy_master} {
        lappend phy_pins [get_pins [$inst getName]/[check_setting CHECK_SKEW_PHY_PIN]]
      }
    }
    if {[llength $phy_pins] == 0} {
      error "no instance of $phy_master"
    }
    lappend sinks {*}$phy_pins

    # latest arrival of the rising edge at each pin in ps, by clock
    set to_ps [expr {[sta::unit_scale time] * 1e12}]
    set arrivals [dict create]
    set unclocked {}
    foreach pin $sinks {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      dict lappend arrivals [get_name [lindex $clocks 0]] [list [expr {$arrival * $to_ps}] [get_full_name $pin]]
    }
    if {[llength $unclocked]} {
      error "[llength $unclocked] clock pins are reached by no clock or by two, such as [lindex $unclocked 0]"
    }
    set phy_names [lmap pin $phy_pins {get_full_name $pin}]
    dict for {clock pins} $arrivals {
      set sorted [lsort -real -index 0 $pins]
      lassign [lindex $sorted 0] early early_pin
      lassign [lindex $sorted end] late late_pin
      puts [format "SKEW %s %s %d %.2f %.2f %s %.2f %s" $corner $clock [llength $pins] \
        [expr {$late - $early}] $early $early_pin $late $late_pin]
      set flops {}
      foreach entry $sorted {
        if {[lindex $entry 1] ni $phy_names} {
          lappend flops $entry
        }
      }
      if {[llength $flops] != [llength $sorted]} {
        puts [format "FLOPS %s %s %.2f %s %s" $corner $clock \
          [expr {[lindex $flops end 0] - [lindex $flops 0 0]}] [lindex $flops 0 1] [lindex $flops end 1]]
      }
    }

    foreach pin $phy_pins {
      puts [format "PHY %s %s %.2f" $corner [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] * $to_ps}]]
    }

    # other macros, for comparison only
    set macro_arrivals {}
    foreach pin $macro_sinks {
      lappend macro_arrivals [expr {[get_property $pin arrival_max_rise] * $to_ps}]
    }
    if {[llength $macro_arrivals]} {
      set macro_arrivals [lsort -real $macro_arrivals]
      puts [format "MACROS %s %d %.2f %.2f" $corner [llength $macro_arrivals] [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
    }
    exit 0
  }
}

run_check clock_skew {
  set limit [check_setting CHECK_SKEW_LIMIT]
  set clock [check_setting CHECK_SKEW_CLOCK]
  set misses {}
  set figures {}
  foreach corner {slow fast} {
    set status [catch {exec env CHECK_SKEW_CORNER=$corner openroad -no_splash -exit \
      -threads [check_setting CHECK_THREADS] [info script] 2>@1} output]
    set found 0
    foreach line [split $output \n] {
      if {[regexp {^(database|parasitics) } $line]} {
        puts "$corner: $line"
      } elseif {[string match "FLOPS *" $line]} {
        lassign $line - - name skew early_pin late_pin
        puts [format "%s: %s, skew %.1f ps over the flops alone, from %s to %s" $corner $name $skew $early_pin $late_pin]
      } elseif {[string match "PHY *" $line]} {
        lassign $line - - pin arrival
        puts [format "%s: PHY clock pin %s at %.1f ps" $corner $pin $arrival]
      } elseif {[string match "MACROS *" $line]} {
        lassign $line - - count early late
        puts [format "%s: %d other macro clock pins from %.1f to %.1f ps, not judged" $corner $count $early $late]
      } elseif {[string match "SKEW *" $line]} {
        lassign $line - - name count skew early early_pin late late_pin
        puts [format "%s: %s, %s pins, skew %.1f ps, earliest %.1f ps at %s, latest %.1f ps at %s%s" \
          $corner $name [grouped $count] $skew $early $early_pin $late $late_pin \
          [expr {$name eq $clock ? "" : ", not judged"}]]
        if {$name eq $clock} {
          set found 1
          lappend figures [format "%.1f ps at %s" $skew $corner]
          if {$skew > $limit} {
            lappend misses "$corner ($early_pin to $late_pin)"
          }
        }
      }
    }
    if {$status} {
      set reason [lindex [regexp -all -inline -line {^FAIL [^\n]*} $output] end]
      error "the $corner session failed: [regsub {^FAIL clock_skew: (cannot run, )?} $reason {}]"
    }
    if {!$found} {
      error "no pin of clock $clock was timed at $corner"
    }
  }
  puts "late arrivals of the rising edge at every flop and the PHY clock pin, with the constraints' derates"
  verdict clock_skew [expr {[llength $misses] == 0}] \
    "$clock skew [join $figures { and }]" \
    "over the $limit ps limit at [join $misses { and at }]"
}
