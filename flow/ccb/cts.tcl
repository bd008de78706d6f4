source [file join [file dirname [file normalize [info script]]] .. lib flow.tcl]

# clock wires on M5
# the platform's estimate is for thin lower layers, and the tree is routed higher up
set_wire_rc -clock -layer M5

# macro clock pins leave the tree
# the builder would put the SRAMs and the PHY on a macro tree of their own,
# clocked apart from the registers around them. They are hung on the register
# tree once it is built.
set ::ccb_macro_clocks {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::ccb_macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::ccb_macro_clocks] macro clock pins held back"
