source [file join [file dirname [info script]] check.tcl]

run_check slvt_share {
  set block [read_design]
  set limit [check_setting CHECK_SLVT_LIMIT]

  # standard cells by threshold flavour
  # Taps, fill and decap are left out. They hold no logic, and the fill added
  # after routing grows with the free area, which would then lower the share.
  set flavours [dict create R 0 L 0 SL 0]
  set left_out 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![standard_cell $master]} continue
    if {[physical_only $master]} {
      incr left_out
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    } else {
      lappend unknown [$master getName]
    }
  }
  if {[llength $unknown]} {
    error "[llength $unknown] cells of no ASAP7 threshold flavour, such as [lindex [lsort -unique $unknown] 0]"
  }

  set cells [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
  if {$cells == 0} {
    error "the database holds no standard cell"
  }
  set slvt [dict get $flavours SL]
  set share [percent $slvt $cells]
  puts [format "standard cells %s: RVT %s, LVT %s, SLVT %s" [grouped $cells] \
    [grouped [dict get $flavours R]] [grouped [dict get $flavours L]] [grouped $slvt]]
  puts [format "left out: %s taps, fill and decap cells, with which the share would be %.2f%%" \
    [grouped $left_out] [percent $slvt [expr {$cells + $left_out}]]]
  puts [format "slvt_share %.2f%%" $share]

  verdict slvt_share [expr {$share <= $limit}] \
    [format "%.1f%% SLVT (%s of %s standard cells)" $share [grouped $slvt] [grouped $cells]] \
    "over the limit of ${limit}%"
}
