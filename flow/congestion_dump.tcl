# the global router's congestion from a saved database, as CSV for
# flow/congestion_map.py: one row a grid cell, with the demand on each layer
# and, as value, on the most
# crowded of the routing layers (wires, and blockages such as the macros and
# the grid) as a share of that layer's tracks after the
# flow's adjustments (CCB_ROUTE_ADJUST)
# CONGESTION_ODB: the database after global routing; CONGESTION_CSV: the output
read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(CONGESTION_ODB) holds no global-route grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

# the router keeps each grid cell's tracks before the adjustment as its
# capacity, and counts the adjusted-away tracks into its usage
set layers {}
foreach {name adjustment} $::env(CCB_ROUTE_ADJUST) {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  lappend layers [list $name $layer $adjustment]
}

set out [open $::env(CONGESTION_CSV) w]
puts $out "x0,y0,x1,y1,[join [lmap entry $layers {lindex $entry 0}] ,],value"
set summary [dict create]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set worst -1.0
    set row {}
    foreach entry $layers {
      lassign $entry name layer adjustment
      set capacity [$grid getCapacity $layer $i $j]
      set free [expr {$capacity * (1.0 - $adjustment)}]
      if {$free <= 0} {
        lappend row -1
        continue
      }
      set usage [$grid getUsage $layer $i $j]
      set share [expr {100.0 * ($usage - $capacity * $adjustment) / $free}]
      dict lappend summary $name $share
      lappend row [format %.1f $share]
      if {$share > $worst} {
        set worst $share
      }
    }
    if {$worst < 0} continue
    puts $out [format "%.3f,%.3f,%.3f,%.3f,%s,%.1f" \
      [expr {double([lindex $xs $i]) / $dbu}] [expr {double([lindex $ys $j]) / $dbu}] \
      [expr {double([lindex $xs [expr {$i + 1}]]) / $dbu}] [expr {double([lindex $ys [expr {$j + 1}]]) / $dbu}] [join $row ,] $worst]
  }
}
close $out
dict for {name shares} $summary {
  set total 0.0
  set over 0
  foreach share $shares {
    set total [expr {$total + $share}]
    if {$share > 100.0} {
      incr over
    }
  }
  puts [format "congestion: %s mean %.1f%% of the adjusted tracks, %d of %d grid cells over 100%%" \
    $name [expr {$total / [llength $shares]}] $over [llength $shares]]
}
