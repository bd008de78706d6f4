set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir lib flow.tcl]
source [file join $flow_dir lib scan.tcl]

set passed 0
set failed 0

proc verdict {name problems {detail ""}} {
  global passed failed
  if {[llength $problems]} {
    incr failed
    puts "FAIL $name: [llength $problems] problems, first [join [lrange $problems 0 4] {; }]"
  } else {
    incr passed
    puts "pass $name $detail"
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# the scan inputs and ports that a net reaches, through any repair buffers
proc scan_loads {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $iterm
    } elseif {$depth < 64 && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# the port that drives a net, through buffers
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc on_grid {value step} {
  return [expr {abs($value / $step - round($value / $step)) < 1e-3}]
}

# starting utilization, from the synthesized netlist
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db [setting CCB_SYNTH_ODB]
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [$master getWidth] * double([$master getHeight])}]
}
set synth_dbu [[[$synth_db getChip] getBlock] getDbUnitsPerMicron]
set synth_area [expr {$synth_area / $synth_dbu / $synth_dbu}]
odb::dbDatabase_destroy $synth_db

read_db [setting CCB_CHECK_ODB]
set block [block]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_width * $core_height}]

# outline
set problems {}
set target [setting CCB_CORE_UTILIZATION]
set start [expr {100.0 * $synth_area / $core_area}]
if {abs($start - $target) > 1.5} {
  lappend problems [format "starting utilization %.1f%%, target %s%%" $start $target]
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect / [setting CCB_ASPECT_RATIO] - 1.0) > 0.02} {
  lappend problems [format "aspect %.3f, target %s" $aspect [setting CCB_ASPECT_RATIO]]
}
if {$core_width < $core_height} {
  lappend problems "the long edge is not the south edge"
}
set placed_area 0.0
foreach inst [$block getInsts] {
  lassign [master_size $inst] width height
  set placed_area [expr {$placed_area + $width * $height}]
}
set placed [expr {100.0 * $placed_area / $core_area}]
set ceiling [setting CCB_UTILIZATION_LIMIT]
if {$placed > $ceiling} {
  lappend problems [format "placed utilization %.1f%% over %s%%" $placed $ceiling]
}
verdict outline $problems [format "(%.2f x %.2f um, start %.1f%%, placed %.1f%%)" $core_width $core_height $start $placed]

# PHY on the south edge, pins up, with its keep-out clear of cells
set phy [lindex [instances_of d2d_phy] 0]
set problems {}
lassign [inst_box $phy] phy_x0 phy_y0 phy_x1 phy_y1
if {$phy_y0 != $die_y0} {
  lappend problems "the PHY does not abut the south die edge"
}
if {[$phy getOrient] ne "R0"} {
  lappend problems "the PHY is turned ([$phy getOrient]), its pins must face north"
}
if {abs(($phy_x0 + $phy_x1) - ($core_x0 + $core_x1)) > 2.0} {
  lappend problems "the PHY is off the middle of the south edge"
}
set keepout [setting CCB_PHY_KEEPOUT]
set keepout_box [list [expr {$phy_x0 - $keepout}] $phy_y0 [expr {$phy_x1 + $keepout}] [expr {$phy_y1 + $keepout}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[overlaps [inst_box $inst] $keepout_box]} {
    lappend problems "[$inst getName] inside the PHY keep-out"
  }
}
verdict phy_keepout $problems "([format %.1f $keepout] um)"

# macros inside the die, on the grid, apart, pin edges facing logic
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign [site_size] site_width row_height
foreach inst $macros {
  set name [$inst getName]
  set box [inst_box $inst]
  lassign $box x0 y0 x1 y1
  if {![$inst isFixed]} {
    lappend problems "$name is not fixed"
  }
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    lappend problems "$name leaves the die"
  }
  if {![on_grid [expr {$x0 - $core_x0}] $site_width] || ![on_grid [expr {$y0 - $die_y0}] $row_height]} {
    lappend problems "$name is off the placement grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [inst_box $other]]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
  if {$inst eq $phy} continue
  # SRAM pins are on the master's west edge, so R0 faces them west and MY east
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend problems "$name is turned $orient"
    continue
  }
  set channel [expr {[string match fakeram* [[$inst getMaster] getName]] ? [setting CCB_BANK_CHANNEL] : [setting CCB_POCKET_CHANNEL]}]
  if {$orient eq "R0"} {
    set front [list [expr {$x0 - $channel + 0.01}] $y0 $x0 $y1]
  } else {
    set front [list $x1 $y0 [expr {$x1 + $channel - 0.01}] $y1]
  }
  lassign $front fx0 fy0 fx1 fy1
  if {$fx0 < $core_x0 || $fx1 > $core_x1} {
    lappend problems "$name faces the die edge"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $front [inst_box $other]]} {
      lappend problems "$name faces [$other getName] closer than [format %.1f $channel] um"
    }
  }
}
verdict macros $problems "([llength $macros] placed)"

# L2 pins north on vertical layers below M8, the rest west on horizontal layers
set problems {}
set north_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend problems "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set direction [[$box getTechLayer] getDirection]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match l2_* $name]} {
    if {abs([to_um [$box yMax]] - $die_y1) > 1e-3} {
      lappend problems "$name is not on the north edge"
    }
    if {$direction ne "VERTICAL" || $layer ni {M3 M5 M7}} {
      lappend problems "$name is on $layer"
    }
    dict set north_x $name $x
  } elseif {[$bterm getSigType] in {SIGNAL CLOCK}} {
    if {abs([to_um [$box xMin]] - $die_x0) > 1e-3} {
      lappend problems "$name is not on the west edge"
    }
    if {$direction ne "HORIZONTAL" || $layer ni {M2 M4 M6}} {
      lappend problems "$name is on $layer"
    }
  }
}
# bit b of every beat's sector halves lies in strip b, strips running west to east
foreach port {l2_out0_data l2_out1_data l2_in0_data l2_in1_data} {
  foreach base {64 192} {
    set last -1.0
    for {set bit 0} {$bit < 128} {incr bit} {
      set x [dict get $north_x "${port}\[[expr {$base + $bit}]\]"]
      if {$x <= $last} {
        lappend problems "${port}\[[expr {$base + $bit}]\] is out of strip order"
      }
      set last $x
    }
  }
}
verdict pins $problems "([llength [$block getBTerms]] ports)"

# routing layers and supply
set problems {}
if {[setting MAX_ROUTING_LAYER] ne "M7"} {
  lappend problems "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layers([[$box getTechLayer] getName]) 1
      }
    }
  }
}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  if {![info exists layers($layer)]} {
    lappend problems "the grid has no $layer"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
verdict layers_supply $problems "(signals to [setting MAX_ROUTING_LAYER], grid on [lsort [array names layers]])"

# scan flops and whole chains
set problems {}
set stages [sync_stages [setting CCB_SYNC_FLOPS]]
set scan_count 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match DFF* $master] && ![dict exists $stages $name]} {
    lappend problems "$name was not swapped"
  }
  if {[string match SDFH* $master]} {
    incr scan_count
    if {[dict exists $stages $name]} {
      lappend problems "synchronizer stage $name is on a chain"
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [driving_port $enable] ne "scan_en"} {
      lappend problems "$name has SE off scan_en"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
set chains {}
if {$stitched > 0} {
  set seen {}
  foreach {clock count} [setting CCB_SCAN_CHAINS] {
    for {set k 0} {$k < $count} {incr k} {
      set net [[$block findBTerm scan_in_${clock}$k] getNet]
      set length 0
      set ended 0
      for {set step 0} {$step < 100000} {incr step} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
          lappend problems "chain ${clock}$k forks or stops after $length flops"
          break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
          set ended [expr {[$load getName] eq "scan_out_${clock}$k"}]
          break
        }
        set inst [$load getInst]
        incr length
        if {[dict exists $seen [$inst getName]]} {
          lappend problems "[$inst getName] is on two chains"
          break
        }
        dict set seen [$inst getName] 1
        if {[clock_source $inst] ne $clock} {
          lappend problems "[$inst getName] on chain ${clock}$k is clocked by [clock_source $inst]"
        }
        set net [[$inst findITerm QN] getNet]
      }
      if {!$ended} {
        lappend problems "chain ${clock}$k does not reach scan_out_${clock}$k"
      }
      lappend chains $length
    }
  }
  if {[dict size $seen] != $scan_count} {
    lappend problems "[expr {$scan_count - [dict size $seen]}] scan flops are on no chain"
  }
}
verdict scan $problems "($scan_count scan flops, [expr {$stitched ? "chains of [join $chains /]" : "not stitched yet"}])"

puts "floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
