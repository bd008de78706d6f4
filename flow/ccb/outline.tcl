source [file join [file dirname [info script]] .. lib flow.tcl]

read_db [setting CCB_SYNTH_ODB]

set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  lassign [master_size $inst] width height
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# core from the synthesized area, with the long edge on the south die edge
set utilization [expr {[setting CCB_CORE_UTILIZATION] / 100.0}]
set aspect [setting CCB_ASPECT_RATIO]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [snap_near [expr {sqrt($core_area * $aspect)}] 0.432]
set core_height [snap_near [expr {$core_area / $core_width}] 2.16]
set margin [setting CCB_EDGE_MARGIN]
set south [setting CCB_SOUTH_MARGIN]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set out [open [setting CCB_OUTLINE_FILE] w]
puts $out [format "DIE_AREA=\"0 0 %.3f %.3f\"" [expr {$core_width + 2 * $margin}] [expr {$south + $core_height + $margin}]]
puts $out [format "CORE_AREA=\"%.3f %.3f %.3f %.3f\"" $margin $south [expr {$margin + $core_width}] [expr {$south + $core_height}]]
close $out
