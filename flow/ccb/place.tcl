set ccb_dir [file dirname [file normalize [info script]]]
source [file join $ccb_dir .. lib flow.tcl]
source [file join $ccb_dir .. lib scan.tcl]

# scan chains in placement order
foreach {clock count} [setting CCB_SCAN_CHAINS] {
  scan_stitch $clock $count
}
global_connect
estimate_parasitics -placement
