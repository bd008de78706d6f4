proc ccb_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# The directory wings hold banks 0 and 1 against the west edge, 2 and 3 against the
# east edge, at mid height. A bank is two columns of two macros, pins facing a
# shared channel. Its lower edge stays on a multiple of 2.16 um, where rows
# and M4 tracks meet, so that the macro pins lie on tracks. Each bank is
# {x of the west column, x of the east column, y, macro width, macro height}.
proc ccb_banks {} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  lassign [ccb_master_size fakeram_256x64] width height
  set channel [setting CCB_BANK_CHANNEL]
  set gap [setting CCB_WING_EDGE_GAP]
  set y [snap_near [expr {($core_y0 + $core_y1) / 2 - $height}] 2.16]

  set x [snap_up [expr {$core_x0 + $gap}] 0.054]
  foreach bank {0 1} {
    set east [snap_up [expr {$x + $width + $channel}] 0.054]
    dict set banks $bank [list $x $east $y $width $height]
    set x [snap_up [expr {$east + $width}] 0.054]
  }
  set x [expr {$core_x1 - $gap}]
  foreach bank {3 2} {
    set east [snap_down [expr {$x - $width}] 0.054]
    set west [snap_down [expr {$east - $channel - $width}] 0.054]
    dict set banks $bank [list $west $east $y $width $height]
    set x $west
  }
  return [lmap bank {0 1 2 3} {dict get $banks $bank}]
}

proc ccb_phy_box {} {
  set phy [lindex [instances_of d2d_phy] 0]
  return [inst_box $phy]
}
