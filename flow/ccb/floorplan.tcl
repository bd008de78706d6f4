set ccb_dir [file dirname [file normalize [info script]]]
source [file join $ccb_dir .. lib flow.tcl]
source [file join $ccb_dir .. lib scan.tcl]

# scan flops and ports
scan_swap [setting CCB_SYNC_FLOPS]
scan_ports [setting CCB_SCAN_CHAINS]
read_sdc [file join $ccb_dir .. .. constraints ccb_scan.sdc]

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [site_size] site_width row_height

# PHY at the middle of the south edge
# its x stays on a multiple of 0.432 um, where the M3 and M5 tracks and the
# sites all meet, so that every PHY pin lies on a routing track
set phy [lindex [instances_of d2d_phy] 0]
lassign [master_size $phy] phy_width phy_height
set phy_x [snap_near [expr {($core_x0 + $core_x1 - $phy_width) / 2}] 0.432]
place_block $phy $phy_x $die_y0 R0

set keepout [setting CCB_PHY_KEEPOUT]
set keepout_box [list [expr {$phy_x - $keepout}] $die_y0 \
  [expr {$phy_x + $phy_width + $keepout}] [expr {$die_y0 + $phy_height + $keepout}]]
cut_rows {*}$keepout_box
hard_blockage {*}$keepout_box

source [file join $ccb_dir pins.tcl]
