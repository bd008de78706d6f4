proc block {} {
  return [ord::get_db_block]
}

proc dbu {} {
  return [[block] getDbUnitsPerMicron]
}

proc to_dbu {microns} {
  return [expr {round($microns * [dbu])}]
}

proc to_um {units} {
  return [expr {double($units) / [dbu]}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flow setting $name is not set"
  }
  return $default
}

proc core_box {} {
  set box [[block] getCoreArea]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc die_box {} {
  set box [[block] getDieArea]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc site_size {} {
  set site [[lindex [[block] getRows] 0] getSite]
  return [list [to_um [$site getWidth]] [to_um [$site getHeight]]]
}

# instances of one master, sorted by the indices in their names
proc instances_of {master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [name_indices [$inst getName]] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -command compare_indices $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc name_indices {name} {
  return [regexp -all -inline -- {\d+} [regsub -all {_ASAP7_75t_[A-Z]+} $name ""]]
}

proc compare_indices {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return 0
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# place a block at its lower-left corner in um, whatever the orientation, and fix it
proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  set box [$inst getBBox]
  set dx [expr {[to_dbu $x] - [$box xMin]}]
  set dy [expr {[to_dbu $y] - [$box yMin]}]
  $inst setLocation [expr {[to_dbu $x] + $dx}] [expr {[to_dbu $y] + $dy}]
  $inst setPlacementStatus FIRM
  puts [format "placed %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# remove the rows, or the parts of them, that fall inside a box
proc cut_rows {x0 y0 x1 y1} {
  set block [block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [to_dbu $y0] || [$box yMin] >= [to_dbu $y1]} continue
    if {[$box xMax] <= [to_dbu $x0] || [$box xMin] >= [to_dbu $x1]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$site getWidth]
    set left [$box xMin]
    set right [$box xMax]
    set bottom [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([to_dbu $x0] - $left) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $bottom $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$left + int(ceil(double([to_dbu $x1] - $left) / $step)) * $step}]
    set east_sites [expr {($right - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $bottom $orient HORIZONTAL $east_sites $step
    }
  }
}

proc hard_blockage {x0 y0 x1 y1} {
  odb::dbBlockage_create [block] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}

# the clock port that drives a register, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the clock tree's buffers kept from timing repair
# clock gates stay free, since repair must be able to buffer their enables
# (RSZ-3006 stopped global routing in full-7 with a gate's enable pin held)
proc hold_clock_tree {} {
  # the caller joins the tree's cells to the supply nets first: global_connect
  # skips cells held from change (ODB-0383), and run late, after the global
  # routes' parasitics, it left them inconsistent (EST-0104 in repair_design)
  set count 0
  foreach inst [[block] getInsts] {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "clock tree: $count buffers kept from repair"
}

# extracted parasitics, read for each corner of the session: with the two
# corners loaded, one plain read left the fast corner's hold off from the
# sign-off's, which reads the layout one corner at a time
proc read_extracted {file} {
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $file
    }
  } else {
    read_spef $file
  }
}
