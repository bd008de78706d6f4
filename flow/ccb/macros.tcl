set ccb_dir [file dirname [file normalize [info script]]]
source [file join $ccb_dir .. lib flow.tcl]
source [file join $ccb_dir plan.tcl]

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [ccb_phy_box] phy_x0 phy_y0 phy_x1 phy_y1
set keepout [setting CCB_PHY_KEEPOUT]

# a facing pair is the west macro mirrored, with its pins facing east, and the
# east one as drawn, with its pins on its west edge
proc place_pair {west east x y channel} {
  lassign [master_size $west] width height
  place_block $west [snap_up $x 0.054] $y MY
  place_block $east [snap_up [expr {$x + $width + $channel}] 0.054] $y R0
}

# directory, banks 0 to 3 west to east
# macros 0 and 1 form the lower pair of a bank, 2 and 3 the upper pair
set rams [instances_of fakeram_256x64]
if {[llength $rams] != 16} {
  error "expected 16 directory macros, found [llength $rams]"
}
foreach ram $rams {
  lassign [name_indices [$ram getName]] bank index
  dict set directory $bank $index $ram
}
foreach bank {0 1 2 3} box [ccb_banks] {
  lassign $box west east y width height
  foreach pair {{0 1} {2 3}} {
    lassign $pair left right
    place_block [dict get $directory $bank $left] $west $y MY
    place_block [dict get $directory $bank $right] $east $y R0
    set y [snap_up [expr {$y + $height}] 2.16]
  }
}

# pockets beside the PHY keep-out, on the south edge
# request tracker pair in the west pocket, atomic operand pairs in the east
set channel [setting CCB_POCKET_CHANNEL]
set gap [setting CCB_POCKET_GAP]
set trackers [instances_of fakeregfile_128x64]
if {[llength $trackers] != 2} {
  error "expected 2 request tracker macros, found [llength $trackers]"
}
lassign [master_size [lindex $trackers 0]] width height
set x [expr {$phy_x0 - $keepout - $gap - 2 * $width - $channel}]
place_pair {*}$trackers $x $core_y0 $channel

set operands [instances_of fakeregfile_32x46]
if {[llength $operands] != 6} {
  error "expected 6 atomic operand macros, found [llength $operands]"
}
lassign [master_size [lindex $operands 0]] width height
set x [expr {$phy_x1 + $keepout + $gap}]
foreach {west east} $operands {
  place_pair $west $east $x $core_y0 $channel
  set x [expr {[lindex [inst_box $east] 2] + $gap}]
}
