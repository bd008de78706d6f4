# scan_replace crashes on ASAP7, so flops are swapped for their scan twins here.
# The twin keeps the instance name, so constraints and equivalence still match.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_([A-Z]+)$} $master -> drive flavor]} {
    return ""
  }
  return SDFHx${drive}_ASAP7_75t_${flavor}
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Synchronizer stages by name. Synthesis names the second stage of a ccb_sync
# after its sync_out, so the names cover that form as well.
proc sync_stages {patterns} {
  set stages {}
  foreach inst [[block] getInsts] {
    if {[is_flop $inst] && [matches_any [$inst getName] $patterns]} {
      dict set stages [$inst getName] 1
    }
  }
  return $stages
}

# Scan enable is connected when the chains are stitched, after global placement.
proc scan_swap {sync_patterns} {
  set block [block]
  set db [ord::get_db]
  set swapped 0
  set kept {}
  set stages [sync_stages $sync_patterns]
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    if {[dict exists $stages $name]} {
      lappend kept $name
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
      error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped, [llength $kept] synchronizer stages kept"
  return $swapped
}

# Scan enable reaches the flops through one buffer for every 64 flops along a
# chain, placed among them, so that the net from the port has a few hundred
# loads, not tens of thousands, which the resizer cannot repair in useful time.
proc scan_enable_tree {enable_port chain size name} {
  set block [block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  for {set first 0} {$first < [llength $chain]} {incr first $size} {
    set segment [lrange $chain $first [expr {$first + $size - 1}]]
    set net [odb::dbNet_create $block scan_en_${name}_$count]
    set x 0.0
    set y 0.0
    foreach entry $segment {
      lassign $entry flop fx fy
      [$flop findITerm SE] connect $net
      set x [expr {$x + $fx / [llength $segment]}]
      set y [expr {$y + $fy / [llength $segment]}]
    }
    buffer_between scan_en_${name}_buffer_$count $enable_net $net $x $y BUFx4_ASAP7_75t_R
    incr count
  }
}

proc scan_flops {clock} {
  set found {}
  set source {}
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $source $net]} {
      dict set source $net [clock_source $inst]
    }
    if {[dict get $source $net] eq $clock} {
      lappend found $inst
    }
  }
  return $found
}

proc make_port {name direction} {
  set block [block]
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  $bterm setSigType SIGNAL
  return $bterm
}

# chains are named after their clock (scan_in_clk0, scan_out_pclk0)
proc scan_ports {chains} {
  foreach {clock count} $chains {
    for {set k 0} {$k < $count} {incr k} {
      make_port scan_in_${clock}$k INPUT
      make_port scan_out_${clock}$k OUTPUT
    }
  }
}

proc buffer_between {name from_net to_net x y {master BUFx2_ASAP7_75t_R}} {
  set block [block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $to_net
  $buffer setLocation [to_dbu $x] [to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Flops of one clock are cut into chains by height, with equal counts. Each
# chain runs east through the lower half of its band and back west through the
# upper half, so both ends lie near the west edge, where its ports are.
proc scan_stitch {clock count} {
  set block [block]
  set flops {}
  foreach inst [scan_flops $clock] {
    lassign [inst_center $inst] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -real -index 2 $flops]
  set total [llength $flops]
  if {$total == 0} {
    error "scan: no scan flops on $clock"
  }
  set lengths {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set chain [concat \
      [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -real -decreasing -index 1 [lrange $band $half end]]]

    set in_port [$block findBTerm scan_in_${clock}$k]
    set out_port [$block findBTerm scan_out_${clock}$k]
    lassign [lindex $chain 0] head
    lassign [$in_port getFirstPinLocation] found px py
    set net [odb::dbNet_create $block scan_si_${clock}${k}_0]
    buffer_between scan_in_${clock}${k}_buffer [$in_port getNet] $net [to_um $px] [to_um $py]
    [$head findITerm SI] connect $net
    for {set i 1} {$i < [llength $chain]} {incr i} {
      lassign [lindex $chain [expr {$i - 1}]] previous
      lassign [lindex $chain $i] next
      [$next findITerm SI] connect [[$previous findITerm QN] getNet]
    }
    scan_enable_tree scan_en $chain 64 ${clock}$k
    lassign [lindex $chain end] tail
    lassign [$out_port getFirstPinLocation] found px py
    buffer_between scan_out_${clock}${k}_buffer [[$tail findITerm QN] getNet] [$out_port getNet] [to_um $px] [to_um $py]
    lappend lengths [llength $chain]
  }
  puts "scan: $clock chains of $lengths flops"
}
