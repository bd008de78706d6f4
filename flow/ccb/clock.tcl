source [file join [file dirname [file normalize [info script]]] .. lib flow.tcl]

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [site_size] site_width row_height

# unit clock gates near the root
# the gates fed straight from the clk port sit in one row at the middle of the
# core, where the trunk from the west edge ends, so every unit's gated branch
# starts from one point. Gates inside a unit stay free to follow their flops.
set gates {}
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk] >= 0} {
    lappend gates $inst
  }
}
# a unit gate drives its whole branch from the root, so it may take a stronger cell
set unit_gate_cell [setting CCB_UNIT_GATE_CELL keep]
if {$unit_gate_cell ne "keep"} {
  set master [[ord::get_db] findMaster $unit_gate_cell]
  if {$master eq "NULL"} {
    error "no cell $unit_gate_cell for the unit clock gates"
  }
  foreach gate $gates {
    $gate swapMaster $master
  }
}

set gate_width 0.0
foreach gate $gates {
  set gate_width [expr {$gate_width + [lindex [master_size $gate] 0]}]
}
set root_y [snap_down [expr {($core_y0 + $core_y1) / 2}] $row_height]
set x [snap_down [expr {($core_x0 + $core_x1 - $gate_width) / 2}] $site_width]
set root_row ""
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [to_dbu $root_y] && [$box xMin] <= [to_dbu $x] && [$box xMax] >= [to_dbu [expr {$x + $gate_width}]]} {
    set root_row $row
  }
}
if {$root_row eq ""} {
  error "no row at the clock root ($x, $root_y)"
}

# step over the taps already in that row
set taken {}
foreach inst [[block] getInsts] {
  lassign [inst_box $inst] x0 y0 x1 y1
  if {$y0 <= $root_y && $y1 > $root_y} {
    lappend taken [list $x0 $x1]
  }
}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set width [lindex [master_size $gate] 0]
  foreach span [lsort -real -index 0 $taken] {
    lassign $span x0 x1
    if {$x < $x1 && $x + $width > $x0} {
      set x [snap_up $x1 $site_width]
    }
  }
  $gate setOrient [$root_row getOrient]
  $gate setLocation [to_dbu $x] [to_dbu $root_y]
  $gate setPlacementStatus FIRM
  set x [expr {$x + $width}]
}
puts [format "clock root: %d unit gates at y %.3f" [llength $gates] $root_y]

