source [file join [file dirname [file normalize [info script]]] plan.tcl]

lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set pin_length 0.3

proc bus_bits {port width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "${port}\[$i\]"
  }
  return $names
}

# north edge, in bit strips
# strip b holds bit b of each beat's header field and of both sector halves,
# as the PHY's strip b holds bit b of its four slots, and strips run west to east
set north [concat l2_wnotify_valid l2_wnotify_ready [bus_bits l2_wnotify_data 48] \
  l2_release_valid l2_release_ready [bus_bits l2_release_data 16]]
set beat_ports {l2_out0_data l2_out1_data l2_in0_data l2_in1_data}
for {set bit 0} {$bit < 128} {incr bit} {
  foreach port $beat_ports {
    if {$bit < 64} {
      lappend north "${port}\[$bit\]"
    }
    lappend north "${port}\[[expr {64 + $bit}]\]" "${port}\[[expr {192 + $bit}]\]"
  }
  if {$bit == 63} {
    foreach port {l2_out0 l2_out1 l2_in0 l2_in1} {
      lappend north ${port}_valid ${port}_ready
    }
  }
}
lappend north {*}[concat l2_inval_valid l2_inval_ready [bus_bits l2_inval_data 48] \
  l2_iack_valid l2_iack_ready [bus_bits l2_iack_data 16]]

# pins alternate between M5 and M3, and an M5 pin that would meet an M5 strap goes on M3
lassign [setting CCB_PDN_M5] strap_width strap_spacing strap_pitch strap_offset
set strap_span [expr {2 * $strap_width + $strap_spacing}]
set pitch [expr {($core_x1 - $core_x0 - 2.0) / [llength $north]}]
set index 0
foreach name $north {
  set x [expr {$core_x0 + 1.0 + ($index + 0.5) * $pitch}]
  set layer [expr {$index % 2 ? "M3" : "M5"}]
  set offset [expr {fmod($x - $core_x0 - $strap_offset, $strap_pitch)}]
  if {$layer eq "M5" && ($offset < $strap_span + 0.1 || $offset > $strap_pitch - 0.1)} {
    set layer M3
  }
  set width [expr {$layer eq "M3" ? 0.018 : 0.024}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_y1 - $pin_length / 2}]] \
    -pin_size [list $width $pin_length]
  incr index
}
puts "pins: [llength $north] on the north edge at [format %.3f $pitch] um"

# west edge, on M4
# APB with pclk and preset_n above the west wing, clk with rst_n and scan_en
# at the height of the clock root, and each scan chain's ports at its band
lassign [lindex [ccb_banks] 0] wing_x0 wing_x1 wing_y ram_width ram_height
set wing_top [expr {[snap_up [expr {$wing_y + $ram_height}] 2.16] + $ram_height}]
set apb {pclk preset_n apb_psel apb_penable apb_pwrite}
lappend apb {*}[bus_bits apb_paddr 12] {*}[bus_bits apb_pwdata 32] {*}[bus_bits apb_prdata 32] apb_pready apb_pslverr
set apb_spacing [expr {min(0.48, ($core_y1 - $wing_top - 2.0) / [llength $apb])}]
set apb_y0 [expr {($wing_top + $core_y1 - $apb_spacing * [llength $apb]) / 2}]
set west {}
set index 0
foreach name $apb {
  lappend west [list $name [expr {$apb_y0 + $index * $apb_spacing}]]
  incr index
}
lappend west [list scan_in_pclk0 [expr {$apb_y0 - 2.0}]] [list scan_out_pclk0 [expr {$apb_y0 - 1.0}]]

set root_y [expr {($core_y0 + $core_y1) / 2}]
lappend west [list rst_n [expr {$root_y - 1.0}]] [list clk $root_y] [list scan_en [expr {$root_y + 1.0}]]

foreach {clock count} [setting CCB_SCAN_CHAINS] {
  if {$clock ne "clk"} continue
  set band [expr {($core_y1 - $core_y0) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    lappend west [list scan_in_clk$k [expr {$core_y0 + ($k + 0.25) * $band}]]
    lappend west [list scan_out_clk$k [expr {$core_y0 + ($k + 0.75) * $band}]]
  }
}

# keep every pair at least 0.192 um apart, in the order asked for
set y_last -1.0
foreach entry [lsort -real -index 1 $west] {
  lassign $entry name y
  set y [expr {max($y, $y_last + 0.192)}]
  place_pin -pin_name $name -layer M4 -location [list [expr {$die_x0 + $pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024]
  set y_last $y
}
puts "pins: [llength $west] on the west edge"

set missing {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins without a place: $missing"
}
