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
# buffers (trial A of run full-8). Visiting whole families, the leaves fed by
# one net of the tree, left 1,041 (trial B), but a family can spread over the
# whole band: the links grew from 288 to 368 mm, and global routing overflowed
# in 724 grid cells at its 5th extra iteration, against 83. So the path visits
# clusters, a family's leaves within one stretch of the band CCB_SCAN_REACH
# wide, each from its latest leaf to its earliest, so that a link into the
# next leaf of the cluster parts from it only below their common net and runs
# into an earlier clock. On trial B's tree a reach of 20 um left 3,951 links
# between families (6,310 along the plain path, 1,589 with whole families)
# for 296 mm of links. The arrivals are those of the built tree with the
# caller's parasitics.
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

proc scan_restitch {clock count reach} {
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

    # clusters of the band: the leaves of one family whose centres lie within
    # one stretch of the band, CCB_SCAN_REACH wide
    set leaves [dict create]
    foreach entry $band {
      dict lappend leaves [lindex $entry 3] $entry
    }
    set clusters [dict create]
    dict for {leaf entries} $leaves {
      set x 0.0
      foreach entry $entries {
        set x [expr {$x + [lindex $entry 1] / [llength $entries]}]
      }
      set key [list [dict get $parent $leaf] [expr {int(floor($x / $reach))}]]
      dict lappend clusters $key [list $entries [dict get $arrival $leaf]]
    }
    set groups {}
    dict for {key items} $clusters {
      set x 0.0
      set y 0.0
      set size 0
      foreach item $items {
        foreach entry [lindex $item 0] {
          set x [expr {$x + [lindex $entry 1]}]
          set y [expr {$y + [lindex $entry 2]}]
          incr size
        }
      }
      lappend groups [list $items [expr {$x / $size}] [expr {$y / $size}]]
    }
    incr families [llength $groups]

    # clusters east along the lower half and back west along the upper, each
    # from its latest leaf to its earliest, a leaf's flops in the path's direction
    set groups [lsort -real -index 2 $groups]
    set half [expr {[llength $groups] / 2}]
    set chain {}
    foreach group [lsort -real -index 1 [lrange $groups 0 [expr {$half - 1}]]] {
      foreach item [lsort -real -decreasing -index 1 [lindex $group 0]] {
        lappend chain {*}[lsort -real -index 1 [lindex $item 0]]
      }
    }
    foreach group [lsort -real -decreasing -index 1 [lrange $groups $half end]] {
      foreach item [lsort -real -decreasing -index 1 [lindex $group 0]] {
        lappend chain {*}[lsort -real -decreasing -index 1 [lindex $item 0]]
      }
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
  puts "scan: $clock chains of $lengths flops stitched again by clock leaf, $families clusters of a family within $reach um"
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
