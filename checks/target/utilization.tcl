source [file join [file dirname [info script]] check.tcl]

run_check utilization {
  set block [read_design]
  set limit [check_setting CHECK_UTILIZATION_LIMIT]
  set start [check_setting CHECK_UTILIZATION_START]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    error "the database has no core area"
  }

  # cells and taps by their size, macros by the part of them inside the core
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set macro_total 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[standard_cell $master]} {
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
      } elseif {![physical_only $master]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
      }
    } elseif {[$master isBlock]} {
      if {![$inst isPlaced]} {
        error "macro [$inst getName] is not placed"
      }
      set box [$inst getBBox]
      set macro_total [expr {$macro_total + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
      set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      if {$width > 0 && $height > 0} {
        set macro_area [expr {$macro_area + double($width) * $height / $dbu / $dbu}]
      }
      incr macros
    } else {
      error "[$inst getName] is neither a standard cell nor a macro ([$master getType])"
    }
  }

  set used [expr {$cell_area + $tap_area + $macro_area}]
  set utilization [percent $used $core_area]
  puts [format "core %.2f x %.2f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
  puts [format "standard cells %.1f um2 (%s cells), taps %.1f um2" $cell_area [grouped $cells] $tap_area]
  puts [format "macros %.1f um2 inside the core, of %.1f um2 in all (%d macros)" $macro_area $macro_total $macros]
  puts [format "utilization %.2f%%, %+.1f points from the starting target of %s%%, limit %s%%" \
    $utilization [expr {$utilization - $start}] $start $limit]

  verdict utilization [expr {$utilization <= $limit}] \
    [format "%.1f%% of the core (%.1f of %.1f um2)" $utilization $used $core_area] \
    [format "over the flow's limit of %s%%, %.1f points above the starting target of %s%%" $limit [expr {$utilization - $start}] $start]
}
