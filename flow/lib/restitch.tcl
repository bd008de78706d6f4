# Once the tree is built the chains are stitched again, in the same bands, so
# that consecutive flops share a leaf of the tree wherever they can. Flops on
# different leaves can be clocked tens of picoseconds apart, which breaks hold
# on the short link from one flop's QN to the next one's SI.
proc scan_restitch {clock count} {
  set block [block]
  set flops {}
  foreach inst [scan_flops $clock] {
    lassign [inst_center $inst] x y
    lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
    [$inst findITerm SI] disconnect
  }
  set flops [lsort -real -index 2 $flops]
  set total [llength $flops]
  set lengths {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set band [lrange $flops $first $last]

    # leaves of the band, east along the lower half and back west along the upper
    set leaves [dict create]
    foreach entry $band {
      dict lappend leaves [lindex $entry 3] $entry
    }
    set groups {}
    dict for {leaf members} $leaves {
      set x 0.0
      set y 0.0
      foreach entry $members {
        set x [expr {$x + [lindex $entry 1] / [llength $members]}]
        set y [expr {$y + [lindex $entry 2] / [llength $members]}]
      }
      lappend groups [list $members $x $y]
    }
    set groups [lsort -real -index 2 $groups]
    set half [expr {[llength $groups] / 2}]
    set chain {}
    foreach group [lsort -real -index 1 [lrange $groups 0 [expr {$half - 1}]]] {
      lappend chain {*}[lsort -real -index 1 [lindex $group 0]]
    }
    foreach group [lsort -real -decreasing -index 1 [lrange $groups $half end]] {
      lappend chain {*}[lsort -real -decreasing -index 1 [lindex $group 0]]
    }

    set in_buffer [$block findInst scan_in_${clock}${k}_buffer]
    set out_buffer [$block findInst scan_out_${clock}${k}_buffer]
    lassign [lindex $chain 0] head
    [$head findITerm SI] connect [[$in_buffer findITerm Y] getNet]
    for {set i 1} {$i < [llength $chain]} {incr i} {
      lassign [lindex $chain [expr {$i - 1}]] previous
      lassign [lindex $chain $i] next
      [$next findITerm SI] connect [[$previous findITerm QN] getNet]
    }
    lassign [lindex $chain end] tail
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect [[$tail findITerm QN] getNet]
    lappend lengths [llength $chain]
  }
  puts "scan: $clock chains of $lengths flops stitched again by clock leaf"
  remove_unloaded_buffers
}

# buffers left driving nothing once the old links are gone
proc remove_unloaded_buffers {} {
  set block [block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      set loads 0
      if {$net ne "NULL"} {
        set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
      }
      if {$loads > 0} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  puts "scan: $removed buffers without loads removed"
}
