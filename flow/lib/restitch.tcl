# Once the tree is built the chains are stitched again, in the same bands, so
# that consecutive flops share a leaf of the tree wherever they can. Flops on
# different leaves can be clocked tens of picoseconds apart, which breaks hold
# on the short link from one flop's QN to the next one's SI.
#
# The leaves are small (5,325 of them for 37,147 flops in full-7, 6 flops at
# the median), so most links still jump between leaves: 4,140 of full-7's
# 6,560 such links needed hold buffers. Hold on such a link also carries the
# on-chip variation of both clock paths below the point where they part, up to
# 5% of the whole latency on each side when they part near the root; ordering
# the leaves by arrival in windows along the path left 4,027 of them with hold
# buffers (trial on full-7's placement). So the band's path visits families,
# the leaves fed by one net of the tree, one family at a time; inside a family
# the links part only below that net, and the leaves go from the latest clock
# arrival to the earliest, so that each link into the next leaf meets hold with
# the launching flop's clock-to-output. The arrivals are those of the built tree
# with the caller's parasitics.
proc clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        return [[$input getNet] getName]
      }
    }
  }
  return [$net getName]
}

proc scan_restitch {clock count} {
  set block [block]
  set scale [expr {[sta::unit_scale time] * 1e12}]
  set flops {}
  set arrival [dict create]
  set parent [dict create]
  foreach inst [scan_flops $clock] {
    lassign [inst_center $inst] x y
    set net [[$inst findITerm CLK] getNet]
    set leaf [$net getName]
    if {![dict exists $arrival $leaf]} {
      set pin [get_pins [$inst getName]/CLK]
      dict set arrival $leaf [expr {[get_property $pin arrival_max_rise] * $scale}]
      dict set parent $leaf [clock_parent $net]
    }
    lappend flops [list $inst $x $y $leaf [dict get $arrival $leaf]]
    [$inst findITerm SI] disconnect
  }
  set flops [lsort -real -index 2 $flops]
  set total [llength $flops]
  set lengths {}
  set families 0
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set band [lrange $flops $first $last]

    # families of the band, east along the lower half and back west along the upper
    set members [dict create]
    foreach entry $band {
      dict lappend members [dict get $parent [lindex $entry 3]] $entry
    }
    set groups {}
    dict for {family entries} $members {
      set x 0.0
      set y 0.0
      foreach entry $entries {
        set x [expr {$x + [lindex $entry 1] / [llength $entries]}]
        set y [expr {$y + [lindex $entry 2] / [llength $entries]}]
      }
      lappend groups [list $entries $x $y]
    }
    incr families [llength $groups]
    set groups [lsort -real -index 2 $groups]
    set half [expr {[llength $groups] / 2}]
    set chain {}
    foreach group [lsort -real -index 1 [lrange $groups 0 [expr {$half - 1}]]] {
      lappend chain {*}[family_order [lindex $group 0] 0]
    }
    foreach group [lsort -real -decreasing -index 1 [lrange $groups $half end]] {
      lappend chain {*}[family_order [lindex $group 0] 1]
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
  puts "scan: $clock chains of $lengths flops stitched again by clock leaf, $families families of leaves in all"
  remove_unloaded_buffers
}

# a family's flops, leaf by leaf from the latest arrival to the earliest, each
# leaf's own flops west to east, or east to west on the way back
proc family_order {entries back} {
  set leaves [dict create]
  foreach entry $entries {
    dict lappend leaves [lindex $entry 3] $entry
  }
  set order {}
  dict for {leaf flops} $leaves {
    lappend order [list $flops [lindex $flops 0 4]]
  }
  set result {}
  foreach item [lsort -real -decreasing -index 1 $order] {
    if {$back} {
      lappend result {*}[lsort -real -decreasing -index 1 [lindex $item 0]]
    } else {
      lappend result {*}[lsort -real -index 1 [lindex $item 0]]
    }
  }
  return $result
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
